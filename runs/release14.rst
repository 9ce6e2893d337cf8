Release 1.4 run
===============

Release 1.4 changes one line of the RTL. The observation input judges each observation from the edge at which it
is first offered, and took the edge after a completed transfer for a new offer. A transfer at the edge at which
``rst_n`` is first sampled low is discarded, so the observation offered again after a core reset of one edge was
judged as a new offer after the reset and lost the stale mark that the reset had set. It was then taken by the
first pass of its symbol after the reset, with the rest of the stream that the reset cut, and the new stream was
dropped behind it. With ``rst_n`` low at two edges or more the reset set the mark again after the offer. From
30f2db8, a transfer that a core reset discards does not end the offer (``stall_seen`` in ``rtl/obs_in.sv``), so the
observation is stale whatever the length of the reset (plan, Resynchronization).

The bench case ``reset_edge`` (4b032d1) holds two such resets, one with carrier 0 piloting on every symbol and one
with all four carriers on symbol 0 followed by a configuration with carrier 3 alone. Both fail on the RTL before
30f2db8 and pass on it (``runs/function.rst``, "One-edge core reset"). No other RTL, constraint or flow file changed
from release 1.3, so the layout is a new run of the same flow rather than a metal change on the spare cells.

The run
-------

``make eco`` ran from a fresh clone of 30f2db8 with an empty ``build`` on 8 threads, from synthesis to the ECO's
GDS in 2 h 34 min, of which the detailed route took 1 h 0 min and the ECO stage, from the routed database to the
GDS, about 1 h 10 min.
``make views-only`` wrote the views at the same commit, and the checkout was then brought to c97a4d1, which commits
them and changes no file that the flow reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 44,937 cells, SLVT 12.1%
   * - floorplan
     - die 168.666 x 135.733 um, core 164.592 x 131.490 um from (2.052, 2.16); utilization 57.39% at placement,
       SLVT 7.5%
   * - tree step
     - 2,510 hold buffers, setup +6.4 ps on estimates
   * - global route
     - 201 hold buffers, no overflow, 364,622 um, setup +6.6 ps
   * - detailed route
     - no violation in 1 h 0 min; on the extraction setup +8.2 ps, hold -40.8 ps before the ECO
   * - ECO
     - 3 sizes kept, +15.6 ps on the extraction, 274 hold buffers, 509 new and 3 resized cells, 2 of the resized
       cells moved by up to 0.54 um, routed with no violation
   * - scan enable stage
     - 32 cells on the way from ``scan_en`` to the ``scan_out`` ports made SLVT

The SLVT share is set by synthesis (12.1%) and falls to 7.5% when placement repair adds LVT buffers. The stages
after placement change it by less than 0.2 points. The frozen-outline run of release 1.3 read 14.4% at synthesis and
9.9% at placement on the same flow (its databases, read with ``scripts/check_vt.py``), so the higher share of the
release 1.3 layouts came in with their synthesis.

Record
------

``signoff run --record`` at c97a4d1 gave SIGNOFF PASS, 30 checks passed (antenna, levels, faults and record not
applicable). The worst setup path at SS runs from ``u_tap_store.class_step[0]`` to ``u_kf_predict.select_aq[9]``::

    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 470 s
    PASS  ir           2 of 2 items passed, 615 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (frozen-outline run)
     - Release 1.4
   * - setup at SS, TT, FF
     - +11.0, +239.3, +300.2 ps
     - +4.7, +214.0, +284.9 ps
   * - hold at SS, TT, FF
     - +11.7, +15.4, +7.9 ps
     - +11.1, +14.9, +8.1 ps
   * - shift mode, ``scan_en`` to ``scan_out`` at SS
     - +13.2 ps
     - +370.0 ps
   * - clock pin slew at TT
     - not read out
     - 52.1 ps
   * - port registers from the mean ``clk`` arrival, SS
     - not read out
     - 21.1 ps (``reg_clk`` 13.1 ps)
   * - static IR drop, VDD and VSS
     - 1.64%, 2.90%
     - 1.64%, 2.90%
   * - die
     - 22,893.5 um2
     - 22,893.5 um2
   * - synthesis cells, standard cells placed
     - 45,092, 50,086
     - 44,937, 50,354
   * - cell area, wire
     - 7,265.7 um2, 281,400 um
     - 7,284.0 um2, 285,659 um
   * - power, workload
     - 46.56 mW
     - 46.57 mW
   * - SLVT share
     - 9.5%
     - 7.5%
   * - mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (28 and 104 survive, argued as 30 and 102 in ``runs/function.rst``)
   * - coverage, lines and branches
     - 99.1%, 98.4%
     - 99.1%, 98.4%

``signoff run --release`` at 6c2cbbd, which commits the record, gave SIGNOFF PASS, 31 checks passed, with the
record equal in 18 of 18 figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 31 passed; not applicable: antenna, levels, faults

The setup margin at SS fell from +11.0 to +4.7 ps, on a path from the class step register of the tap store to a
coefficient select register of the predictor. The ECO read +15.6 ps on its extraction of the unchanged nets before
its route, and the path was not traced back through the ECO's reports. The shift mode's ``scan_en`` to ``scan_out``
path gained 357 ps, with 32 cells made SLVT by the scan enable stage, and its buffer tree was not compared with
release 1.3's.

Own checks
----------

The project's own checks of ``make signoff`` were run one by one on the same database, and each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold margin at 6 ps, SS, TT and FF, both modes
     - 0 endpoints under 6 ps in each, 7,286 of 7,286 registers timed
   * - spare cells against the routed database before the ECO
     - all 640 unchanged
   * - elaboration over the legal ``TAPS``, 28-tap workload, four-state check
     - pass
   * - scan shift simulation on the signed netlist
     - 53 of 53
   * - views and their negative cases
     - 7 of 7 (``make views-only``: 22 of 22 in the views' own check)
   * - Vt share
     - SLVT 7.5% of 50,354 standard cells
   * - utilization and outline, floorplan
     - 57.39%, die and core as planned; floorplan pass

Flat hold
---------

``scripts/flat_hold.tcl`` ran on the signed netlist and SPEF at FF, TT and SS. With both pins' edges coinciding no
endpoint inside the block falls under 6 ps, and the crossings lose as much as in release 1.2 to within 0.5 ps. With
``reg_clk`` taken from the divider's output some endpoints inside the block miss, as the integration notes state.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - FF
     - TT
     - SS
   * - block alone, worst hold inside the block
     - +8.1
     - +14.9
     - +11.1
   * - coincident edges, worst hold inside the block
     - +8.1
     - +14.9
     - +11.1
   * - coincident edges, loss of the ``clk`` to ``reg_clk`` crossings
     - 11.8
     - 17.7
     - 28.8
   * - ``reg_clk`` from the divider, worst hold inside the block
     - -7.1
     - -7.3
     - -4.3
   * - ``reg_clk`` from the divider, endpoints inside the block under 6 ps
     - 8
     - 7
     - 1

Not run or not checked
----------------------

- ``make signoff`` as one command: its steps were run one by one as described above, because its sign-off step
  compares the committed views, which a new layout must first write.
- The ECO stage and the scan enable stage ran once, in ``make eco``. The ECO routes every net again within its
  kept guides, as in release 1.3.
- The flat-timing runs read the functional mode only, and the output ports' hold at the top's registers, which the
  constraints leave to the chip, was not judged.
