Hold margin for flat timing
===========================

Release 1.1 signs off with a hold slack of +2.9 ps at FF. A chip that times the block flat reads hold inside it
worse than the block alone, and ``signoff help closing`` reports 4 to 6 ps of such loss on asap7 blocks of this
size. Release 1.2 keeps the signed block's hold slack at 6 ps or more at SS, TT and FF in both modes, and more on
the one path class whose measured flat loss is larger. Only the ECO stage changes. The constraints keep the
specification's 8 ps hold uncertainty, and the design, its outline and every other target stay as they were.

Baseline
--------

The baseline run is ``make eco`` on a fresh clone of 24b9ba8 (release 1.1 with the hold margin report) with an
empty ``build`` on 8 threads, from 20:52 to 23:20 UTC on 2026-12-23. It reproduces release 1.1 on the way: 1,625
hold buffers at the tree step, 215 at global route, the extracted routed database at +9.63 ps setup and -23.95 ps
hold before the ECO, one ``reg_clk`` stage taken off, 145 ECO hold buffers, and a final FF hold slack of +2.9 ps.
``scripts/hold_margin.tcl`` with a 6 ps bound on its signed database gives the figures below (functional mode;
the shift mode has no endpoint under 6 ps at any corner).

.. list-table:: Endpoints under 6 ps of hold slack at FF, baseline, by the clocks of the worst path (ps)
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Worst slack
     - Mean skew
     - Mean data path
   * - ``reg_clk`` to ``clk``
     - 92 (90 in ``u_cfg_active``)
     - +2.91
     - 34.6
     - 76.1
   * - ``clk`` input ports to ``clk``
     - 9 (``u_obs_in``)
     - +3.22
     - 21.5
     - 39.0
   * - ``clk`` to ``clk``
     - 35 (filter units, FIFO, scan inputs)
     - +4.37
     - 28.1
     - 36.1

Skew is the capture clock's late arrival less the launch clock's early one, and the data path runs from the launch
clock pin (for a port, from the reference register's arrival that the input delay counts from). SS and TT have no
endpoint under 6 ps.

Cause
-----

The 20 worst FF hold paths of each clock group were read in full (``hold_func_FF_worst.rpt``). Of the ``clk``
group's 20, 15 end on ``u_cfg_active`` registers and start on ``u_reg_axi`` word registers, three start at
``obs_*`` ports, one at a ``reg_clk`` scan lockup latch and one in ``u_kf_update``. The ``reg_clk`` group's worst
is +6.58 ps. The worst path (+2.91 ps) launches from
``u_reg_axi.word[29].lane[0].stored[2]``, whose ``reg_clk`` passes the four delay stages, three tree levels, a lane
clock gate and two more levels to arrive at 157.9 ps early. The capture register ``u_cfg_active.cfg[566]`` hangs
behind the load clock gate and three levels of its own branch and arrives at 195.1 ps late. The data path is the
flop's clock to output (32.7 ps), one hold buffer (15.3 ps) and a ``NOR2`` (6.7 ps). The two clocks share no
point inside the block, so no reconvergence credit comes back, and the 8 ps uncertainty and 6.8 ps hold time
follow.

Of the 37.2 ps between the two clock pins, about 17.6 ps is the 5% derate on each side of the two trees, which the
block has no means to remove. The balance of the trees is the part that the flow sets. The ``reg_clk`` stages are
placed at the tree step on placement estimates (baseline, tree step: ``reg_clk`` 11.3 ps after ``clk`` at SS and
2.5 ps before it at FF, late arrivals). Extracted, ``reg_clk`` comes out later still, 20.8 ps at SS and 6.2 ps at
FF. The release 1.1 ECO then took one stage off, judged at SS, and a stage is 26.2 ps at SS and 15.2 ps at FF, so
``reg_clk`` ended 5.4 ps early at SS and 9.0 ps early at FF. Those 9.0 ps are the share of the tree balance in the
``u_cfg_active`` loss. The data paths of these crossings already carry a hold buffer each, and they lie within
3.1 ps of the bound. The input port and ``clk`` to ``clk`` endpoints are ordinary short paths, repaired to the
5 ps margin on extracted parasitics, whose slack fell by up to 2.1 ps once the ECO's route was done.

The flat measurement (``runs/flat_hold.rst``) adds one class: with coincident pin edges the ``clk`` to ``reg_clk``
crossings (6 or 7 endpoints in ``u_reg_axi``) lose 11.9 ps at FF and 29.2 ps at SS, while ``clk`` to ``clk`` and
``reg_clk`` to ``reg_clk`` lose nothing and ``reg_clk`` to ``clk`` gains.

Fix
---

The tree step and global route are unchanged, because the imbalance appears only on extracted parasitics and a
larger hold margin at the tree step had doubled the hold buffers (5 to 12 ps took 3,486 to 7,095). The ECO,
which repairs on the extraction, takes three changes:

- ``reg_clk`` balance at FF. A stage is taken off only while ``reg_clk`` stays at or after ``clk`` at the fast
  corner, and one is added while it is early there. The ``reg_clk`` to ``clk`` crossings (700 endpoints within
  30 ps of hold at FF before the ECO) far outnumber the ``clk`` to ``reg_clk`` ones (9), and the ``reg_clk`` to
  ``clk`` setup at SS has more than 30 ps with the stage kept. On the release 1.1 route the stage is kept.
- hold repair to 10 ps (``ECO_HOLD_SLACK_MARGIN``, 5 before), which covers the 2.1 ps that the route takes and
  leaves 6 ps and more.
- 30 ps more hold uncertainty from ``clk`` to ``reg_clk`` in the ECO session alone
  (``ECO_CLK_TO_REG_CLK_HOLD_MARGIN``), the largest flat loss of that class, at SS.

Runs
----

Each candidate ran the ECO stage and the stock fill and final steps on the baseline's routed database
(``5_2_route_drt.odb``), on 8 threads, and then the views and the hold margin report at three corners and in both
modes.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Result
   * - candidate with the balance judged by the FF means
     - one stage taken off (``reg_clk`` 9.0 ps early at FF), hold margin 10 ps: 903 endpoints to repair, 881
       hold buffers
     - stopped in its route once the stage count was seen to follow the SS rule, because the 15 ps stage moves
       the FF gap from +6.2 to -9.0 ps and the crossings then need a buffer each
   * - candidate 1
     - stage kept (``reg_clk`` 6.2 ps late at FF, 20.8 ps at SS), hold margin 10 ps: 471 endpoints, 470 hold
       buffers
     - 0 endpoints under 6 ps at SS, TT and FF in both modes. Flat with coincident edges at FF, one ``clk`` to
       ``reg_clk`` endpoint (``u_reg_axi.clear_req``, +11.2 ps alone) reads -0.7 ps
   * - candidate 2 (flow of 6fe644a)
     - as candidate 1, with 30 ps more ``clk`` to ``reg_clk`` hold uncertainty: 477 endpoints, 478 hold buffers
     - 0 endpoints under 6 ps at SS, TT and FF in both modes, and none inside the block under 6 ps in flat timing
       with coincident edges at any corner (``u_reg_axi.clear_req`` +52.6 ps alone at FF)

The first candidate's balance rule was written before the stage's size at FF was known. It was stopped and replaced
by the rule of candidate 1 once its ECO log showed the stage taken off, so its route did not finish.
Candidate 2's database is the one that the views and the record were committed from.

Cost
----

.. list-table:: Release 1.1 (baseline run) against release 1.2 (candidate 2, whole sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - hold buffers at the tree step, global route and ECO
     - 1,625, 215, 145 (1,985)
     - 1,625, 215, 478 (2,318)
   * - ``reg_clk`` stages, and ``reg_clk`` mean less ``clk`` mean at the crossing registers, SS and FF
     - 4, -5.7 and -9.6 ps
     - 5, +20.2 and +5.9 ps
   * - placed standard cells
     - 47,624
     - 47,958
   * - standard cell area
     - 7,021.6 um2
     - 7,055.6 um2 (+0.5%)
   * - routed wire
     - 276,645 um
     - 276,793 um (+0.05%)
   * - power, workload at TT
     - 46.17 mW
     - 46.19 mW
   * - setup WNS at SS, and its path
     - +4.2 ps, ``u_kf_predict.select_aq[2]`` to ``product_xq[18]``
     - +9.9 ps, the same path
   * - setup WNS at TT and FF
     - +185.8, +263.2 ps
     - +187.4, +264.7 ps
   * - hold WNS at SS, TT and FF, both modes
     - +6.9, +9.5, +2.9 ps
     - +11.3, +10.8, +8.5 ps
   * - endpoints under 6 ps at SS, TT and FF, functional mode
     - 0, 0, 136
     - 0, 0, 0
   * - endpoints under 6 ps, shift mode
     - 0, 0, 0
     - 0, 0, 0
   * - endpoints inside the block under 6 ps, flat with coincident edges, SS, TT and FF
     - 0, 0, 107
     - 0, 0, 0
   * - clock pin slew at TT, port register skew
     - 47.6 ps, 25.5 ps
     - 47.6 ps, 25.9 ps
   * - drop, ``VDD`` and ``VSS``
     - 1.64%, 2.90%
     - 1.64%, 2.90%
   * - SLVT share
     - 5.4%
     - 5.3%

The ECO repaired 477 endpoints under its margin, against 146 in release 1.1, for 333 more hold buffers.
Release 1.1's ECO added 145 hold buffers, not the 71 that its record gives: repair_timing's closing line (RSZ-0032)
counts only its last pass, while the ECO's own count of new cells (FLW-0954) and the ``hold`` cells of the final
netlist (1,985 = 1,625 + 215 + 145 in the baseline, 2,318 = 1,625 + 215 + 478 here) agree. The totals of release
1.0 were read from the same line and were not counted again.

The SS setup gain comes from the ECO's full route and not from a repair, because the setup repair found no
violation in either run. The outline, the tree step and global route are unchanged.

Release run
-----------

A fresh clone of 6fe644a ran ``make signoff`` on 8 threads with an empty ``build``, from 23:45 on 2026-12-23 to
02:29 UTC on 2026-12-24 (2 h 44 min), without a stop, beside candidate 2 and its checks until 01:14 and with
CI (``.ci/run`` at 7c66f62, 16 of 16 passed in 1,340 s, at the lowest priority) beside its ECO. At 01:14, while the
run was in the ECO's detailed route, its checkout was fast-forwarded to 7c66f62, which adds only the views and the
record of candidate 2, the signed picture and rows of the run table (``views/`` and ``runs/``, nine files). The flow
had read nothing from those folders, and its whole sign-off compares the views it builds with the committed ones,
so the views were in place before that step. ``make`` exited with 0. Its whole sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 340 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 665 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of its report equals candidate 2's, which the committed record holds: setup +9.9, +187.4 and +264.7 ps
and hold +11.3, +10.8 and +8.5 ps at SS, TT and FF, clock pin slew 47.6 ps, port register skew 25.9 ps, drop
1.64% on ``VDD`` and 2.90% on ``VSS``, 46.19 mW, 47,958 placed standard cells and 276,793 um of wire. The stages
gave the same counts on the way (1,625 and 215 hold buffers at the tree step and global route, -53.95 ps of hold
before the ECO, 477 endpoints repaired with 478 hold buffers). Its netlist equals candidate 2's byte for byte, its
SPEF does but for the date line, and its GDS differs only in the dates of the library and of 186 structures. The
mutant check drew a set without mutant 30 and found 28 of 30 and 19 of 20, with survivors 15, 23 and 102, which
its proof did not settle this time (candidate 2's record run drew 30 and found 29 of 30, 15 and 23 proved
equivalent). The arguments for all four are in ``runs/function.rst``.

Every own check of ``make signoff`` passed: elaboration at the legal ``TAPS`` (8 of 8), the 28-tap workload, the
four-state check, scan shift 53 of 53, the views' read-back (22 of 22) and negative cases (7 of 7), SLVT share 5.3%,
the outline and the floorplan. ``scripts/hold_margin.tcl`` with a 6 ps bound on its signed database then gave 0
endpoints at SS, TT and FF in both modes.

Release
-------

The release record's commit (cd87f05) was tagged ``v1.2``. ``signoff run signoff/malchin_kct.toml --release`` at
cd87f05 on the release run's database gave::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  ir           2 of 2 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 476 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutant check drew mutant 30 and found 29 of 30 and 19 of 20, with survivors 30 and 102.

Not run
-------

Flat timing was measured in the project's own small top and not in a real chip, and only in the functional mode.
The ``clk`` to ``reg_clk`` margin of 30 ps is the largest loss measured at SS and is applied at every corner, so at
FF those seven paths carry more margin than their loss asks. A buffered divider output, which would remove part of
that loss, was not run. The tree step's own hold margin was not changed or tried.

