Malchin-KCT interface manual
============================

This manual gives every port and register of ``malchin_kct`` and the behaviour seen at them. Formats and the
arithmetic are in the implementation plan (doc/plan.rst). ``TW`` is ``$clog2(TAPS)``, 5 at 32 taps.

Ports
-----

Every output is driven straight from a register. Every input is registered before any logic, except ``est_ready``,
``axi_bready`` and ``axi_rready``, which drive only the enables of their own channel's output registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 983.04 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register clock, 491.52 MHz, edge-aligned divide-by-two of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - south
     - register port reset, active low, synchronous
   * - ``obs_valid``, ``obs_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - observation handshake
   * - ``obs_i``, ``obs_q``
     - in
     - 16, 16
     - ``clk``
     - west
     - observation, Q1.15
   * - ``obs_link``, ``obs_tap``
     - in
     - 6, ``TW``
     - ``clk``
     - west
     - tag: link and tap of the observation
   * - ``obs_symbol``
     - in
     - 4
     - ``clk``
     - west
     - symbol number of the observation, 0 to 13
   * - ``obs_pilot``
     - in
     - 1
     - ``clk``
     - west
     - high when the observation is usable for an update
   * - ``strb_symbol``, ``strb_slot``
     - in
     - 1, 1
     - ``clk``
     - west
     - symbol strobe, and slot start with it
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - estimate handshake
   * - ``est_i``, ``est_q``
     - out
     - 18, 18
     - ``clk``
     - east
     - posterior state, Q2.16
   * - ``est_var``
     - out
     - 20
     - ``clk``
     - east
     - posterior covariance, UQ2.18
   * - ``est_link``, ``est_tap``
     - out
     - 6, ``TW``
     - ``clk``
     - east
     - tag of the estimate
   * - ``est_pilot``
     - out
     - 1
     - ``clk``
     - east
     - high when the tap was updated from an observation in this pass
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - link report, one cycle, no ready
   * - ``rpt_link``, ``rpt_innov``, ``rpt_var``
     - out
     - 6, 32, 32
     - ``clk``
     - east
     - link and its two sums, Q8.24
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``reg_clk``
     - south
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``reg_clk``
     - south
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``reg_clk``
     - south
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``reg_clk``
     - south
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``reg_clk``
     - south
     - read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - shift clock
     - south
     - scan enable and eight chains; ``scan_out`` is low while ``scan_en`` is low

Handshakes
----------

A transfer takes place at a rising clock edge at which valid and ready are both high. A source holds valid and its
data until the transfer. The block's ``obs_ready`` and the AXI readies may fall without a transfer.

Observations
~~~~~~~~~~~~

The IFFT offers the observations of a symbol in pass order: links ascending and, within a link, taps ascending. It
offers only the links of carriers that have a pilot on that symbol. It may start up to six strobes before the
symbol's own strobe. An observation first offered after its symbol's pass has ended, and earlier than six strobes
before that symbol's next strobe, is dropped. ``obs_ready`` is high only while the running pass needs an
observation within two slots, so an IFFT that is ready early sees ``obs_ready`` low until the pass reaches its
first pilot link. The plan's resynchronization table gives the outcome of a dropped, duplicated, reordered,
late or stale observation.

Estimates
~~~~~~~~~

Every slot of every pass gives one estimate, in pass order. ``est_valid`` falls only after a transfer or in reset.
With ``est_ready`` held high, estimates leave at one a cycle. With ``est_ready`` low the estimate FIFO fills and the
scheduler stops issuing when its credits are used, so no estimate is ever lost.

Link reports
~~~~~~~~~~~~

After the last tap of each link, ``rpt_valid`` is high for one cycle with the link and its sums. Every link is
reported on every pass, in link order. ``rpt_valid`` is high one cycle before ``est_valid`` carries the estimate of
the link's last tap when the estimate FIFO is empty, and earlier by the estimates queued ahead of it otherwise.

Strobes
~~~~~~~

``strb_symbol`` high in a cycle is one strobe, and ``strb_slot`` counts only with it. The plan's scheduler section
gives the symbol counter, the held strobe and the overrun rule.

Register port
~~~~~~~~~~~~~

The port is an AXI4-Lite slave with a 12-bit byte address and 32-bit data. Addresses are word aligned, and the two
low address bits are ignored. Write strobes select the bytes written. It serves one access at a time: a write needs
both its address and its data beats, in either order, and its response is given before another access is taken.
``axi_awready``, ``axi_wready`` and ``axi_arready`` are registers. Each is high for one cycle at a time while the port
can take that beat, and falls in the cycle after it was high. A master that holds valid high is therefore served at
the next cycle in which ready is high.

When a read address and a write are both complete in the same cycle, the write is performed first and the read
returns the written value. ``axi_bvalid`` and ``axi_rvalid`` fall in the cycle after the edge at which ``axi_bready``
or ``axi_rready`` is high, so a master that holds ready high takes exactly one beat per request.

.. list-table::
   :header-rows: 1

   * - ``bresp``, ``rresp``
     - Meaning
   * - 00 (OKAY)
     - access performed
   * - 10 (SLVERR)
     - access refused: unmapped address, a shadow or commit write while a commit is pending, a class command that
       is refused (see ``CLASS_CMD``). A refused write changes nothing, and a refused read returns 0

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x4B4354, [7:0] ``TAPS``
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``COMMIT``, [1] ``INIT``, [2] ``CLEAR``: writing 1 requests the action, writing 0 does nothing; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] commit pending, [1] init pending, [2] clear pending, [3] core in reset, [4] configured, [5] initializing,
       [6] pass running, until its last slot issues, [11:8] symbol counter
   * - 0x00C
     - ``ERROR``
     - RO
     - [0] ``OBS_DROPPED`` nonzero, [1] ``OBS_SKIPPED`` nonzero, [2] ``WAITS_ENDED`` nonzero, [3] ``STRB_OVERRUN``
       nonzero
   * - 0x010
     - ``CLASS_TAP``
     - RW
     - [5:0] tap, [13:8] link: the tap of the next class command
   * - 0x014
     - ``CLASS_CMD``
     - WO
     - [2:0] class, [8] 1 for a write, 0 for a read: starts a class access
   * - 0x018
     - ``CLASS_STATUS``
     - RO
     - [0] busy, [1] done, [2] error, [6:4] class read, 0 from the acceptance of a command until a read is done
       without error
   * - 0x020
     - ``OBS_DROPPED``
     - RO
     - [15:0] observations dropped, saturating
   * - 0x024
     - ``OBS_SKIPPED``
     - RO
     - [15:0] slots left predict-only by an observation ahead, saturating
   * - 0x028
     - ``WAITS_ENDED``
     - RO
     - [15:0] passes whose pilot slots were ended early, saturating
   * - 0x02C
     - ``STRB_OVERRUN``
     - RO
     - [15:0] strobes dropped, saturating
   * - 0x030
     - ``INIT_VAR``
     - RW, shadow
     - [19:0] ``P0``, UQ2.18
   * - 0x040 + 4c
     - ``OBS_NOISE[c]``
     - RW, shadow
     - [19:0] ``R`` of carrier ``c``, UQ2.18
   * - 0x050 + 4c
     - ``PILOTS[c]``
     - RW, shadow
     - [13:0] pilot pattern of carrier ``c``, bit ``s`` for symbol ``s``
   * - 0x100 + 16k
     - ``COEF[k]``
     - RW, shadow
     - [15:0] ``ai``, [31:16] ``aq`` of class ``k``, Q1.15
   * - 0x104 + 16k
     - ``MAG[k]``
     - RW, shadow
     - [15:0] ``M`` of class ``k``, UQ1.15
   * - 0x108 + 16k
     - ``QNOISE[k]``
     - RW, shadow
     - [19:0] ``Qn`` of class ``k``, UQ2.18

Unlisted offsets, including 0x10C + 16k, are unmapped. Bits that no field names read 0 and are ignored on a write.
A write to a read-only register is answered OKAY and changes nothing, and a read of ``CTRL`` or ``CLASS_CMD`` returns
0. Bytes of a ``CTRL`` or ``CLASS_CMD`` write that ``axi_wstrb`` leaves out count as 0, so a ``CLASS_CMD`` write of
byte 0 alone is a read. Every shadow register and every field resets to 0.

Commit, init and clear
~~~~~~~~~~~~~~~~~~~~~~

A ``CTRL`` write with ``COMMIT`` set while no commit is pending starts one and is answered OKAY. The commit stays
pending until the core has copied the shadow, between passes. While it is pending, a write to any shadow register or
a ``CTRL`` write with ``COMMIT`` set is answered SLVERR and changes nothing, so firmware polls ``STATUS`` [0] before
it writes the next configuration. A ``CTRL`` write with any request set, or a ``CLASS_CMD`` write, whose beats complete
at a ``reg_clk`` edge at or after the ``clk`` edge at which ``rst_n`` is first sampled low, and at or before the
first ``clk`` edge at which it is sampled high again, is answered SLVERR. This is the window in which a read of ``STATUS`` [3] returns 1.

``INIT`` requests an init sweep between passes, and ``CLEAR`` sets the four counters to 0 between any two cycles. Each
stays pending, in ``STATUS``, until done. A repeated request while one is pending is merged with it. An ``INIT``
request made while the sweep that follows the first commit is running is served by a further sweep of its own. An
``INIT`` request made while the core is unconfigured is served by the sweep that follows the first commit.

Class access
~~~~~~~~~~~~

Firmware writes ``CLASS_TAP`` and then ``CLASS_CMD``. The ``CLASS_CMD`` write is answered at once. It is answered
SLVERR and starts nothing when an access is busy, when the tap is ``TAPS`` or more, or when the core is in reset,
unconfigured or initializing. Otherwise it is answered OKAY and ``CLASS_STATUS`` shows busy until the access has run
between passes. Then busy falls and done rises, with the class read for a read. A core reset while an access is busy
ends it with error set and done high, and an access that the core has not yet started then changes nothing. Done and
error stay until the next ``CLASS_CMD`` is accepted. No AXI response waits for a pass.

Resets
------

Both resets are synchronous and active low, and each is sampled at its own clock's edges. Reset is first sampled at
the first edge at which the pin is low. At that edge every ready of the reset side falls, and a transfer into the
block that completes at that edge is discarded: the source must offer it again after reset. Outputs of the reset side
fall in the cycle after that edge, and an output transfer that completes at that edge has taken place. No port
accepts a transfer while the logic behind it is in reset. An access in the first cycle after a reset ends is served
as usual, although readies need a cycle to rise. A reset acts in full when its pin is low at one edge of its own
clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - pipeline, scheduler, symbol counter (to 13), held strobe, tap store control, estimate FIFO, link sums,
       counters, ``cfg_active`` (to its defaults), configured flag, the core's ends of every crossing; a busy class
       access ends with error
     - the register port, the shadow configuration, the tap store contents; the core is unconfigured until the next
       commit, and pending commit, init and clear requests are cancelled
   * - ``reg_rst_n`` alone
     - the shadow configuration, ``CLASS_TAP``, ``CLASS_STATUS``, pending commit, init and clear requests, both ends
       of every crossing; a class access that the core has not started is cancelled
     - ``cfg_active``, the tap store, the running pass and the core's counters

While ``rst_n`` is low, ``obs_ready``, ``est_valid`` and ``rpt_valid`` are low and strobes are ignored. While
``reg_rst_n`` is low the AXI readies and valids are low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write of one register complete in one cycle
     - the write first, the read returns the written value
   * - class command while a pass is running
     - accepted, runs after the pass and before the next one
   * - commit while a pass is running, with a strobe held
     - the copy runs after the running pass drains and before the held pass, which uses the new configuration
   * - commit and class access both pending between passes
     - copy first, then the class access
   * - init request and a held strobe between passes
     - sweep first, then the held pass
   * - init request and class access made within a few cycles of each other between passes
     - either order; the sweep writes class 0, so a class write survives only when it runs after the sweep
   * - strobe while a pass runs, drains, sweeps or copies
     - held, one deep; a further one is dropped and counted
   * - strobe while unconfigured
     - sets the symbol counter, requests nothing
   * - observation offered while ``rst_n`` is low
     - not accepted, ``obs_ready`` is low; if still offered when the core leaves reset, it is dropped at the first
       pilot pass with the rest of its stream, and with a new stream of its symbol that follows them from a tag at
       or after the last held one
   * - observation transferred at the edge where ``rst_n`` is first sampled low
     - discarded; offered again through the reset, it is dropped at the first pilot pass with the rest of its
       stream, and with a new stream of its symbol that follows them from a tag at or after the last held one
   * - class command at the edge where ``rst_n`` is first sampled low
     - refused with SLVERR, as while the core is in reset
   * - ``reg_rst_n`` while a class access is busy
     - cancelled if not started, else completes in the tap store with its completion discarded
   * - ``rst_n`` while a commit is pending
     - cancelled; firmware commits again after the reset, which the core needs before it runs
   * - ``reg_rst_n`` while a commit is pending
     - cancelled, ``cfg_active`` unchanged
