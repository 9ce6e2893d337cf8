Release 1.3 run
===============

The release 1.3 run lays out the spare cells of ``runs/spares.rst`` together with four changes, each made for a
fault found in candidate 14 or in its record:

- The scheduler keeps the last stream of observations and closes it when its pass ends, so that a repeat or the
  late rest of a stream, and the observations that an IFFT holds through a core reset, are dropped instead of
  being taken as current or later (plan, Resynchronization). The bench cases ``held_reset``, ``late_duplicate``
  and ``first_stream`` and the corrected ``core_reset`` and ``axi`` runs fail on the RTL before the change.
- The ECO session applies the flow's don't-use list, which loading a routed database leaves unset. Candidate 14's
  ECO had made ``_49210_`` a ``NOR2xp33``, whose 324.5 ps slew failed ``electrical``.
- The shift mode leaves ``scan_en`` free, so that its paths are timed and every clock gate passes the clock.
  ``scripts/hold_margin.tcl`` fails on a register without a clock arrival. Before, it judged 271 of 7,230 flops in
  the shift mode.
- Each scan chain starts on the logic leaf nearest its segment's mean arrival, since the chain's first flop is a
  port register. Candidate 14's head of chain 4 was 32.1 ps from the mean at SS.

The run
-------

``make eco`` ran from a fresh clone of 31e9d61 with an empty ``build`` on 8 threads, from synthesis to the ECO's
GDS in 3 h 1 min. Before its views, the checkout was brought to e6e5ce4, which changes no file that the stages
up to the ECO read (``git diff 31e9d61 e6e5ce4`` touches no file under ``rtl/`` or ``flow/``, nor
``constraints/func.sdc`` or ``design.json``). A fresh run at the later commit therefore repeats the layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 44,487 cells
   * - tree step
     - 2,232 hold buffers, setup +11.0 ps on estimates; each chain has one change to a later leaf, its first
   * - global route
     - 164 hold buffers, no overflow, 361,161 um, setup +9.7 ps
   * - detailed route
     - no violation; on the extraction setup +7.9 ps, hold -44.7 ps before the ECO
   * - ECO
     - 4 sizes kept and 1 taken back (+18.7 ps on the extraction), 415 new cells, 3 of the 4 resized cells moved
       by up to 1.40 um, routed with no violation

``signoff run --record`` at 7346d54 on that database ended::

    FAIL  slack        35 of 36 items passed, 148 s
            fail output_setup/shift/SS: -0.018244 ns (at least 0), scan_en to scan_out[5]; 8 of 188 endpoints miss, by 0.1371 ns in all
    FAIL  ir           1 of 2 items passed, 534 s
            fail drop/VDD: 6.7667 % (at most 3), 47.4 mV at macro_clock_1_delay_3 (29.943, 89.91)
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 23043 (at most 22894)

Scan enable to scan_out
-----------------------

The flow false-paths the setup of ``scan_en`` at the functional period, so no stage times it, and placement
repair built its tree as a chain of 13 buffers, most of them ``BUFx5``, about 1.6 ns at SS. With the shift budgets of 4.0 ns in
and 4.0 ns out, the path through the chain and the ``scan_out`` gate has about 1.97 ns. The fix is a stage after
the ECO (``flow/eco_scan_enable.tcl``, ``ECO_SCAN_ENABLE_STAGES`` = 8) that makes the last eight stages before
each ``scan_out`` port SLVT. The Vt flavors share their footprint and pins, so the route stands. Those stages lie ten or more
buffers after the port's own input buffer, so their loads keep a large hold slack. It made 22 cells SLVT, and was run on the
ECO's database in the flow's order (fill, final report and GDS after it), which is what ``make eco`` does from
a1f641f on.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to ``scan_out`` setup, shift mode
     - Before the stage
     - After it
   * - SS
     - -18.2 ps (8 endpoints)
     - +167.5 ps
   * - TT
     -
     - +585.0 ps
   * - FF
     -
     - +794.1 ps

The outline and the drop
------------------------

The outline is not fixed in the flow: ``CORE_UTILIZATION`` = 56 sizes the core from the synthesized area, which
the scheduler's new registers and compares raised. The die came out at 169.218 x 136.174 um (23,043 um2) against
the plan's 168.666 x 135.733 um (22,893.5 um2), over the limit of 22,894 um2. The top row, ``ROW_324``, then lies
so close under the macro band that its ``VDD`` rail at y = 89.91 um has via stacks at its two ends only, while
every rail below has 31. The rail is fed along 165 um of M1, and the four delay stages of the bank 1 macro clock
stand on it at x = 29.9 um, so the drop there reaches 47.4 mV (6.77%). ``VSS`` reads 2.94%, at the bank 7
macro. ``scripts/check_utilization.py`` and the floorplan check passed, because neither compares the die with the
plan's outline.

Both misses stood in ``signoff/pending``. The fix, a die and core fixed to the plan's outline in the flow, was laid
out in a new run from synthesis, the frozen-outline run (``runs/frozen_outline.rst``), which met both.

Record
------

``signoff run --record`` at 7346d54, after the scan enable stage, gave SIGNOFF OPEN, 28 passed, open ``ir`` and
``goals``. The project's own checks of ``make signoff`` were run one by one on the same database, and each passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate 14
     - Release 1.3 run
   * - setup at SS
     - +5.3 ps
     - +13.4 ps
   * - hold at SS, TT, FF
     - +8.4, +14.9, +7.6 ps
     - +18.8, +15.8, +7.9 ps
   * - ``clk`` port registers from the mean at SS
     - 32.1 ps
     - 18.3 ps (``reg_clk`` 16.3 ps)
   * - clock pin slew at TT
     - 45.9 ps
     - 49.3 ps
   * - worst signal slew at SS
     - 324.5 ps (fail)
     - 317.7 ps
   * - drop, VDD and VSS
     - 1.64%, 2.90%
     - 6.77% (fail), 2.94%
   * - die
     - 22,893.5 um2
     - 23,043 um2 (fail)
   * - standard cells (fill and taps aside), cell area
     - 49,021, 7,170.0 um2
     - 49,323, 7,203.4 um2
   * - wire
     - 281,028 um
     - 283,910 um
   * - power, workload
     - 46.47 mW
     - 46.62 mW
   * - SLVT share
     - 5.2%
     - 10.9%
   * - hold margin, endpoints under 6 ps
     - 0 in the functional mode (the shift mode judged 271 flops)
     - 0 at SS, TT and FF in both modes, 7,262 of 7,262 registers timed in each
   * - mutants
     -
     - 29 of 30, 19 of 20 (16 and 24 proved equivalent, 31 and 102 survive)

Not run or not checked
----------------------

- ``signoff run --release``, since two items are open, and ``make signoff`` as one command: its steps were run
  as described above.
- ``scripts/flat_hold.tcl`` on this database.
- The rise of the SLVT share from 5.2% to 10.9% was not traced to a stage.
