Spare cells
===========

Release 1.3 adds 40 clusters of spare cells to the base layers, so that a later functional fix can be wired in
metal alone. The plan, its mix, grid and size, and the three cases that set them are in the implementation plan
(Floorplan, Spare cells). The RTL, the outline and every other target stay as in release 1.2, which is the
baseline here.

Netlist checks on a trial copy
------------------------------

Before the full run, sign-off's netlist checks were tried on a copy of the release 1.2 signed database with the
clusters added in free sites. ``make spare-trial`` removes the fill, places the 640 spares of ``flow/spares.tcl``
with every other cell held, legalizes the spares alone, hangs each spare flop on the clock of the flops around it,
and stitches it into a chain behind the nearest flop on that clock (``scripts/spare_trial.tcl``). The copy was
then judged with::

    signoff run signoff/malchin_kct.toml -D variant=spare_trial \
      --only structure,equiv,rtl,crossings,constrained,clocks -j 4 -v

with no configuration entry for the spares. The copy was made on 2026-12-24 from the release run's signed database
(40 clusters, 640 cells, 73 spare flops on ``clk`` and 7 on ``reg_clk``, all 80 stitched). Sign-off printed::

    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 106 s
    PASS  constrained  19 of 19 items passed, 275 s
    FAIL  clocks       12 of 16 items passed, 275 s
            fail tree/func: clk: drives 73 registers with no tree between; reg_clk: drives 7 registers with no tree between
            fail slew/func/TT: 75.321 ps (at most 60), spare_7_4_SDFHx1_1/CLK; 73 of 7235 pins over
            fail tree/shift: clk: drives 73 registers with no tree between; reg_clk: drives 7 registers with no tree between
            fail slew/shift/TT: 75.321 ps (at most 60), spare_7_4_SDFHx1_1/CLK; 73 of 7235 pins over
    PASS  rtl          7 of 7 items passed, 393 s
            note: not a full proof: 3 of 22363 compare points rest on 20000 random cycles (u_kf_predict.product_p[73], u_link_acc.rpt_var[31], u_link_acc.var_sum[31])

The port skew items of the clocks check passed, and structure listed only the release's own latches, constant
outputs and unread inputs.

The checks that read the netlist take the spares as they are: the flops with ``D`` tied low, the gates with tied
inputs and open outputs, and the tie cells. So the spares are added in the layout by a flow script and need no
entry in the configuration, and the RTL stays frozen. The clocks check fails on the copy only because the trial hangs
the spare flops on the clock port nets, with no tree between, where the flow hangs them on the tree.

A first copy moved every load of the preceding flop's ``QN`` onto the spare, the flop's functional loads
included, and equiv and rtl then failed on 1,639 and 1,996 registers, as they must. The copy was rebuilt with only
the chain successor moved.

Entry stage
-----------

The stage at which the spares enter was chosen from a trial on release 1.2's synthesis and floorplan with four
threads, one run with the clusters placed after global placement and one with them placed in the floorplan, where
global placement flows round them. Both ran through the tree step and a global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eight threads)
     - After global placement
     - In the floorplan
   * - setup WNS at SS after placement, on estimates (``3_place_report``)
     - +6.1 ps
     - +7.4 ps
     - -24.8 ps
   * - trial global route at placement, overflow and wire
     - 0, 311,761 um
     - 0, 313,779 um
     - 0, 313,516 um
   * - endpoints failing hold before repair at the tree step
     - 1,037
     - 1,175
     - 1,352
   * - hold buffers at the tree step
     - 1,625
     - 1,882
     - 2,240
   * - setup and hold WNS after the tree
     - +5.3 ps, +0.5 ps
     - +5.6 ps, +1.1 ps
     - +4.9 ps, +0.1 ps

The release 1.2 figures are those of its release run at the same stages, with eight threads, and the baseline's
placement report was run on its placed database. The trials stopped after the tree step.

Placed after global placement, the clusters sit in the global placement of the design without spares, and
detailed placement moves the cells under them a short way (total displacement 12,474 um against 12,295 um, legalized
wire 208,567 um against 207,602 um). Placed in the floorplan they change the global placement, which came out
31 ps worse in setup at placement and needed 358 more hold buffers at the tree. The flow places them after global
placement.

In both trials the spare flops were sinks of the tree builder. The design review of the spares (design review,
spare cells, row 2) traced most of the 257 added hold buffers of the first trial to the tree: the 71 spare flops on
``clk`` grew the ungated tree from 165 to 236 registers with 17 leaf buffers, the macro clock branches of banks 0
and 2 moved onto nets without delay stages, and their leads at FF fell from about +25 ps to -7.0 and +1.5 ps, so
hold repair put 164 and 60 buffers on their inputs, where release 1.2 had none. Only 19 of the added buffers were on
scan hops into or out of spare flops. The flow now takes the spare flop clock pins off before the tree is built.

The candidate run first hung each spare flop straight on the ungated tree net with the clock pin nearest to it. The
macro branches then came out as in release 1.2 (banks 0 to 2 on one net with four delay stages), but the wires of
up to 45 um on those nets made the ``clk`` crossing registers 20 ps later (352.6 ps against 332.3 ps), ``reg_clk``
stayed 8.7 ps early after its five stages, and hold repair after the tree inserted 2,818 buffers. That run was
stopped after the tree. The flow now drives the spare flops of a cluster on one clock through a ``BUFx4`` that
stands at the nearest ungated clock pin and taps its net, 48 buffers in all (``clock_spare_*``), so that a tree net
takes one buffer input. The candidate was resumed from its placed database with that change.

Own checks
----------

Three checks of the project cover the spares, and each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes on
     - Bad input and its failure
   * - floorplan check, spare grid (``scripts/check_floorplan.py``), in CI and in ``make signoff``
     - the placed database of CI's flow step on a fresh clone of 50136ec: ``40 spare clusters, 640 spare cells``,
       ``largest distance from a row point to a spare cluster 13.61 um, at (22.782, 89.370) in row ROW_322``
     - ``--drop-spare`` in ``make check-floorplan-fails`` (CI): ``FAIL spare cluster spare_0_0 has 0 of
       AO22x1_ASAP7_75t_L, expected 1`` and ``FAIL 1 spare cells in the west port zone, such as
       spare_0_1_AO22x1_0``; on release 1.2's signed database ``FAIL no spare cluster in the design``
   * - spares unchanged by the ECO (``scripts/write_spares.py --same-as``), in ``make signoff``
     - the spare trial copy against itself: ``all 640 spares unchanged``
     - ``--move-spare`` moves one spare by a site: ``spare check failed: 1 of 640 spares changed``
   * - hold margin at 6 ps (``make hold-margin``), in ``make signoff``
     - release 1.2's signed database: ``endpoints under 6 ps: 0`` at the six corners and modes, exit 0
     - the same database at a 10 ps bound: ``endpoints under 10 ps: 34`` in the functional mode at FF,
       ``hold margin: func FF has endpoints under 10 ps, or no report``, exit 2

CI (``.ci/run`` with an empty ``HOME`` on a fresh clone of 50136ec) passed 16 of 16 steps in 1,437 s, the flow
through placement taking 1,056 s of it while the candidate routed beside it.

Full run
--------

The candidate run is ``make signoff`` on a fresh clone of 3ffd1b7 with an empty ``build`` on 8 threads, started at
04:07 UTC on 2026-12-24. It was stopped after the tree step (2,818 hold buffers, above) and resumed at 04:37 from
its placed database at 2123e2d, whose change touches only the tree step, and then ran through the route, the ECO,
the views and sign-off.

Its first ECO signed with one setup miss at SS. Before the ECO the routed database read -2.04 ps of setup and
-45.30 ps of hold on extracted parasitics. The ECO's sizing (7 cells resized) brought the worst setup endpoints,
the bank 6 write-data registers, from -2.04 to +5.05 ps on its parasitics, and its hold repair added 464 cells.
After its route sign-off read::

    FAIL  slack        35 of 36 items passed, 214 s
            fail setup/func/SS: -0.000283 ns (at least 0), u_tap_store.class_step[0]$_SDFFE_PP0P_/QN to u_tap_store.gen_bank[6].wd[53]$_DFF_P_/D; 1 of 15101 endpoints miss, by 0.000283 ns in all

The next four paths, all from ``class_step[0]``, had +3.2 to +11.0 ps. The launch register hangs behind the six
delay buffers that the tree builder put ahead of the ungated register tree, so its clock arrives 51 ps after that of
the capture registers behind the bank 6 access clock gate. Every other check that ran before the run was stopped
passed, ``clocks``, ``equiv``, ``lvs``, ``routing`` and ``power`` among them, and ``frozen`` failed only on three
cells that the sizing moved (below). The ECO now sizes setup to a margin of its own, ``ECO_SETUP_SLACK_MARGIN``
(15 ps, 51d84f2), and was run again on the same routed database.

At the tree step the tree builder saw the same sinks as in release 1.2 (``clk_regs`` with 165), banks 0 to 2 took
their branch from one net with four delay stages as in release 1.2, and hold repair put no buffer on the inputs of
banks 0 and 2. It still inserted 1,914 hold buffers against 1,625, from 1,254 endpoints against 1,037. Classed by
the registers that each buffer reaches within four gates, 642 lead to ``u_cfg_active`` against 473, 134 to a scan
input against 91, 358 to the tap store against 363, and 780 elsewhere against 698. The ``u_cfg_active`` registers
capture the ``reg_clk`` to ``clk`` crossings, and the stage loop of the tree step left ``reg_clk`` 3.2 ps after
``clk`` at the crossing registers (343.4 against 340.2 ps), where release 1.2 left it 10.7 ps after, because it stops
within half a stage of its target. The 48 spare clock buffers load the ungated tree nets by one input each.

The second ECO sized 31 cells to +16.6 ps of setup on its parasitics (26 stay resized after hold repair), added 463
cells, and routed with no violation. Its hold repair again stopped on ``scan_in[3]`` to the ``reg_clk`` register
``u_tap_store.start_quarter[1]`` at -9.0 ps against the session's 38 ps of ``clk`` to ``reg_clk`` hold uncertainty,
a port path that the specification's 8 ps leaves about 21 ps over. ``make views-only`` rebuilt the views, and
``scripts/check_views.sh`` passed 22 of 22. The ``[frozen]`` check on it passes with 463 cells added, 26 resized,
14 moved (excepted by name) and none removed, and 21,706 nets rerouted. ``signoff run ... --record`` on this
database at f450f4f read SIGNOFF FAIL, with 29 checks passed and only ``slack`` failed::

    fail setup/func/SS: -0.016092 ns (at least 0), u_kf_gain.sum_index[2]$_SDFF_PP0_/QN to u_kf_gain.seed_t[6]$_DFF_P_/D; 7 of 15101 endpoints miss, by 0.064071 ns in all

Its other figures: hold +8.2 ps at its worst corner, cell area 7,170 um2, wire 280,860 um, power 46.467 mW. The
ECO had made ``_47007_`` on that path an ``AND3x4`` and swapped its inputs on placement estimates of the nets
around it, and the extraction of the routed database shows the size alone costing 27 ps (``runs/eco.rst``, "Sizes
judged on the extraction"). The ECO now judges its sizes on the extraction and makes no pin swap. This record was
not committed as ``runs/signoff.csv``, since the database failed.

Third ECO and the port registers
--------------------------------

The third ECO (9d5724d, the same routed database) judged its sizes on the extraction: 38 sizes, 6 taken back,
+16.60 ps before the route, 467 hold buffers, 32 cells resized and 19 of them moved by up to 0.97 um in
legalization. It routed with no violation, and the flow's extraction read +14.30 ps of setup at SS. Its own checks
passed: ``make hold-margin`` with 0 endpoints under 6 ps at SS, TT and FF in both modes,
``scripts/write_spares.py --same-as`` with all 640 spares unchanged, the floorplan check (largest distance from a
row to a cluster 13.61 um), ``scripts/check_vt.py`` (5.2% SLVT), ``tests/scan/run.sh`` (53 of 53) and
``tests/views/run.sh`` (7 of 7). Its views were committed at dd90631, and ``signoff run --record`` at dd90631 read
SIGNOFF PASS, 30 checks passed: setup +14.3 ps at SS, hold +16.1 ps at SS and TT and +7.4 ps at FF, clock pin
slew 45.7 ps at TT, drop 1.64% on ``VDD`` and 2.90% on ``VSS``, cell area 7,170.5 um2, wire 280,839 um, power
46.465 mW. Its record was committed at b816529.

The clocks check of that run shows the port registers of the functional mode furthest from the mean arrival at
spare flops: ``spare_4_3_SDFHx1_0`` 43.6 ps after the mean on ``clk`` at SS and ``spare_2_2_SDFHx1_1`` 33.4 ps
after it on ``reg_clk`` (release 1.2: 25.9 ps and 9.0 ps). Sign-off's bound is 50.9 ps (5% of the period), but
release 1.2's figure of at most 30 ps is a bar of this release, so the database was not released. Each of the two
flops is the first of a scan chain (chains 4 and 1), so its scan input comes from a port. The tree step re-orders
each chain by clock leaf, latest leaf first, and a spare flop's own clock buffer makes its leaf the latest. The
re-order now starts each chain with a leaf of the logic's flops (b32571e), and the candidate was run again from its
placed database (below). The release run that had been started at b816529 was stopped during synthesis.

Candidate 14
------------

Candidate 14 ran the tree step, global route, detailed route and the ECO at b32571e on 8 threads, from the placed
database of the candidate above (the placement stage is unchanged by b32571e), in a checkout whose results up to
placement were copied from it. The re-order started chains 1 and 4 with ``u_reg_axi.w_data[0]`` and
``u_tap_store.gen_bank[5].capture[46]``, and every other chain as before.

.. list-table:: Candidate 14 against the candidate above, same placed database
   :header-rows: 1

   * - Figure
     - Candidate above (third ECO)
     - Candidate 14
   * - hold buffers at the tree step, at global route
     - 1,914, 321
     - 1,916, 336
   * - global route: overflow, wire
     - 0, 357,929 um
     - 0, 357,927 um
   * - routed database before the ECO, on the extraction: setup, hold
     - -2.04 ps, -45.30 ps
     - -6.88 ps, -42.61 ps
   * - ECO sizing: sizes judged, taken back, setup on the extraction before the route
     - 38, 6, +16.60 ps
     - 19, 2, +15.07 ps
   * - ECO: new cells, resized cells (moved of them), hold repair's closing worst in the ECO session
     - 467, 32 (19), +9.2 ps (RSZ-0064, under its 10 ps margin)
     - 452 (the repair's closing line, RSZ-0032, gives 76 hold buffers), 17 (9), +10.0 ps
   * - ECO route
     - no violation
     - no violation

Its own checks passed (commands as in ``make signoff``): ``make hold-margin`` with 0 endpoints under 6 ps at SS,
TT and FF in both modes; ``scripts/write_spares.py --same-as``, all 640 spares unchanged; ``--figures``, 640 cells,
81.6 um2, 1.14% of 7,170.0 um2, reach 18.6 um on ``clk`` and 35.9 um on ``reg_clk`` (12 flops over 20 um); the
floorplan check (13.61 um from a row to a cluster); ``scripts/check_vt.py`` (5.2% SLVT);
``scripts/check_utilization.py`` (56.97%); ``tests/scan/run.sh`` (53 of 53) and ``tests/views/run.sh`` (7 of 7).
``scripts/flat_hold.tcl`` at FF and SS on its final database found no endpoint inside the block under 6 ps in the
top with coincident clock edges (worst +7.6 ps at FF, +8.4 ps at SS), as release 1.2.

Its views were committed at ca25686, and ``signoff run --record`` at ca25686 read SIGNOFF FAIL on one pin of the
``electrical`` check::

    fail slew/func/SS: 1 pins over; worst u_kf_predict.select_p[11]$_DFF_P_/D 0.3245 ns (at most 0.32)

The ECO's setup sizing made the driver ``_49210_`` a ``NOR2xp33`` (from ``NOR2x1``), which drives a 37 um net to
that flop; ``slack`` passed, with the path at +103 ps. The judging session kept the smaller cell because it made
the paths through it faster, and it judges setup alone. Timed on the extraction of the routed database before the
ECO, the ``NOR2xp33`` left no slew over 320 ps, so the pin went over its limit only with the ECO's new route of the
net. The judgement must also hold each resized cell's output slew within the flow's slew margin (10%), which was
not written or tried in this session. This record was not committed as ``runs/signoff.csv``, which still holds
the third ECO's record.

Every other check of that run passed (29): setup +5.3 ps at SS, hold +8.4 ps at SS, +14.9 ps at TT and +7.6 ps at
FF, clock pin slew 45.9 ps at TT, drop 1.64% on ``VDD`` and 2.90% on ``VSS``, 49,021 placed cells, cell area
7,170.0 um2, wire 281,028 um, power 46.468 mW. The port registers of the functional mode now lie within 9.6 ps of
the mean on ``reg_clk`` at SS (release 1.2: 9.0 ps), but on ``clk`` within 32.1 ps, at
``u_tap_store.gen_bank[5].capture[46]``, the new head of chain 4 (release 1.2: 25.9 ps), so the 30 ps bar is
still missed at SS (22.6 ps at TT, 16.7 ps at FF). Taking the latest leaf of the logic as a chain's first leaf
puts that register 32 ps after the mean. The first leaf should be chosen by its arrival against the mean of the
port registers, not as the latest; that was not written or tried in this session.

Not run or not checked
----------------------

- No candidate of this record is one clean run. The first was stopped after the tree step and resumed from its
  placed database with the tree change, and its ECO was run three times on the same routed database. Candidate 14
  started from that placed database. The fixes of candidate 14's misses were laid out from synthesis in the
  first release 1.3 run (``runs/release13.rst``), and release 1.3 was signed on the frozen-outline run
  (``runs/frozen_outline.rst``). The views and record in the tree are those of the release 1.4 run
  (``runs/release14.rst``), whose 640 spares stand where release 1.3 placed them and are unused. Seven of its spare
  flops hang on the other clock than in release 1.3, because each takes the tree of the flops around it.
- The floorplan check bounds the reach from a row to a cluster, not the reach from a flop to a spare flop on its
  own clock. On the candidate's signed database that reach is at most 18.6 um for ``clk`` and 35.9 um for
  ``reg_clk``, where 12 of 842 flops lie more than 20 um from a ``reg_clk`` spare flop.
- Rows 1, 3, 4 and 6 of the spare review are rules for the author of a later fix, which no test of this release
  can show.
- The ``[frozen]`` table excepts cells by name (two for the release 1.4 run, printed by
  ``scripts/list_moved.py``). A run whose ECO resizes and moves other cells fails it until the list is brought up
  to date.
- ``scripts/flat_hold.tcl`` was run at FF and SS only, not at TT, on the third ECO and on candidate 14.
