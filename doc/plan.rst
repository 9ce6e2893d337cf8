Malchin-KCT implementation plan
===============================

Malchin-KCT tracks the channel taps of a high-speed-train LTE/NR handset modem with one scalar complex Kalman
filter per tap. There are 64 links (4 carriers x 4 receive antennas x 4 layers) of ``TAPS`` taps each. Every
symbol strobe starts a pass that predicts every tap. On a symbol that carries pilots for a carrier, the taps of that
carrier's 16 links are also updated from the observations of the pilot IFFT. One tap is processed per core cycle,
so a pass takes ``64 * TAPS`` cycles, 2,048 at the planned size.

The block is one flat ASAP7 hard macro, ``malchin_kct``, clocked at 983.04 MHz. The requirements are those of the
Malchin-KCT block implementation specification. Ports, registers and the behaviour seen at them are given in the
interface manual (doc/interface.rst). This manual gives the formats, the arithmetic, the pipeline, the scheduler,
the floorplan and the clocking.

Sizing
------

``TAPS`` is the only sizing parameter. It may be set from 24 to 40 in steps of 4 and is 32 in the delivered design.
Everything else is derived from it in ``malchin_kct_pkg``.

.. list-table::
   :header-rows: 1

   * - Name
     - Rule
     - At ``TAPS`` = 32
   * - ``TW``
     - ``$clog2(TAPS)``, width of a tap index
     - 5
   * - ``NBANK``
     - ``TAPS / 4``, number of 256 x 64 macros
     - 8
   * - ``SLOTS``
     - ``64 * TAPS``, slots of a pass
     - 2,048
   * - ``L_BASE``
     - ``4 + PREDICT_STAGES + GAIN_STAGES + UPDATE_STAGES``
     - 15
   * - ``PAD``
     - 1 where ``L_BASE mod NBANK`` is 0, else 0
     - 0
   * - ``L``
     - ``L_BASE + PAD``, cycles from a slot's read to its write at the macro
     - 15
   * - ``FIFO_DEPTH``
     - ``L + 7``, estimate FIFO entries and issue credits
     - 22

An elaboration assertion in the package fails when ``L mod NBANK`` is 0 or ``TAPS`` is outside 24 to 40 or not a
multiple of 4.

Number formats
--------------

Qm.n is a signed two's-complement value of m + n bits with n fraction bits, and UQm.n is its unsigned form.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Bits
     - Source
   * - observation ``y`` (I, Q)
     - Q1.15
     - 16
     - ``obs_i``, ``obs_q``
   * - state ``x`` (I, Q)
     - Q2.16
     - 18
     - tap store, ``est_i``, ``est_q``
   * - covariance ``P``, process noise ``Qn``, observation noise ``R``, initial covariance ``P0``
     - UQ2.18
     - 20
     - tap store, ``est_var``, registers
   * - coefficient ``a`` (I, Q)
     - Q1.15
     - 16
     - class registers
   * - squared magnitude ``M``
     - UQ1.15
     - 16
     - class registers, written by firmware, not computed from ``a``
   * - innovation variance ``S``
     - UQ3.18
     - 21
     - internal
   * - innovation ``e`` (I, Q)
     - Q3.16
     - 19
     - internal
   * - mantissa ``m``
     - UQ1.15
     - 16
     - internal
   * - seed ``r0``
     - UQ0.16
     - 16
     - seed table
   * - Newton product ``t``, reciprocal ``r1``, gain ``K``
     - UQ1.16
     - 17
     - internal
   * - link sums
     - Q8.24
     - 32
     - ``rpt_innov``, ``rpt_var``

Arithmetic
----------

All arithmetic is on integers that carry the fraction bits of their format. Two operators are used throughout.

``rnd(v, k)``
   Rounds half up by ``k`` bits: ``floor((v + 2^(k-1)) / 2^k)`` for ``k`` at least 1, and ``v`` itself for ``k`` = 0.
   The floor is taken toward minus infinity, so it is an arithmetic shift after the addition.

``sat(v, lo, hi)``
   Clamps ``v`` to the range from ``lo`` to ``hi``. ``sats(v, w)`` clamps to a ``w``-bit signed range and
   ``satu(v, w)`` to a ``w``-bit unsigned range.

Every product is formed at full width, summed where two products form one result, then rounded once and saturated.

Prediction
~~~~~~~~~~

The class ``c`` stored with the tap selects ``a``, ``M`` and ``Qn``.

.. code-block:: text

   xi_p = sats(rnd(ai * xi - aq * xq, 15), 18)
   xq_p = sats(rnd(ai * xq + aq * xi, 15), 18)
   p_p  = satu(rnd(M * p, 15) + Qn, 20)

Gain
~~~~

``R`` is the observation noise of the tap's carrier, ``link div 16``. For an update slot, ``yi`` and ``yq`` are the
observation.

.. code-block:: text

   s  = p_p + R                          21 bits, exact
   ei = 2 * yi - xi_p                    19 bits, exact
   eq = 2 * yq - xq_p

The reciprocal of ``s`` is formed by normalization, a seed and one Newton step. For ``s`` > 0, ``pos`` is the index
of the leading one (0 to 20).

.. code-block:: text

   sn   = s << (20 - pos)                bit 20 is set
   m    = sn >> 5                        UQ1.15, bit 15 is set
   idx  = (sn >> 13) & 127               the seven bits after the leading one
   r0   = SEED[idx]
   t    = rnd(m * r0, 15)
   d    = 2^17 - t
   r1   = min(rnd(r0 * d, 16), 2^16)
   K    = min(rnd(p_p * r1, pos), 2^16)

``S = 0`` is possible only with ``p_p`` and ``R`` both 0, and then ``K`` = 0. The seed table holds the reciprocal
of the centre of each mantissa interval, rounded half up:

.. code-block:: text

   SEED[k] = floor((2^25 + (257 + 2k)) / (2 * (257 + 2k))),   k = 0 .. 127

so ``SEED[0]`` = 65281 and ``SEED[127]`` = 32832. The RTL computes the table with a constant function, and the
reference model with the same integer formula.

Update
~~~~~~

.. code-block:: text

   xi_n = sats(xi_p + rnd(K * ei, 16), 18)
   xq_n = sats(xq_p + rnd(K * eq, 16), 18)
   p_n  = satu(p_p - rnd(K * p_p, 16), 20)

A predict-only slot gives ``xi_n = xi_p``, ``xq_n = xq_p`` and ``p_n = p_p``, whatever the gain path computed. The gain
path of a predict-only slot runs with ``y`` = 0, and nothing of it is visible. An update slot with ``S`` = 0 gets
``K`` = 0, so its state and covariance are the predicted ones, and it is still reported with ``est_pilot`` high. With
``K`` at most 1, the saturations of the update cannot be reached, and they stand only as a guard.

Link sums
~~~~~~~~~

For every slot, the accumulator adds an innovation term and a variance term to the sums of the slot's link. Both
terms and both sums are in units of 2^-24.

.. code-block:: text

   en    = rnd(ei^2 + eq^2, 8)
   innov = en - (s << 6)                 update slot
   innov = 0                             predict-only slot
   var   = p_n << 6

Tap 0 of a link starts each sum at the term itself. Every later tap gives ``sum = sats(sum + term, 32)``. The sums
are taken in tap order and never split, because saturation makes them depend on the order. After the last tap of a
link, the link and both sums are reported. The innovation sum reaches both limits at 32 taps. The variance sum can
saturate at 36 and 40 taps. Each term is at most (2^20 - 1) x 2^6 = 67,108,800, so 36 taps reach 2,415,916,800,
over 2^31 - 1, while 32 taps reach 2,147,481,600.

Tap store
---------

Each tap is one 64-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - ``xi``, Q2.16
   * - 35:18
     - ``xq``, Q2.16
   * - 55:36
     - ``p``, UQ2.18
   * - 58:56
     - class
   * - 63:59
     - written as 0

Slot ``n = link * TAPS + tap`` is stored in bank ``tap mod NBANK`` at row ``link * (TAPS / NBANK) + tap div NBANK``,
so every row of every bank is used. Slots are issued in ascending order, so consecutive slots, including the last slot
of a pass and the first of the next, fall in consecutive banks.

Each bank is a single-port ``fakeram_256x64`` behind ``sram_bank``. The macro's pins are driven straight from
per-bank registers, and its read data is captured in a register in the cycle after the read, with no logic between.

Bank access rule
~~~~~~~~~~~~~~~~

In a pass, the slot issued in cycle ``t`` is read in cycle ``t + 1`` and written back ``L`` cycles after its read.
When the write-back falls in the bank that is being read in the same cycle, the read goes ahead and the write-back is
held for one cycle in a held-write register. In the next cycle the read, if any, is in the next bank, so the held
write is always done then. If a new write-back arrives in that cycle too, it lies in the bank being read (it is the
next slot), so it is held in turn and the held write is done. A cycle therefore accesses at most two macros, and no
issue is ever refused for a bank conflict.

The padding of ``L`` keeps the held-write register idle at the sustained rate. Without it, ``L mod NBANK`` = 0 would
hold every write-back by one cycle.

Pipeline
--------

The pipeline never stalls. A slot issues only when the scheduler holds an issue credit, and the estimate FIFO returns
a credit for each estimate that leaves the block. Cycle numbers below count from the acceptance of an observation.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - input
     - observation registered into the skid buffer
   * - 1
     - issue
     - slot chosen against the buffer head, credit taken, bank access registers loaded
   * - 2
     - read
     - macro reads
   * - 3
     - capture
     - read data registered at the macro
   * - 4
     - select
     - bank mux, class and carrier parameters captured with the slot
   * - 5-6
     - predict
     - ``a * x`` and ``M * p`` products, then round, saturate, add ``Qn``
   * - 7
     - gain 1
     - ``s``, ``e``, leading one of ``s``, normalized index and fraction
   * - 8
     - gain 2
     - seed lookup, ``m * r0`` product rows
   * - 9
     - gain 3
     - ``t``, then the first levels of the correction product ``r0 * (t - 2^16)``
   * - 10
     - gain 4
     - ``r1 = r0 + rnd(-r0 * (t - 2^16), 16)``, ``p_p * r1`` product rows
   * - 11
     - gain 5
     - ``K`` product tree, ``e`` squares
   * - 12
     - gain 6
     - ``K`` carry, clamp and shift back, ``en``
   * - 13-15
     - update
     - ``K * e`` and ``K * p_p`` trees with ``x_p``, ``p_p`` and rounding folded in, then carry, then saturate and
       predict-only select
   * - 16
     - write-back
     - word to the bank access registers, estimate to the FIFO, link sums
   * - 17
     - output
     - estimate in the output register when the FIFO is empty

The stage counts ``PREDICT_STAGES`` = 2, ``GAIN_STAGES`` = 6 and ``UPDATE_STAGES`` = 3 are package constants, and
each datapath module stops elaboration when they differ from the stages it implements. Products are carry-save trees
registered as two rows, with the carry-propagate add in the next stage, and every rounding constant rides in the tree
so each result is rounded once. Because ``t`` differs from 2^16 only in its low nine bits for every mantissa, the Newton step is formed as
``r1 = r0 + rnd(-r0 * (t - 2^16), 16)``, which equals ``rnd(r0 * (2^17 - t), 16)``, and ``r1`` never reaches 2^16.
``K`` is formed from ``p_p`` shifted like ``s``, which is exact because ``p_p`` is at most ``s``. A stage added for
timing is added in the package, and ``L`` and ``FIFO_DEPTH`` follow.

At full rate an observation is accepted at most two cycles before its slot issues, and its estimate is accepted at
cycle 18 when ``est_ready`` is high, so the latency is at most 20 cycles against the limit of 24 in the Malchin-KCT
block implementation specification. The credit loop runs from issue (cycle 1) to the return of the credit after the
estimate is accepted (cycle 19), 18 cycles, so 22 credits sustain one tap a cycle with ``est_ready`` held high.

Class accesses, the init sweep and the configuration copy do not use the pipeline. They take no credit and push no
estimate and no report.

Scheduler and passes
--------------------

Symbol counter
~~~~~~~~~~~~~~

Every cycle with ``strb_symbol`` high is one strobe. Each strobe sets the symbol counter on arrival, to 0 when
``strb_slot`` is high with it and otherwise to the next symbol, 13 being followed by 0. The counter is 13 after a
core reset, so the first strobe gives symbol 0 with or without ``strb_slot``. Strobes are ignored while ``rst_n`` is
low.

Each strobe also requests a pass for the symbol number that it set. When the scheduler is idle the pass starts.
Otherwise the request and its symbol number are held, one deep, and a strobe that finds a request held is dropped
and counted as an overrun. The counter still counts a dropped strobe, so an overrun costs only the dropped pass. A
held pass runs with the symbol number stored with it. While the core is unconfigured (see below), strobes set the
counter and request nothing.

Pilot decision and slot walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Links are numbered ``carrier * 16 + rx * 4 + layer``. A pass walks the links in ascending order and the taps of each
link in ascending order. A link is a pilot link of the pass when bit ``symbol`` of its carrier's 14-bit pilot pattern
is set. Slots of other links are predict-only, need no observation and issue at one a cycle while credits last.

Resynchronization
~~~~~~~~~~~~~~~~~

Each slot of a pilot link is matched against the observation at the head of the skid buffer. The observation's tag
is its slot ``obs_link * TAPS + obs_tap``, and its symbol number is ``o``.

The symbol number repeats every 14 symbols, and a pilot gap of 8 symbols or more lets an observation wait that long at
the IFFT, so ``o`` alone cannot tell an old observation from a current or later one. Each observation is therefore bound
to a pass while it is offered. A symbol number is done from a core reset, and from the end of its pass, until a strobe
that sets it is held or starts a pass. A strobe that is dropped as an overrun, or that comes while the core is
unconfigured, leaves its number done, and the reserved numbers 14 and 15 are always done and never wait. From the edge
at which an observation is first offered, and at every edge while it waits at the port or in the skid buffer, it is
judged as follows until it is bound or stale, with ``c`` the symbol counter.

.. list-table::
   :header-rows: 1

   * - Observation
     - State
   * - ``o`` not done
     - bound to the held or running pass of ``o``
   * - ``o`` done, ``(o - c) mod 14`` from 1 to 6
     - waits for its strobe, and is judged again at the next edge
   * - ``o`` done, otherwise
     - stale

A bound observation becomes stale when its pass ends, and one that is offered while the core is in reset is stale, which
includes one that transfers at the edge at which ``rst_n`` is first sampled low: the reset discards that transfer, and
the observation offered again after it is the same offer. A stale observation that is dropped opens a stale stream with
its symbol and tag. An observation of that symbol with a tag at or after the stream's last tag continues it, so it is
dropped and its tag becomes the stream's last. Any other observation judged at a pilot slot closes the stream, as do a
configuration copy and a core reset. The rest of a stream whose pass has ended, its repeats and the rest of a stream
held through a core reset are therefore dropped one after another until the next stream comes.

.. list-table::
   :header-rows: 1

   * - Head observation
     - Action
     - Counted as
   * - stale, or continues the stale stream
     - dropped, no slot issued
     - ``OBS_DROPPED``
   * - bound to another pass, or waiting for its strobe
     - stays; this slot and every later slot of the pass are predict-only
     - ``WAITS_ENDED`` (once a pass)
   * - bound to this pass, tag behind the slot
     - dropped, no slot issued
     - ``OBS_DROPPED``
   * - bound to this pass, tag ahead of the slot
     - stays; the slot issues predict-only
     - ``OBS_SKIPPED``
   * - bound to this pass, tag equal, ``obs_pilot`` high
     - consumed; the slot issues as an update slot
     -
   * - bound to this pass, tag equal, ``obs_pilot`` low
     - consumed; the slot issues predict-only
     -
   * - none, and a strobe is held, and ``obs_ready`` was high at the last edge with nothing transferred
     - this slot and every later slot of the pass are predict-only
     - ``WAITS_ENDED`` (once a pass)
   * - none, otherwise
     - the slot waits
     -

The slot at which a wait ends is itself predict-only, and nothing more is matched in that pass. An observation at
the head is matched only at pilot slots, so it stays through a predict-only stretch. An IFFT may offer a symbol's
observations from up to six strobes before that symbol's own strobe. An observation of a reserved symbol number is
dropped at the next pilot slot.

One missing, duplicated or reordered observation therefore costs one slot, except as below, and an observation that
never comes costs at most the rest of its pass. Observations of an ended pass, whether late, repeated or held through a
core reset, are dropped at the next pilot pass, so no pass runs on data of another symbol.

A new stream is taken for the rest of a stale stream when it follows a dropped stale observation of its own symbol
and starts at or after that observation's tag, because the IFFT then offers the two back to back and nothing at the
ports tells them apart. This happens when observations held through a core reset are followed by the first stream
of the same symbol with higher tags, for example after a new pilot pattern moves that symbol's pilots to a higher
carrier, and when a single old observation waits at the IFFT until the next pass of its symbol and that pass's
stream starts at or after its tag. The new stream is then dropped whole, and its pass waits at its first pilot slot
until the next strobe ends the wait. When a held strobe sets the number of the running pass, which a slot start one
symbol after the last can do, the number stays not done between the two passes, and observations left over from
the first are judged by the second on their tags.

Observation ready
~~~~~~~~~~~~~~~~~

``obs_ready`` is a register. It is set for the next cycle only while one of the next two slots of the running pass
is a pilot slot whose observation is not yet in the skid buffer, no observation that ends the wait is at its head,
and a credit is held. An observation is therefore never taken early for a predict-only stretch or for the next pass, which
keeps the latency within its limit. ``obs_ready`` is low while the core is in reset, unconfigured, initializing or
idle.

Work between passes
~~~~~~~~~~~~~~~~~~~

A configuration copy, an init sweep and a class access start only when no slot is in flight, ``L + 2`` cycles after
the last issue (the held write included), and a pass starts only after the last of them has finished. When several
are due, they run in this order: configuration copy, init sweep, class access, pass. Passes that follow each other
with none of the others due need no drain. With ``est_ready`` high, the first estimate of a held pass follows the
last estimate of the pass before in the next cycle, or after two empty cycles when its first slot is a pilot slot,
because its observation is requested only once the pass runs. The drain is not counted in ``pass_cycles``.

Init sweep
~~~~~~~~~~

The sweep writes every word of every bank with state 0, covariance ``P0`` from the active configuration and class 0.
It writes two banks a cycle, row by row, so it takes ``256 * ceil(NBANK / 2)`` cycles (1,024 at the planned size) and
accesses no more macros in a cycle than a pass does. It runs after the first configuration copy that follows a core
reset, and between passes when firmware requests it.

Class access
~~~~~~~~~~~~

A class access reads a tap's word, replaces the class for a write, and writes it back: read, capture and write in
three cycles on the tap's bank. It runs between passes. A read returns the stored class.

Configuration and clock crossings
---------------------------------

The register port holds a shadow of the configuration: the eight classes (``a``, ``M``, ``Qn``), the four carriers'
``R``, the four pilot patterns and ``P0``. Firmware writes the shadow and then requests a commit. The core copies the
whole shadow into ``cfg_active`` in one cycle between passes and acknowledges. Shadow and commit writes are refused
while a commit is pending, so the copy never sees a half-written configuration and no commit is lost.

After a core reset ``cfg_active`` holds its defaults and the core is unconfigured. It runs no sweep and no pass
until the first commit, which is followed by the init sweep, so every tap starts from the committed ``P0``.

``reg_clk`` is an edge-aligned divide-by-two of ``clk``, and the two are timed as one synchronous family with no
synchronizer. A level from ``reg_clk`` is seen on two ``clk`` edges and a one-cycle ``clk`` pulse can fall between two
``reg_clk`` edges, so every request and completion between the two crosses as a toggle that is compared with its
copy on the other side (commit, init, counter clear, class access) or as a level that is held for at least two
``clk`` cycles (the core's state, the counters, the read class).

A reset of either side alone resets both ends of every toggle crossing. The core sees ``reg_rst_n`` through a
register of the register port, and the register port sees the core's reset through a level that the core holds for
two ``clk`` cycles after ``rst_n`` rises. A request outstanding at such a reset is cancelled, and a class access that
the core has already started completes in the tap store while its completion is discarded.

Floorplan
---------

The macros are 16.72 x 42.0 um. At the planned size the eight macros stand in one row along the north edge of the
core, unrotated, in four mirrored pairs. In each pair the left macro is flipped (MY), so that the two pin edges face
a shared channel, and neighbouring pairs stand back to back. The channels and a halo round the row are covered by
hard placement blockage, and no row reaches under a macro. The read-capture and bank access registers stand at the
south mouth of each channel. The floorplan script derives the arrangement from the number of macros and the core
width. At most four pairs fit in the north row, so at 36 and 40 taps the further macros stand on the south edge,
flipped (MX), with their channel mouths facing north.

The logic fills the south part of the core and follows the data from west to east: the observation input and
scheduler at the west, the select, predict and gain stages across the centre, and the update, write-back, accumulator
and estimate FIFO at the east beside their pins. The register port and ``cfg_active`` stand at the south centre beside
the AXI pins. Pins are placed by script on the edges given in the interface manual, in interface order, on M4 and M6
on the west and east edges and on M5 and M7 on the south edge.

Size
~~~~

The first estimate was about 50,000 instances and 7,000 um2 of standard cells, with 5,618 um2 of macros. A generic
Yosys synthesis had suggested that a larger ``TAPS`` might come nearer that estimate. The ASAP7 synthesis of the
flow grows far less with ``TAPS``.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Macros
     - Cells at synthesis
     - Area at synthesis (um2)
     - Routed instances
   * - 32
     - 8
     - 43,913
     - 11,512
     - 50,780
   * - 36
     - 9
     - 45,048
     - 12,352
     - not routed
   * - 40
     - 10
     - 45,885
     - 13,122
     - not routed

The counts at 32 taps are those of the first synthesis run record (43,905 standard cells, 7,150 of them flops, and
6,008 um2 of standard cells). Those at 36 and 40 come from ``make synth`` with ``VERILOG_TOP_PARAMS="TAPS 36"`` (and
40) on the RTL of commit 580b26c. The routed count is that of the second pass (flow of commit 77ea94b), with 50,772
standard cells and the eight macros, taps and fill left out. Each further four taps adds a bank, which is most of
the added area, and 1.9% to 2.6% more cells.

A count at synthesis does not decide ``TAPS``. At 40 taps the synthesis comes nearer 50,000 than at 32, but the
specification gives the size of the hard macro (about 50,000 instances), and the routed macro at 32 taps already
holds 50,780 instances. The 6,867 standard cells added after synthesis are mostly the hold buffers (4,922 after the
clock tree and 270 at global route), the clock tree and the repair buffers. ``TAPS`` therefore stays at 32.

At the starting utilization of 56%, counted with the scan flops, the core is 164.592 x 131.490 um, an aspect ratio
of 1.25, inside a die of 168.666 x 135.733 um. The outline is fixed at RTL freeze, and the flow sets the die and the
core area (``DIE_AREA`` and ``CORE_AREA``) rather than a utilization, so the outline does not follow later changes of
the synthesized area. The rows snap to the core from (2.052, 2.16).

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The row is laid out in whole placement sites of 0.054 um, so that every macro edge that faces a row lies on the site
grid. ``MACRO_CHANNEL`` (5.0 um) sets the channel between the pin edges of a pair and ``MACRO_ROW_HALO`` (2.0 um)
the halo round the row. The floorplan script rounds them as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - macro slot
     - 16.72 um rounded up to whole sites
     - 310 sites, 16.740 um
   * - channel
     - ``MACRO_CHANNEL`` rounded to whole sites
     - 93 sites, 5.022 um
   * - pair
     - two slots and a channel
     - 38.502 um
   * - pairs in the north row
     - (core width - 2 x halo) / pair, at most 4
     - (164.592 - 4.0) / 38.502 = 4.17, so 4
   * - row
     - four pairs, centred on the core
     - 154.008 um, 5.292 um from each core edge
   * - macro bottom
     - core top less the macro height, lowered until the pins lie on M4 tracks
     - 91.632 um, 18 nm below the flush position

Each macro is placed against the outer edge of its slot, so the 0.02 um left over in each slot lies beside the
channel and the pin edges of a pair stand 5.062 um apart. The M4 tracks are 48 nm apart from an offset of 12 nm, and
flush with the core edge the first macro pin would lie between two tracks. No row fits in the 18 nm above the
macros. The halo also sets where the side pins end (2.0 um below the row, at 89.632 um) and matches the 2.0 um halo
of each macro's supply grid. The second pass routed the channels with no overflow and no violation.

Spare cells
~~~~~~~~~~~

A functional fix after tape-out should need new metal masks only. Clusters of unused cells are therefore placed
over the standard-cell rows, so that a change of a few flops and a few tens of gates in any unit can be wired from
the nearest clusters. The changes that this block can be expected to need are small edits of control and
status logic, and three of them set the mix, the grid and the size.

.. list-table::
   :header-rows: 1

   * - Case
     - Cells
     - Clusters and distance
   * - a sticky status bit, set by an event in the ``clk`` domain, cleared through ``CTRL`` and read in ``ERROR``
     - one flop on ``clk`` beside the scheduler's counters, whose ``D`` is an AOI21 of ``QN`` and the inverted
       event, cleared by a NOR2 and an INV of the counter clear and the core reset (one flop, an AOI21, a NOR2, two
       INV). In the read path an OAI21 of the inverted ``ERROR`` select, ``QN`` and the inverted old read data bit 4,
       with two INV, and up to six NAND2, NOR2 and INV to decode the ``ERROR`` address where no select net exists
     - the flop and its logic from the cluster 9.6 um from the counters (``u_pass_sched.count_overrun``), the read
       logic from the two clusters 9 to 10 um from the read-data and read-address registers, a wire of about 55 um
       between them
   * - a changed comparison or bound in the Kalman update (a saturation bound, or ``>`` made ``>=``)
     - no flop, two to six gates: an XOR2 to change one bit of a compare, NAND2 and NOR2 to change its terms, an AO22
       or AOI21 to choose the new clamp bit
     - one cluster, 9.2 um from ``u_kf_update.out_p``
   * - a scheduler control inverted or gated by a new condition
     - an INV to invert, a NAND2 and INV or an AOI21 to gate. Where the condition is a new ``CTRL`` bit, one flop on
       ``reg_clk`` whose ``D`` is an AO22 hold select with two INV, cleared by a NOR2 with ``reg_in_reset`` and an
       INV, and up to two NAND2 and a NOR2 of write decode
     - the gate from the cluster 9.6 um from ``u_pass_sched.iss_valid``, the register bit from the ``reg_clk``
       cluster 6.2 um from the register words, a wire of about 40 um between them

The distances were measured on a copy of the release 1.2 signed database with the clusters added in free sites
(``runs/spares.rst``). Each local part of a case takes no more of a kind than one cluster holds, and a case draws
on at most three clusters.

A spare gate in series costs about 38 ps (``XOR2x1``) to 45 ps (``AO22x1``) at SS, so a path with less than about
85 ps of setup slack at SS cannot take a change through two spare gates. In release 1.2 that holds for 656 of
15,016 setup endpoints, among them the link accumulator's add, saturate and hold loop (32 to 46 ps at ``rpt_var``,
``var_sum``, ``rpt_innov`` and ``innov_sum``), where 20 of the loop's 25 gates are SLVT. A changed bound in the link
accumulator therefore needs new base layers, and the second case is served in the Kalman update, whose final
saturation has 735 ps.

A fix made with the spares adds, sizes and moves no cell. It meets timing by its choice of spares and wiring alone,
and its sign-off configuration keeps ``base_layers`` in its [frozen] table, so that sign-off shows a metal-only
change.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
     - Reason
   * - ``SDFHx1`` (the design's scan flop, LVT)
     - 2
     - one flop for a status or control bit and one for a second bit or a pipeline stage
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - inverting a control, ``QN`` to ``Q``, and a stronger driver for a longer spare wire
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - repeating a spare wire of 40 to 60 um, or fixing a hold miss that a change brings
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - gating, decoding and set, hold and clear logic
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - an AND-OR or OR-AND term in one stage, such as adding a bit to a read mux
   * - ``XOR2x1``
     - 1
     - a changed compare bit or parity, and an inverter that a new signal can control
   * - ``AO22x1``
     - 1
     - a 2:1 select
   * - ``TIELOx1``
     - 1
     - holds every spare input low

Every cell is LVT, the Vt of the design's flops and most of its logic. On the few SLVT paths a spare is slower than
the cells around it, as the second case shows.

The grid is derived by the flow script from the rows and the macros, so one script serves any legal ``TAPS``. It
takes the box of the standard-cell rows (164.592 x 87.21 um at 32 taps, since no row enters the macro band) and
chooses the fewest columns and rows of clusters whose tiles have a half diagonal of at most ``SPARE_REACH`` (14 um).
That gives 8 x 5 clusters at a pitch of 20.57 x 17.44 um and a largest distance of 13.5 um from a row point to a
cluster centre at the grid points (13.6 um once the clusters are placed), within the 15 um aimed for. A cluster that would overlap a keep-out is moved the shortest way out of
it. The keep-outs are the port zones of ``SPARE_PORT_ZONE`` (5 um) along the west, south and east edges, where the
port buffers and port registers stand, and the mouth of each macro channel, the channel widened by the macro halo on
each side and 10 um deep (``SPARE_MOUTH_DEPTH``), where the access registers and their hold buffers stand. At 32 taps
two clusters of the top row move 0.16 um out of a mouth. The cells of a cluster fill four neighbouring rows, widest
first, about 2 um across.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - cells
     - 40 clusters of 16, 640 cells, 80 of them flops
   * - area
     - 2.041 um2 a cluster, 81.6 um2 in all
   * - share
     - 1.16% of the release 1.2 standard-cell area (7,055.6 um2), 0.57% of the row area

Each spare flop is a sink of the tree of the logic around it, so that a later change leaves the tree alone. Its clock
is that of most flops within ``SPARE_CLOCK_RADIUS`` (10 um) of its cluster once they are placed, ``clk`` over most
of the core and ``reg_clk`` beside the register words and the AXI registers. Where the other clock has at least a
fifth of those flops, the cluster's second flop takes it, so that a change there finds a flop on either clock. The
flop clock pins are taken off before the tree is built. Afterwards, ahead of the macro clock branches, the spare
flops of a cluster on one clock are driven by a ``BUFx4`` that stands at the ungated clock pin of that clock nearest
to the cluster and taps its net, so that the tree takes one buffer input where the spare wire runs up to 45 um. With the spares as sinks of the tree builder,
the ungated ``clk`` tree grew from 165 to 236 registers and 17 leaf buffers, the branches of banks 0 and 2 lost
their delay stages and 224 more hold buffers went onto their inputs (design review, spare cells, row 2).

A spare flop's ``D`` is tied low, its ``SE`` is on the scan enable and the scan stitch takes it into a chain like
any other flop, so that full scan still holds once a later change uses it. A change that uses a spare flop
rewires its ``D`` and adds a load to its ``QN``, and the chain stays whole. The gates' inputs are tied low and their
outputs are left open.

The spares are placed FIXED when they are made, so that no placement step moves them. The gates and tie cells are
also marked dont_touch, so that no repair sizes, buffers or removes them. The flops are not marked, because the
tree builder stops on a dont_touch flop (ODB-0370, as the tool notes of ``signoff help closing`` report). No repair
can size a flop, since every scan flop master is a don't-use cell, and none removes one. A spare flop's
scan input and output belong to its chain, which may get hold buffers like any other. global_connect skips
dont_touch cells, so the script joins their supplies itself.

The spares enter after global placement (``SPARE_STAGE`` = place), ahead of the scan stitch, placement repair and
every later step. The global placement is then that of the design without spares, and detailed placement moves the
cells that the clusters cover a short way. Placing them in the floorplan (``SPARE_STAGE`` = floorplan), where global
placement flows round them, was tried on the same synthesis with four threads, and lost at placement and after the
tree (``runs/spares.rst``).

.. list-table::
   :header-rows: 1

   * - Stage trial, four threads
     - Release 1.2 (eight threads)
     - Spares after global placement
     - Spares in the floorplan
   * - setup WNS at SS after placement, estimated
     - +6.1 ps
     - +7.4 ps
     - -24.8 ps
   * - setup and hold WNS after the tree
     - +5.3 ps, +0.5 ps
     - +5.6 ps, +1.1 ps
     - +4.9 ps, +0.1 ps
   * - hold buffers after the tree
     - 1,625
     - 1,882
     - 2,240

Power grid
----------

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps as in the platform, M7 straps, and M8 and
M9 straps at the chip grid's pitch as the chip grid's share over the block. The M9 straps lie under the bump
columns and the M8 straps under the bump rows of the integration notes, so that a bump feeds the crossing below it
directly. The supply pins are on M9. Each macro is joined by a macro grid from M5 to its M4 pins. Vias between M6
and M7 and between M8 and M9 are given a cut pitch, because the stock via arrays break the cut spacing rules.

A cycle accesses at most two macros, and at the sustained rate each bank is accessed in two cycles of every eight.
The specification therefore takes each macro at 2/8 x 5 mW + 6/8 x 0.3 mW = 1.475 mW, and the power and drop
analysis of sign-off adds this to the power that the macro's typical Liberty view gives at the workload's activity.
Both parts are estimates from the abstract SRAM model.

Clocking
--------

The ``clk`` tree is built with the register wire model on M5 and large clock buffers. The macro clock pins are taken
off the tree before it is built and hung on the register tree afterwards, ahead of the registers that drive them
(see below). The ``reg_clk`` tree is balanced to the mean ``clk`` latency at the registers that cross between the
two clocks.

Clock gates are instantiated through ``clock_gate`` wherever a register group has an enable, with ``scan_en`` on the
test enable. Scan is full. Flip-flops are swapped for ``SDFH`` scan flops and stitched by location into eight chains
of equal length, with a lockup latch wherever a chain passes from one clock tree to the other. Once the tree is
built, each chain is re-ordered so that it visits every clock leaf once, latest leaf first, because a shift hop
between two leaves loses the derate below their branch point and needs hold buffers where a hop within a leaf
needs none. The chain's first flop takes its scan input from a port, so it is a port register and must lie within
30 ps of the mean clock arrival. The chain therefore starts on the leaf with a flop of the logic whose arrival is
nearest the mean over its segment, since the latest leaf is often that of a spare flop's own buffer.

Macro clock lead
~~~~~~~~~~~~~~~~

Each macro clock pin gets a separate branch, ``MACRO_CLOCK_LEAD`` (80 ps) ahead of the mean clock arrival at its
access registers. The lead is set on the estimates of the clock tree stage, aiming within 10 ps. The branch buffer
is tried on every ungated net of the access registers' tree, standing at that net's driver, and is kept on the
latest net whose arrival does not pass the target, because delay stages at the macro pin can only make it later.
A fixed guess of the branch's own delay (30 ps) served while leaf wires were estimated at the platform's
resistance, and left leads of -42 to +22 ps once they were estimated at the fitted one, because the branch drives
a wire of up to 130 um to the macro row.

The macro's typical view gives 50 ps of setup and hold, which its delay derate leaves unchanged, and 218 ps from
clock to output, 196 to 240 ps derated. Its input pins are driven straight from the access registers, so the hold at
a macro input sees only the register's clock to output. At FF this is shorter than the 58 ps that the macro's hold
and the hold uncertainty ask for, and the lead must make up the difference. A lead moves four checks.

.. list-table::
   :header-rows: 1

   * - Check
     - A longer lead
     - Worst slack, SS
     - Worst slack, FF
   * - hold at the macro inputs
     - adds slack
     - +91.4 ps
     - +10.0 ps
   * - hold at the read-capture registers
     - takes slack
     - +46.7 ps
     - +116.8 ps
   * - setup at the macro inputs
     - takes slack
     - +430.0 ps
     - +659.0 ps
   * - setup at the read-capture registers
     - adds slack
     - +764.6 ps
     - +740.7 ps

The slacks are those of the whole sign-off run of the second pass in the functional mode. Setup is far from
binding in either direction, so the lead lies between the two hold checks. The hold at the macro inputs is worst at
FF, where the registers are fastest while the macro's hold stays at 50 ps, and where the lead shrinks with the
tree. The hold at the read-capture registers is worst at SS, where the lead is longest and the macro's clock to
output is the same at both corners. The routed second pass measured leads of 47 to 94 ps at SS and 13 to 47 ps at FF
(``runs/signoff.rst``), the signed database of the clean run 69 to 152 ps at SS and 26 to 75 ps at FF
(``runs/closure.rst``), and that of the re-order run 81 to 163 ps at SS and 47 to 81 ps at FF
(``runs/scan_reorder.rst``), where every hold check passed. The spread comes from the branch points, which lie a tree level apart, so a branch is
either too early or too late. The SS hold at the capture registers allows the lead to grow by up to about 45 ps. At FF
the shortest leads were not enough alone, and 101 of the 552 timed macro input pins of the second pass's final
netlist are fed through a hold buffer.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

The placement estimate takes a wire resistance and capacitance per um, one pair for signal nets and one for the
trunk of the clock tree (the leaf nets that reach clock pins take the signal pair). Both pairs were fitted to the
extraction of the routed second pass, net by net, as ``runs/rc_calibration.rst`` records.

.. list-table::
   :header-rows: 1

   * - Wire RC
     - Platform
     - Flow
     - Reason
   * - signal, ohm/um
     - 32.3
     - 47.5
     - the routed wire is longer than the Steiner tree and runs mostly on M2 and M3, so the estimate was 31% low
   * - signal, fF/um
     - 0.173
     - 0.170
     - within 3% of the extraction before and after
   * - clock trunk, ohm/um
     - 19.3 (M5)
     - 32.1
     - the trunk runs on M4 and M5 with its vias
   * - clock trunk, fF/um
     - 0.172 (M5)
     - 0.130
     - the trunk is routed with room around it, and the M5 value put 32% too much capacitance on it

The per-layer values of the global-route estimate stay at the platform's. The fitted ones bring the net totals
closer but made the worst setup paths look about 20 ps better than extracted, for a cause not yet found.

With the trunk capacitance 32% high, the ``clk`` tree came out about 23 ps faster once extracted, while the lumped
``reg_clk`` delay stages did not move, so the tree stage set ``reg_clk`` 25 ps early (``REG_CLK_ESTIMATE_LEAD``).
With the fitted values the lead is 0. Extracted, ``reg_clk`` still comes out late (20.8 ps at SS and 6.2 ps at FF
on the release 1.1 route), and a stage is 26 ps at SS and 15 ps at FF. The ECO keeps ``reg_clk`` at or after
``clk`` at FF, taking a stage off only where that holds and adding one where ``reg_clk`` is early. The ``reg_clk``
to ``clk`` crossings then keep their hold, and their setup at SS has more than 30 ps.

Timing repair margins
~~~~~~~~~~~~~~~~~~~~~

Timing is repaired after the clock tree and at global route, on placement and global-route parasitics with the slow
and fast corners loaded. The margins are added to the limits in that repair.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``HOLD_SLACK_MARGIN``
     - 5 ps
     - 12 ps took the hold buffers after the tree from 3,486 to 7,095, half of them on scan inputs
   * - ``SETUP_SLACK_MARGIN``
     - 5 ps
     - not recorded
   * - ``SLEW_MARGIN``
     - 10%
     - one signal pin was 5% over its slew limit once extracted (335.9 ps against 320 ps at SS, first pass)

A larger hold margin adds buffers on all paths near their limit, most of them on scan inputs, so the margin stays at
5 ps and the few misses left after extraction go to the ECO on extracted parasitics. The second pass shows what 5 ps
leaves.

The ECO repairs hold on extracted parasitics to margins of its own, so that the signed block keeps 6 ps for a chip
that times it flat. It applies the flow's don't-use list before any repair, as every other stage does, because
loading a routed database sets none. Its route lowered the repaired endpoints' slack by up to 2.1 ps in release 1.1, and the
``clk`` to ``reg_clk`` crossings lose up to 29.2 ps in flat timing (``runs/flat_hold.rst``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ECO_HOLD_SLACK_MARGIN``
     - 10 ps
     - 6 ps at sign-off plus the route's 2.1 ps, rounded up; 478 ECO hold buffers in the release run
   * - ``ECO_SETUP_SLACK_MARGIN``
     - 15 ps
     - the sizing of the release 1.3 candidate's first ECO reached +5.1 ps on the ECO's parasitics, and the path
       signed at -0.3 ps at SS after the ECO's route
   * - ``ECO_SETUP_ROUNDS``
     - 3
     - rounds of setup sizing, each judged on the extraction in a session of its own (``runs/eco.rst``, "Sizes
       judged on the extraction"); the candidate's second ECO, judged on estimates, signed at -16.1 ps
   * - ``ECO_SCAN_ENABLE_STAGES``
     - 24
     - at most this many stages before each ``scan_out`` port, up to the port's input buffer, made SLVT after the
       ECO, because no stage times the setup of ``scan_en`` and its tree comes out as a chain; the frozen-outline run's chain had 22
       stages, of which the last 8 alone left the shift mode's ``scan_en`` to ``scan_out`` path at -314.1 ps at SS
       and the whole chain gave +13.2 ps (``runs/frozen_outline.rst``)
   * - ``ECO_CLK_TO_REG_CLK_HOLD_MARGIN``
     - 30 ps
     - the largest flat loss of the ``clk`` to ``reg_clk`` crossings (SS), added to their hold uncertainty in the
       ECO session only

.. list-table::
   :header-rows: 1

   * - Second pass, functional mode
     - After the tree
     - Global route
     - Extracted
   * - setup WNS at SS
     - +5.1 ps
     - +4.7 ps
     - -16.7 ps (``class_step`` to ``select_mag``)
   * - hold WNS
     - +0.9 ps
     - not recorded
     - -10.4 ps SS (``scan_in[0]`` to a ``reg_clk`` register), -11.2 ps FF (``rst_n`` to ``core_reset``)
   * - hold buffers added
     - 4,922
     - 270
     -
   * - electrical check
     -
     -
     - passed

The figures after the tree and at global route are those of the run table (``runs/table.csv``), and the extracted
ones those of the whole sign-off run. The SS hold miss comes from ``reg_clk``, which the tree sets 25 ps early on
estimates (``REG_CLK_ESTIMATE_LEAD``), so that the repair sees these paths 25 ps too good. The setup margin held on
estimates and did not cover the 21 ps or more that the ``class_step`` paths lost on extraction. With the 10% slew
margin, no signal pin of the second pass broke its slew limit.

Timing budgets at SS, 0.63 V, 100 C
-----------------------------------

The period is 1,017 ps with 30 ps of setup uncertainty and 5% derate. After about 25 ps of setup, 18 ps of clock
derate and 73 ps of scan-flop clock to output, about 825 ps of logic and wire remain between registers. The macros
have only a typical view and take 10% derate on their delays (clock to output 240 ps). Their setup and hold of
50 ps are not derated.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Margin
   * - accumulator loop, 32-bit add, saturate, hold
     - 350 ps
     - 475 ps
   * - macro read to capture register
     - 300 ps
     - 525 ps
   * - bank access register to macro pins, macro clocked 80 ps early
     - 205 ps
     - 540 ps
   * - ``est_ready`` (460 ps) to the output register enable
     - 150 ps
     - 270 ps
   * - 16 x 18 multiply, two stages
     - 450 ps a stage
     - 375 ps
   * - AXI input (1.0 ns of 2.035 ns) to its input register
     - 100 ps
     - 800 ps

Verification figures
--------------------

The workload run holds ``est_ready`` high, offers observations without gaps, and runs full-pilot, mixed and
predict-only passes. It prints ``FIGURE pass_cycles N`` (cycles from the first estimate of a full pass to its last,
inclusive), ``FIGURE pass_taps N`` (estimates in that pass) and ``FIGURE latency_cycles N`` (the largest number of
cycles from an observation's acceptance to its estimate's acceptance, over every pilot slot of the run). The goals are
``pass_cycles / pass_taps`` at most 1.0 and ``latency_cycles`` at most 24.
