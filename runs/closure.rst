Closure of the sign-off misses
==============================

The whole sign-off run on the second pass (flow of commit 77ea94b) left four classes open: setup at SS, hold at
every corner on two port paths, the clock pin slew of three ``wd`` registers of bank 4, and the drop on ``VSS`` at
the north-east macro. This record takes each to its cause and gives the fix. The fixes were run together in the
third pass, and the kept run is the clean run that follows it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Purpose and outcome
   * - third pass
     - commits 4e4ba69 and fdd1d65 (fitted RC, row band blocked, three M8 straps), in the working checkout
     - routed with 0 violations. Its tree hook left the macro leads at -42 to +22 ps on estimates and 5,891 hold
       buffers, which showed the fault in the branch choice. Its ECO stopped on DRT-1231 (``runs/eco.rst``) and
       was stopped by hand. It was not signed.
   * - tree-step test
     - the third pass's placed database with the reworked branch choice, tree step only
     - leads of 72 to 87 ps on banks 0 to 5 and 23 and 33 ps on banks 6 and 7, 3,514 hold buffers
   * - clean run
     - a fresh clone of commit 19658d0 with an empty ``build``, ``make signoff`` on 8 threads
     - the kept run, see the last section

Setup at SS
-----------

The worst path of the second pass ran from ``u_tap_store.class_step[1]`` to ``u_kf_predict.select_mag[2]``. Read
stage by stage on the extraction, it launched at 315 ps behind the ungated tree and its six balancing buffers, and
was captured at 274 ps behind the gated ``select_clk`` branch, so 41 ps of skew ran against it. Its 920 ps of data
path held two broadcast nets of the class decode (43 and 54 loads, 40 and 42 fF), whose far loads took 110 and
107 ps behind them. A register stage was not needed: the ECO met the path with 19 resized cells (+10.5 ps), and the
flow missed it only because its estimates were 20 ps optimistic on such long nets.

The estimates were fitted to the extraction of the second pass (``runs/rc_calibration.rst``). The signal wire
resistance went from 32.3 to 47.5 ohm/um and the clock trunk capacitance from 0.172 to 0.130 fF/um. The same
correlation on the clean run, on the same 200 worst endpoints of the extraction:

.. list-table:: Extracted minus global-route estimate (ps)
   :header-rows: 1

   * - Check
     - Second pass, platform RC
     - Clean run, fitted RC
   * - SS setup, worst slack, estimate and extracted
     - +4.65 and -16.71
     - -1.54 and +6.38
   * - SS setup, mean and spread of the difference
     - +2.66 and 20.89
     - +13.99 and 14.97
   * - SS setup, data path after the launch clock
     - -6.47 and 14.79
     - -16.09 and 11.17
   * - FF hold, register-launched paths, mean and spread
     - -3.83 and 2.88
     - -2.09 and 1.86
   * - FF hold, worst slack, estimate and extracted
     - +5.01 and -11.20
     - +5.01 and -14.05

The worst setup endpoints now come out better once extracted, and the spread is smaller. The ``reg_clk`` lead
was set to 0 with the fitted RC. The clean run still came out with ``reg_clk`` 23.4 ps late at the crossing
registers once extracted, against 10.7 ps late on the tree's estimates, and the ECO took one delay stage off
(2.8 ps early after it). So the fitted trunk RC left about 13 ps of the gap, which the ECO mends, and the lead
stays at 0 because only a late ``reg_clk`` can be mended there. The global-route
estimate still uses the platform's layer values and is now pessimistic on the worst paths by 14 ps on average. The
worst FF hold is a port path, which the next section treats.

Hold
----

``rst_n`` to ``core_reset`` and ``scan_in`` to a ``reg_clk`` ``SI`` missed at every corner. Both count from a
minimum input delay of 0 at the register nearest the mean clock arrival, which the SDC picks when it is read. At FF
sign-off took ``u_cfg_active.cfg[430]`` (164.3 ps) and ``core_reset`` was clocked at 190.4 ps, so its port path
needed 26 ps besides the hold time and uncertainty. The flow picked its reference on placement estimates after the
tree (``u_tap_store.sel_yq[11]``) and the ECO of the second pass before any parasitics were loaded, so both
repaired against another arrival than sign-off's. The ECO now reads the SPEF first and the SDC after it, as
sign-off does, and repairs the port paths on that basis at SS and FF.

The hold buffers after the tree were counted by path class on the second pass (``runs/hold_census.rst``). The
largest classes were scan shift (41%, every buffered hop joined two clock leaves) and ``reg_clk`` to ``clk``
crossings (39%), which the 25 ps ``reg_clk`` lead set on estimates made up. The macro pins took 352 buffers
because the FF leads of banks 0 and 1 were negative. With the fitted RC the lead is 0, and the macro branches are
chosen by trial, which together took the count after the tree from 4,922 to 3,514. The chain order was left as it
is. The re-order by clock leaf after the tree was run later and took the hold buffers of the signed database from
3,925 to 1,911 (scan chain re-order record; 1,985 when counted again in release 1.2, ``runs/hold_margin.rst``).

Clock pin slew
--------------

The three registers were ``wd[56]`` to ``wd[58]`` of bank 4, whose macro pins lie high on the edge of bank 4
that faces the channel between banks 4 and 5. The channel was blocked, so the global placer pulled the registers
and their input logic toward the pins at the pins' height, and the only free sites at that height were the strips
between the outer macros' halos and the core edge. They ended at x = 163 um beside bank 7, 60 um from their macro,
together with 591 other cells in the two strips. The row band is now blocked from edge to edge. On the third
pass's placement no cell lies in the band, and the 59 ``wd`` registers of bank 4 lie between x = 84.7 and 101 um
below their macro.

Static drop on VSS
------------------

The drop of the second pass was split by layer with a drop analysis of the project's own on sign-off's layout
export, with one layer at a time at 1% of its resistance and the same feed points and instance powers.

.. list-table:: Worst VSS drop, second pass (percent of 0.7 V)
   :header-rows: 1

   * - Layers at 1%
     - Drop
   * - none
     - 3.50
   * - M9
     - 3.42
   * - M1 to M4 and V1 to V3
     - 2.85
   * - M7, V6 and V7
     - 1.64
   * - M8 and V8
     - 1.28
   * - M5, M6, V4 and V5
     - 0.97

Bank 7 lies east of the last ``VSS`` bump column (x = 128 um), so its current runs sideways along the M8 strap of
the nearest ``VSS`` bump row before it climbs over the macro. M8 takes 2 um at most, so each bump row now has
three 1.6 um straps 2.7 um apart in place of one.

.. list-table:: Drop by rail, whole sign-off
   :header-rows: 1

   * - Rail
     - Second pass, one M8 strap a row
     - Clean run, three M8 straps a row
   * - ``VDD``
     - 2.08%
     - 1.64%
   * - ``VSS``
     - 3.50% at bank 7 (153.0, 112.4 um)
     - 2.90% at the same place

The ``VSS`` drop passes by 0.1 point. The next step at the same cause would be denser M7 over the macro row, which
the table above ranks second.

Clean run
---------

A fresh clone of commit 19658d0 was given an empty ``build`` and ran ``make signoff`` on 8 threads. The stages from
synthesis to detailed route ran once, in order. The run did not then go through in one piece, and each stop is
listed here with its fix.

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix, and how the run went on
   * - after detailed route
     - a ``pkill`` meant for the third pass also matched this run's make, which stopped once the router had
       written its database
     - ``make signoff`` again, after the checkout was moved on to 11780d1 (the ECO's route of every net, and
       documents). It went on from fill.
   * - ECO, hold repair
     - EST-0104: the estimator lost track of the ``reg_clk`` delay stage that the ECO had taken off
     - parasitics set up again after a stage is taken off (c413baa), ``make signoff`` again
   * - views
     - the ECO variant wrote no GDS, because ``do-final`` stops at the report
     - ``do-gds`` added (b5f2227) and run by hand, then ``make -o eco signoff``
   * - views, read-back check
     - M1 to M7 obstructed over 98.8% of the die, because the bloat stopped 1.6 um below the north edge
     - the whole die obstructed on M1 to M7 (58ec0ee), ``make -o eco signoff`` again

So the database was built in one pass of the flow, but the ECO, the views and sign-off ran on a checkout that was
moved on four times, each by a fix of the stage that had stopped. The flow's inputs up to detailed route did not
change.

.. list-table:: Clean run by stage
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 57% after detailed placement, no cell in the macro row band
   * - tree
     - macro leads of 72 to 87 ps on banks 0 to 5 and 33 and 23 ps on banks 6 and 7 on estimates, ``reg_clk`` 10.7 ps
       late after five delay stages, 3,514 hold buffers, setup WNS +6.7 ps
   * - global route
     - 0 overflow, 337,070 um, setup WNS -0.9 ps on two endpoints, 301 hold buffers
   * - detailed route
     - 11,966 violations after the first iteration, 0 after the seventh, 50 minutes
   * - ECO, before
     - setup +6.4 ps, hold -27.2 ps (both corners, extracted), ``reg_clk`` 23.4 ps late at the crossing registers
   * - ECO, change
     - one ``reg_clk`` delay stage taken off (``reg_clk`` 2.8 ps early after it), no setup repair needed, 110 hold
       buffers for 116 endpoints, 111 changed nets
   * - ECO, route
     - every net within its guides, 12,077 violations after the first iteration, 0 after the sixth, 45 minutes, no
       antenna violation
   * - clock report, SS, extracted
     - ``clk`` registers 284.8 to 342.8 ps (58.0 ps spread, second pass 85.9), ``reg_clk`` 301.8 to 324.3 ps,
       crossing difference 1.8 ps, macro leads 69 to 152 ps
   * - clock report, FF, extracted
     - ``clk`` registers 169.7 to 206.0 ps, ``reg_clk`` 176.4 to 189.8 ps, crossing difference 6.3 ps, macro leads 26
       to 75 ps
   * - whole sign-off
     - every check passed except the stale pending rows of slack, clocks and ir, which had nothing left to fail,
       and record, whose setup figure had moved (SIGNOFF FAIL as run)

The hold buffers came to 3,925 (3,514, 301 and 110), against 5,192 in the second pass. The macro leads come out
longer once extracted than on the tree's estimates, most on banks 4 and 5 (152 and 140 ps at SS), whose branches
hang on the root net, whose extracted delay is short. The SS hold at the read-capture registers still passes with
them.

.. list-table:: Sign-off figures, clean run
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, functional mode
     - +7.2 ps
     - +191.6 ps
     - +265.9 ps
   * - hold WNS, both modes
     - +16.1 ps
     - +8.7 ps
     - +3.8 ps
   * - mean clock arrival, ``clk`` and ``reg_clk``
     - 289.3 and 291.0 ps
     - 215.9 and 214.1 ps
     - 174.2 and 170.1 ps

Clock pin slew at TT was 45.2 ps (at most 60), port register skew 22.8 ps (at most 30), power 46.2 mW, 49,538
placed standard cells, and the die 22,893.5 um2.

Verdicts
--------

After the clean run, its views were committed with ``[[rebuilt]]`` entries and the pending list was removed
(9d6a707), and the project's own checks that had failed on the signed database were corrected (e41cf52): the
scan enable check did not accept the hold repair's delay buffers on the enable, and the starting-utilization check
had been pointed at the signed database instead of the placed one. Both then passed on the clean run's databases,
as did every other own check of ``make signoff`` (taps, four-state, scan shift 53 of 53, views 22 of 22 and their
negative cases, SLVT share 5.1%).

On the clean run's signed database, ``signoff run signoff/malchin_kct.toml --record`` gave SIGNOFF PASS with 29
checks passed and wrote ``runs/signoff.csv`` (committed in f99fb75, tagged ``v1.0``). ``signoff run
signoff/malchin_kct.toml --release`` at ``v1.0`` then gave::

    PASS  slack        36 of 36 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 288 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: frozen, antenna, levels, faults

Uninterrupted run
-----------------

A fresh clone of ``v1.0``'s successor 5effdb0 (the release record only) in a folder beside the repository, with
``build`` linked to an empty folder, ran ``make signoff`` on 8 threads from 03:49 to 06:30 UTC on 2026-12-23 (2 h 42
min) without a stop, and ``make`` exited with 0. From 05:42 a second flow ran beside it on 8 threads, with the scan
chains re-ordered by clock leaf. Its stages repeated the clean run's: the same chain file after placement, 3,514
hold buffers and the same macro leads at the tree, 301 at global route, 11,966 violations after the first iteration
of detailed route, 12,077 after the first iteration of the ECO's route, and 0 at the end of each. Its views equalled
the committed ones, and every figure of the record lay where the clean run had put it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks after it passed: elaboration at 24 to 40 taps, the 28-tap workload, the four-state check,
the scan shift (53 of 53), the views' negative cases, SLVT share 5.1%, the outline (56.58% at placement) and the
floorplan check.

One figure moved. The mutant check caught 28 of 30 mutants in the "all" draw, against 29 of 30 in the record run.
There, the equivalence proofs of mutants 15 and 23 ended "Networks are equivalent" in 0.4 s, so two more mutants
were drawn, and mutant 30 survived among them. Here both proof logs are empty, so 15 and 23 count as survivors and
no further mutant was drawn. The cause was not found; both runs used the same RTL and the same command. The
control draw was 19 of 20 in both.
