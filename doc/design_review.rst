Malchin-KCT design review
=========================

The plan was reviewed against the Malchin-KCT block implementation specification twice, by reading alone, and its
spare cells once more for release 1.3. Each row below is a fault that was shown with a worked case, the fix that the
plan, the RTL or the flow carry, and the test or run that covers it. Runs are named as in the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With carrier 0 without pilot and carrier 1 with, the skid buffer took link 16's observations at cycle 0 and
       they left near cycle 528, against a latency limit of 24. Observations offered before the strobe waited alike.
     - serious
     - ``obs_ready`` is a register set from a lookahead over the next two slots, high only for a pilot slot whose
       observation is not yet buffered while a credit is held.
     - ``workload`` (mixed passes, ``FIGURE latency_cycles``)
   * - 2
     - A class write queued during a pass read the old word before the pass's last write-back and lost the update. A
       commit with a held strobe gave the old pass's last taps the new coefficients. An init request met write-backs in
       flight. Class slots that took credits could deadlock.
     - serious
     - Configuration copy, init sweep and class access start only when no slot is in flight, and a pass starts only
       after them. Class accesses run in the tap store and take no credit.
     - ``class`` (class write to the last tap during a pass, commit with a held strobe, init at a pass end)
   * - 3
     - ``TAPS`` = 28 gives 7 banks and ``L`` = 14, so every read met a write-back in its bank.
     - serious
     - ``L`` is derived in the package and padded where ``L mod NBANK`` is 0, with an elaboration assertion.
     - own elaboration test at 24 to 40 taps and a workload at 28 taps
   * - 4
     - The gain stages gave three dependent multiplies three cycles, and the stage budget left out the flop.
     - serious
     - Stage table with six gain and three update cycles, ``L`` = 15, latency at most 20, 22 FIFO entries.
     - placed timing at SS, ``workload`` latency goal
   * - 5
     - A dropped observation made every later slot take the next observation, and the pass waited at its end for an
       observation that never came.
     - serious
     - Resynchronization on symbol and tag, with a wait ended by a held strobe or an observation of a later pass.
     - ``errors`` (dropped, duplicated, reordered, missing last observation), next pass bit-exact
   * - 6
     - ``rst_n`` registered first lowered ``obs_ready`` a cycle late. A class read in flight at ``rst_n`` hung the
       read channel. A late completion after ``reg_rst_n`` answered a new read. A ``clk`` pulse fell between two
       ``reg_clk`` edges.
     - serious
     - Readies are cleared by the raw reset at its first sampled edge. Class accesses are answered at once and
       polled. Requests and completions cross as toggles, reset on both sides by either reset.
     - ``core_reset``, ``reg_reset``, ``axi``
   * - 7
     - With every input registered first, a master that held ``axi_rready`` high took a second beat.
     - serious
     - Ready inputs drive only the enables of their own channel's output registers.
     - ``axi`` (back-to-back accesses with readies held high)
   * - 8
     - At 40 taps one row of five macro pairs is wider than the core allowed at 56% and 1.3:1.
     - serious above 32 taps
     - At most four pairs in the north row, the rest on the south edge flipped MX.
     - floorplan stage at each ``TAPS`` in the floorplan check
   * - 9
     - All eight macros accessed at once by a parallel sweep put 40 mW in one strip of the die.
     - serious
     - The sweep writes two banks a cycle, and the static analysis takes each macro at its sustained average of
       1.475 mW.
     - sign-off ``ir`` at 3% per rail
   * - 10
     - A core reset cleared ``cfg_active`` before the init sweep, so every tap restarted at covariance 0.
     - minor
     - After a core reset the sweep waits for the first commit, so it uses the committed ``P0``.
     - ``core_reset`` (first pass's variances against the model)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - After a core reset in mid-pass, the IFFT still held the cut symbol's observations, and every later pilot pass
       ran one pilot symbol late with every tag matching.
     - serious
     - Observations carry their symbol number (``obs_symbol``). Because the number alone cannot tell an observation
       8 or more symbols old from a current one, each observation is bound while it is offered to the held or
       running pass of its symbol, or waits for its strobe when it comes up to six symbols early, and is otherwise
       stale. A bound one becomes stale when its pass ends, and one offered through a core reset is stale. A stale
       observation is dropped at the next pilot slot, together with the observations that continue its stream, and
       one bound to another pass ends the wait and stays for its own pass (plan, Resynchronization).
     - ``core_reset``, ``held_reset``, ``reset_edge``, ``held_repeat`` and ``reset_pattern`` (observations held
       through the reset), ``late_duplicate``, ``repeat_copies``, ``reordered_tail`` and ``late_stream`` (a repeat,
       a reordered tail and a late stream before pilot gaps of 9 and 14 symbols), ``stream_stops``, ``stream_race``,
       ``first_stream``, ``axi``, ``errors``
   * - 12
     - A gap pattern in the input put read and write-back in one bank every other cycle, and the conflict bubbles
       recreated the pattern, so the pass ran at half rate.
     - serious
     - No bubble is issued for a conflict. The write-back waits one cycle in a held-write register, which always
       finds its bank free in the next cycle.
     - ``bank_conflict`` (half-rate input, then full rate, pass within 2,088 cycles)
   * - 13
     - A reset of one clock domain alone returned one end of the commit toggle to 0 and made a false commit, or let an
       old class completion answer a new access.
     - serious
     - Either reset returns both ends of every toggle to 0, and the core acts on no request while either side is in
       reset or within two cycles of its end.
     - ``reg_reset``, ``core_reset``
   * - 14
     - Shadow writes during a pending commit let a pass mix two configurations, a second commit could be cleared
       unseen, and a core reset loaded a half-written shadow.
     - serious
     - Shadow and commit writes are refused with SLVERR while a commit is pending. After a core reset the core waits
       for a commit.
     - ``axi`` (refused writes), ``class`` (commit with a held strobe), ``core_reset``
   * - 15
     - A class access queued behind a pass that could not end held its AXI response, so firmware could not restart
       the strobes.
     - serious
     - ``CLASS_CMD`` is answered at once, and busy, done, error and the class read are polled in ``CLASS_STATUS``.
     - ``axi``, ``class``
   * - 16
     - A dropped strobe left the symbol counter one short, so later pilot symbols were taken as data symbols for the
       rest of the slot.
     - serious
     - Every strobe sets the symbol counter on arrival, and a held strobe keeps its own symbol number for its pass.
     - ``errors`` (strobe overrun followed by pilot passes)

Spare cells review
------------------

The spare cells of release 1.3 were reviewed against the plan with the figures of the release 1.2 signed database
and of the stage trial that places the spares after global placement (``runs/spares.rst``), on placement estimates
in read-only timing sessions. The fixes are in the plan (Floorplan, Spare cells) and in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The second case in the link accumulator. A compare bit changed through the spare ``XOR2x1`` on the
       saturation select of the sums (``NAND2x1``, ``AND3x1`` and a ``BUFx5`` into 29 pins) adds about 38 ps at SS,
       and the ``AO22x1`` for a new clamp bit about 45 ps more. Release 1.2 signed with 32.2 ps of setup slack at
       ``rpt_var``, 36.1 ps at ``var_sum``, 44.3 ps at ``rpt_innov`` and 45.6 ps at ``innov_sum``. Of the 25 gates
       of the loop 20 are SLVT, so an LVT spare is slower than the cells around it.
     - serious
     - The accumulator's add, saturate and hold are taken out of the second case. The plan states that an endpoint
       with less than 85 ps of setup slack at SS (two LVT spare gates) cannot take a spare gate in series, so a
       change there needs new base layers. The update's final saturation (``out_p``, 735 ps) stays in the case.
     - open, a rule for the author of a fix
   * - 2
     - The 71 spare flops on ``clk`` join the ungated register tree, which grows from 165 to 236 registers and gets
       17 leaf buffers where it had none, so the macro clock branches move. In the stage trial bank 0 hangs on a
       net without delay stages instead of one with four, and its lead at FF falls from +25.7 to -7.0 ps on
       placement estimates, bank 2's from +25.3 to +1.5 ps. Hold repair after the tree then puts 164 and 60 buffers
       on the inputs of banks 0 and 2 (none before) at their channel mouths, most of the rise from 1,625 to 1,882
       hold buffers. A spare flop is therefore not a sink of the tree of the logic around it, which is gated.
     - moderate
     - The spare flops' clock pins are taken off before the tree, as the macro clock pins are. After the tree,
       ahead of the macro branches, the spare flops of a cluster on one clock are driven by a buffer that stands at
       the nearest ungated clock pin and taps its net. Choosing each branch on its FF lead as well was not taken up.
     - tree step of the candidate run in ``runs/spares.rst``: banks 0 to 2 on one net with four delay stages as in
       release 1.2, and no hold buffer at the inputs of banks 0 and 2
   * - 3
     - The first case takes three NOR2 for the sticky bit from the cluster beside the counters, and the plan allows
       up to three gates of one kind from one cluster, but a cluster holds two ``NOR2x1``. In the stage trial the
       third comes from ``spare_1_1``, 13.6 um from ``count_overrun``, against 4.8 um for ``spare_1_2``.
     - minor
     - The sticky bit is counted as one cluster serves it (an AOI21 on ``QN`` with a NOR2 and two INV for the event,
       clear and reset), and the bound is given as the cluster's own counts.
     - open, a rule for the author of a fix
   * - 4
     - The third case's new ``CTRL`` bit (a flop, an AO22 and an INV) has no reset term. A spare flop has no reset
       pin, so after ``reg_rst_n`` the bit keeps its power-up value and gates a scheduler control with an unknown.
       The register port's own control registers clear on ``reg_rst_n`` or ``reg_in_reset``.
     - minor
     - The case adds a NOR2 with ``reg_in_reset`` behind the hold select and an INV. One cluster still serves it
       with its three inverters, the AO22, two NOR2 and two NAND2.
     - four-state simulation (``tests/xprop``) on the changed netlist
   * - 5
     - A change in the class access that needs a ``reg_clk`` flop beside ``u_reg_axi.class_link`` and
       ``u_tap_store.start_bank`` (on ``command_clk``, at 73 to 75 um by 52 to 59 um). The nearest cluster,
       3.7 um away, holds two ``clk`` flops, and the nearest ``reg_clk`` spare flop is 33 to 38.5 um away. In the
       stage trial 64 ``reg_clk`` flops lie more than 20 um from a ``reg_clk`` spare flop, and 73 flops of
       ``cfg_active`` lie 20 to 24.8 um from a ``clk`` one, because the south row's clusters took ``reg_clk``.
     - minor
     - A cluster whose second clock has at least a fifth of the flops within ``SPARE_CLOCK_RADIUS`` gets one spare
       flop on each clock. The reach from every flop to a spare flop on its own clock is measured in the run record,
       and the floorplan check does not bound it.
     - reach for each clock in ``runs/spares.rst``
   * - 6
     - The first case carried out through the project's ECO stage. It repairs setup by sizing and hold by new
       buffers (478 in release 1.2), and each of these changes the base layers. The [frozen] table of release 1.3
       keeps logic, pins, pin order, outline and placement, which allow added and resized cells, and the spare
       list check compares only the spares. Nothing holds a fix to the metal layers.
     - moderate
     - The plan states that a fix adds, sizes and moves no cell and meets timing with spares and rewiring alone,
       and that the fix's sign-off configuration keeps ``base_layers`` in its [frozen] table.
     - sign-off frozen check of the fix's configuration (``base_layers``)
