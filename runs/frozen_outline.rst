Release 1.3 layout at the frozen outline
========================================

This run lays out release 1.3 again, after the first release 1.3 run (``runs/release13.rst``) had signed open, with
two changes:

- The scheduler binds each observation to the held or running pass of its symbol from the edge at which it is first
  offered, lets one that comes up to six symbols early wait for its strobe, and drops it once its pass has ended,
  together with the observations that continue its stream (plan, Resynchronization). Before, the symbol distance
  alone judged every head except the repeat of a stream's last observation, so a reordered, repeated or late
  observation before a pilot gap of 8 symbols or more was taken for a later symbol and cost a whole pass, and a new
  stream could be dropped as the rest of an old one after a single fault. The bench cases ``reordered_tail``,
  ``reordered_tail_next``, ``late_stream``, ``held_repeat``, ``repeat_copies`` and ``stream_stops`` fail on the RTL
  before the change and pass on it. ``reset_pattern`` passes on both, because it pins the loss that remains: a new
  stream that follows observations held through a core reset from a higher tag.
- The flow sets the plan's die and core area (``DIE_AREA`` 0 0 168.666 135.733, ``CORE_AREA`` 2 2 166.666 133.733)
  instead of ``CORE_UTILIZATION`` 56. The first release 1.3 run's die had grown with the synthesized area to
  169.218 x 136.174 um, and its top row's ``VDD`` rail under the macro band kept via stacks at its two ends only,
  which gave a drop of 6.77%. The utilization and floorplan checks now compare the die and core with the flow's
  outline and fail on that run's die.

The run
-------

``make eco`` ran from a fresh clone of 08240b9 with an empty ``build`` on 8 threads, from synthesis to the ECO's
GDS in 3 h 28 min. The landing checks ran beside it for about 50 minutes, which slowed the detailed route (1 h 30 min).
The checkout was then brought to later commits that change no file that the stages up to the ECO read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 45,092 cells
   * - floorplan
     - die 168.666 x 135.733 um, core 164.592 x 131.490 um from (2.052, 2.16); utilization 57.41% at placement
   * - tree step
     - 2,224 hold buffers, setup +6.8 ps on estimates
   * - global route
     - 344 hold buffers, no overflow, 360,031 um, setup +7.0 ps
   * - detailed route
     - no violation; on the extraction setup -2.5 ps, hold -30.5 ps before the ECO
   * - ECO
     - 13 sizes kept, +15.9 ps on the extraction, 432 new cells, 10 of the resized cells moved by up to 0.65 um,
       routed with no violation

Scan enable to scan_out
-----------------------

The first record, at c801f60, passed every check but one::

    FAIL  slack        35 of 36 items passed, 148 s
            fail output_setup/shift/SS: -0.31414 ns (at least 0), scan_en to scan_out[6]; 8 of 188 endpoints miss, by 2.509 ns in all

Placement repair had built the tree of ``scan_en`` as a chain of 22 buffers, most of them ``BUFx5`` with about 50
loads each, 2.3 ns at SS, against about 1.97 ns that the shift mode's budgets of 4.0 ns in and 4.0 ns out leave.
The scan enable stage made only the last eight stages SLVT. From 46819c4 it makes every stage SLVT up to the port's
input buffer, and leaves the input and hold buffers as they are so that the loads nearest the port keep their hold
slack. STA of the swap on the signed parasitics gave +13.2 ps at SS and a worst ``scan_en`` hold of +9.2 ps at FF
before the change was made. ``make eco-finish`` applied the stage to the ECO's database and ran fill, the final
report and the GDS again: 14 more cells became SLVT, with no change of placement or route. The swap is idempotent,
so a fresh ``make eco`` at 46819c4 gives the same cells, although that was not run.

Record
------

``signoff run --record`` at 831fa4d gave SIGNOFF PASS, 30 checks passed (antenna, levels, faults and record not
applicable). ``signoff run --release`` at c90a96a, which commits the record, gave SIGNOFF PASS, 31 checks passed,
with the record equal in 18 of 18 figures. The project's own checks of ``make signoff`` were run one by one on the same database, and each passed:
hold margin (0 endpoints under 6 ps at SS, TT and FF in both modes, 7,286 of 7,286 registers timed), the 640 spare
cells unchanged since the detailed route, elaboration, the 28-tap run, the four-state check, the scan shift
simulation (53 of 53), the views (7 of 7), the Vt share, the utilization with the outline and the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - First release 1.3 run
     - This run
   * - setup at SS, TT, FF
     - +13.4, +217.8, +293.4 ps
     - +11.0, +239.3, +300.2 ps
   * - hold at SS, TT, FF
     - +18.8, +15.8, +7.9 ps
     - +11.7, +15.4, +7.9 ps
   * - shift mode, ``scan_en`` to ``scan_out`` at SS
     - +167.5 ps
     - +13.2 ps
   * - static IR drop, VDD and VSS
     - 6.77% (fail), 2.94%
     - 1.64%, 2.90%
   * - die
     - 23,043 um2 (fail)
     - 22,893.5 um2
   * - synthesis cells, standard cells placed
     - 44,487, 49,323
     - 45,092, 50,086
   * - cell area, wire
     - 7,203.4 um2, 283,910 um
     - 7,265.7 um2, 281,400 um
   * - power, workload
     - 46.62 mW
     - 46.56 mW
   * - SLVT share
     - 10.9%
     - 9.5%
   * - mutants
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20 (21, 28 and 104 survive, argued in ``runs/function.rst``)
   * - coverage, lines and branches
     - 99.1%, 98.4%
     - 99.1%, 98.4%

Not run or not checked
----------------------

- ``make signoff`` as one command, and a fresh ``make eco`` at 46819c4: the steps were run as described above.
- ``scripts/flat_hold.tcl`` ran on this database at FF and SS only, after the release. With the two clock pins'
  edges coinciding, no endpoint inside the block falls under 6 ps (worst +7.9 ps at FF, +11.6 ps at SS), and the
  ``clk`` to ``reg_clk`` crossings lose 11.9 ps at FF and 29.2 ps at SS, as in release 1.2. With ``reg_clk`` from
  the divider's output they miss hold by up to 11.1 ps at FF. TT was not run.
- The clock pin slew and the spread of the port registers' clock arrivals were judged by the clocks check, which
  passed, but their figures were not read out for this record.
- The rise of the SLVT share from 5.2% (release 1.2) to 9.5% has not been traced to a stage.
