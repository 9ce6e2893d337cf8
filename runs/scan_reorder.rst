Scan chain re-order
===================

The scan chains are stitched by location after global placement, before the clock tree exists, so most hops
join two different clock leaves. The hold repair in the tree hook buffers many of those hops, because the derate
applies in full to the clock paths below the branch point (hold buffer census, section Scan shift). With
``SCAN_REORDER`` set, the tree hook re-orders each chain by clock leaf before the repair. This happens after the
macro branches and the ``reg_clk`` stages are built and the constraints are read again against the tree. This
record measures both leaf orders proposed by the census against the chains as stitched.

Re-order
--------

``flow/scan_reorder.tcl`` traces each chain in the netlist from its ``scan_in`` buffer to its ``scan_out``
gate. The order therefore comes from the database and not from the chain file, which an earlier run of the step
may have rewritten. Each segment between lockup latches keeps its flops and its clock port. Its flops are grouped
by the net at their ``CLK`` pin, and each leaf is visited once.

.. list-table::
   :header-rows: 1

   * - ``SCAN_REORDER``
     - Leaf order
   * - ``0``
     - chains left as stitched
   * - ``latest`` (default) or ``1``
     - latest mean late clock arrival first, on placement estimates with both corners loaded
   * - ``first``
     - the order in which the stitched chain first meets them

Within a leaf the path starts at the flop nearest the previous element, and runs are reversed wherever that
shortens the path to the next leaf (or to the ``scan_out`` gate). A lockup latch follows the new last flop of its
segment. It is hung on that flop's leaf net and placed beside it, and the legalization after the repair gives it
a site. The ``scan_in`` buffers and ``scan_out`` gates stay where they are. The placement repair had put buffers
on the ``scan_out`` hops of chains 0 and 3. A run of such buffers that leads only to one scan input moves with
that input, and a buffer that has other loads stays. The chain file in the results folder is then written again
in the format of the stitch, with the new order and parities.

Runs
----

The two leaf orders were first compared on the tree step and global route alone, with the ORFS targets ``do-cts`` and ``do-grt`` at 6 threads on
the flow of commit 5effdb0 with this change. Each flow variant started from a copy of the clean run's placed
database and chain file: ``base`` (``SCAN_REORDER=0``), ``reorder_first`` and ``reorder_latest``. The ``base``
run wrote the same ``4_1_cts.odb`` and ``5_1_grt.odb`` as the clean run at 8 threads (hashes 10e2d572 and
a9aeeffc in the step logs). Results and logs are in ``build/flow`` under each variant's name. The hold census
(``scripts/hold_census.tcl``, fast corner, ``4_cts.odb``) was run as the census record describes, and its
output is in ``build/hold_census``. The chain checks are in ``build/chain_checks``.

From ``4_1_cts.log`` of ``reorder_latest``::

   [INFO FLW-0947] scan chains re-ordered by latest leaf: 4657 to 1031 leaf changes, 2346 to 0 to a later leaf, 12341 to 31161 um of chain wire
   [INFO RSZ-0046] Found 1037 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1625 hold buffers.
   worst slack max 5.31
   worst slack min 0.51

.. list-table:: Tree step and global route, 6 threads, from the clean run's ``3_place.odb``
   :header-rows: 1

   * - Figure
     - As stitched
     - First met
     - Latest first
   * - hold buffers at the tree step (RSZ-0032)
     - 3,514
     - 1,948
     - 1,625
   * - endpoints with hold violations before that repair (RSZ-0046)
     - 2,722
     - 1,310
     - 1,037
   * - worst setup and hold slack at the end of the tree step (ps)
     - 6.66, 0.10
     - 5.14, 0.53
     - 5.31, 0.51
   * - hold buffers at global route
     - 301
     - 161
     - 215
   * - hold buffers in ``5_1_grt.odb``
     - 3,815
     - 2,109
     - 1,840
   * - worst setup and hold slack after global route (ps)
     - -1.54, 5.01
     - -0.01, 5.02
     - -0.30, 5.01
   * - instances in ``4_cts.odb``, ``5_1_grt.odb``
     - 50,721, 51,058
     - 49,153, 49,363
     - 48,841, 49,109
   * - standard cell area after global route (um²)
     - 7,195.8
     - 7,072.2
     - 7,054.2
   * - flop hops between leaves, to a later leaf at SS
     - 4,657, 2,346
     - 1,031, 505
     - 1,031, 0
   * - chain wire from centre to centre, longest hop (um)
     - 12,341, 135.0
     - 21,320, 135.0
     - 31,161, 184.7
   * - HPWL of the nets on the scan path in ``5_1_grt.odb`` (um)
     - 34,963
     - 42,681
     - 52,139
   * - global route wire length, first route and after repair (um)
     - 337,070, 337,437
     - 344,400, 344,656
     - 353,707, 353,951
   * - global route usage, overflow
     - 16.49%, 0
     - 16.97%, 0
     - 17.56%, 0
   * - tree step, its hook and the hook's repair (s)
     - 518, 434, 61
     - 509, 415, 27
     - 482, 389, 27
   * - global route step (s)
     - 389
     - 371
     - 316

The nets on the scan path are those from each launching element, through any buffers, to the next scan input.
Most of them are functional nets as well, so their HPWL includes the functional loads. The slack figures are
those of the hook's own report and of the global route metrics, with both corners loaded. Each runtime is from
one run, on a machine that was running another flow at the same time.

.. list-table:: Hold buffers at the tree step by class, census at FF
   :header-rows: 1

   * - Class
     - As stitched
     - First met
     - Latest first
   * - scan shift
     - 1,782
     - 293
     - 86
   * - crossing (``reg_clk`` to ``clk``)
     - 636
     - 565
     - 473
   * - functional ``clk`` to ``clk``
     - 121
     - 133
     - 137
   * - input ports
     - 349
     - 350
     - 344
   * - macro pins
     - 626
     - 607
     - 585

The scan class fell to 16% of its stitched count with the first-met order and to 5% with the latest-first order.
The census had estimated 22% and 7% on an earlier run. The crossing and macro classes fell as well, by 163 and 41
buffers with the latest-first order. This was not traced to the repair's decisions. The census orders the leaves
by the FF arrival, and there 445 of the 1,036 leaf changes of the latest-first chains go to a later leaf. Those
hops hold 68 of the 86 scan buffers.

Choice
------

``SCAN_REORDER=1`` selects the latest-first order. It leaves the fewest hold buffers after global route (1,840,
against 2,109 for the first-met order and 3,815 as stitched), although the global route repair adds 54 more
than the first-met order does. Its cost is wire. The chains are 2.5 times as long from centre to centre, and
global route needs 16.5 mm (4.9%) more wire than with the stitched chains, against 7.2 mm for the first-met order.
No run has overflow. Setup slack at the end of the tree step stays above 5 ps, and the worst setup slack after
global route improves from -1.54 ps to -0.30 ps. The flow sets ``SCAN_REORDER`` to ``latest``.

Chain checks
------------

``scripts/write_scan_chains.py`` traced the eight chains in ``4_cts.odb`` and ``5_1_grt.odb`` of every variant
and found them equal to that variant's chain file. ``tests/scan/run.sh`` on ``5_1_grt.odb`` of both re-ordered
variants, with their chain files, gave 53 passed and 0 failed, including the shift simulation of every chain. In
both re-ordered runs, each of the five lockup latches is on the leaf net of the flop before it. In the stitched
run the tree builder had put ``scan_lockup_3_0`` on another leaf than its launching flop, 21.6 um away. The hold
census read the rewritten chain files with its own line check.

Whole flow
----------

A fresh clone of commit 8bf0ed6 (the re-order with ``SCAN_REORDER`` set to ``latest``) ran ``make signoff`` on 8
threads with an empty ``build``, from 05:42 to 08:37 UTC on 2026-12-23 without a stop, beside the uninterrupted run
of 5effdb0 until 06:30.
Its stages up to global route gave the same figures as the scratch run above, and the macro leads and the
``reg_clk`` balance at the tree step equal the clean run's.

.. list-table:: Whole flow, chains as stitched (uninterrupted run, 5effdb0) and re-ordered (8bf0ed6)
   :header-rows: 1

   * - Figure
     - As stitched
     - Re-ordered
   * - hold buffers at the tree step, global route and ECO
     - 3,514, 301, 110 (3,925)
     - 1,625, 215, 71 (1,911); counted again in release 1.2, 145 (1,985)
   * - setup WNS at global route, estimates
     - -1.5 ps
     - -0.3 ps
   * - detailed route, violations after the first iteration
     - 11,966, 0 after the seventh
     - 13,096, 0 after the eighth (60 min, another flow beside it)
   * - ECO, before repair (both corners, extracted)
     - setup +6.4 ps, hold -27.2 ps
     - setup +9.6 ps, hold -24.0 ps
   * - ECO route, violations after the first iteration
     - 12,077, 0 after the sixth
     - 12,855, 0 after the seventh
   * - placed standard cells, signed database
     - 49,538
     - 47,624
   * - standard cell area
     - 7,159.7 um2
     - 7,021.6 um2
   * - routed wire
     - 258,888 um
     - 276,645 um (+6.9%)
   * - setup WNS, SS, TT, FF
     - +7.2, +191.6, +265.9 ps
     - +4.2, +185.8, +263.2 ps
   * - hold WNS, SS, TT, FF (both modes)
     - +16.1, +8.7, +3.8 ps
     - +6.9, +9.5, +2.9 ps
   * - clock pin slew at TT
     - 45.2 ps
     - 47.6 ps
   * - port register skew
     - 22.8 ps
     - 25.5 ps
   * - power, workload at TT
     - 46.2 mW
     - 46.2 mW
   * - worst drop, VSS
     - 2.90%
     - 2.90%

The hold buffers of the signed database fell from 3,925 to 1,911 and the placed standard cells by 1,914, for
6.9% more routed wire. Power did not move (46.17 against 46.18 mW). The macro leads came out longer once
extracted (81 to 163 ps at SS, 47 to 81 ps at FF, against 69 to 152 and 26 to 75 ps). At SS the access registers
arrive 5 to 7 ps later than in the uninterrupted run, while the clock pins of banks 5 and 7 arrive 17 and 22 ps
earlier, which was not traced further. The SS hold of the read-capture registers still passes with them.

Every slack still passes, with less margin: SS setup +4.2 ps and FF hold +2.9 ps. Whole sign-off as run ended
SIGNOFF FAIL on two checks only, both of which compare with files committed from the run before it. ``rebuilt``
found 7 of the 8 views changed, which the re-order must do (the chain definitions, and the Liberty and SDC
figures that follow the mean clock arrival), and ``record`` found the routed wire 6.9% over the recorded figure,
with 2% allowed, so ``make`` exited with 1. Every other check passed, mutants 29 of 30 and 19 of 20 among them, as
did every own check of ``make signoff`` (scan shift 53 of 53, views 22 of 22 and their negative cases, SLVT share
5.4%, outline and floorplan). The views were then committed from this run (5298981) and the record written with
``--record``, which gave SIGNOFF PASS with 29 checks passed (rebuilt 8 of 8).

Release
-------

The record's commit (383f74b) was tagged ``v1.1``. ``signoff run signoff/malchin_kct.toml --release`` at ``v1.1`` on
the re-order run's database gave::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 310 s
    PASS  ir           2 of 2 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 627 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: frozen, antenna, levels, faults

Rebuild at the final commit
---------------------------

Commit d473245 moved the chain file writer of the stitch and the re-order into one procedure
(``flow/scan_chains_json.tcl``); its output was byte-equal on the re-order run's three chain files. A fresh clone
of d473245 then ran ``make signoff`` on 8 threads with an empty ``build``, from 11:31 to 13:56 UTC on 2026-12-23
(2 h 24 min) without a stop, with CI (``.ci/run``, 16 of 16 passed in 948 s) beside it for its first 16 minutes.
``make`` exited with 0. Its whole sign-off, against the views and the record committed from the re-order run::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  clocks       16 of 16 items passed, 330 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 637 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS malchin_kct: 30 passed; not applicable: frozen, antenna, levels, faults

The eight views equal the committed ones (the Liberty files with 0 entries that differ), and every figure of the
record is the re-order run's: setup +4.2, +185.8 and +263.2 ps and hold +6.9, +9.5 and +2.9 ps at SS, TT and FF,
clock pin slew 47.6 ps, port register skew 25.5 ps, drop 1.64% on ``VDD`` and 2.90% on ``VSS``, 46.17 mW,
47,624 placed standard cells, 276,645 um of wire, mutants 29 of 30 and 19 of 20 with the same two survivors. The
stages gave the same counts on the way: 1,625 hold buffers at the tree step, 353,707 um and 215 hold buffers at
global route, 13,096 violations to 0 in eight iterations in the detailed route (33 minutes), 71 hold buffers in
the ECO, whose route went from 12,855 violations to 0 in seven iterations. Every own check of ``make signoff``
passed: elaboration at the legal ``TAPS``, the 28-tap workload, the four-state check, scan shift 53 of 53, the
views' negative cases 7 of 7, SLVT share 5.4% on the signed database, the outline and the floorplan.

The hold margin of the rebuild's signed database was then counted with ``scripts/hold_margin.tcl`` (OpenROAD, 4
threads, one corner a session, ``6_final.spef``, the functional mode with ``scan_en`` at 0). It gives a worst hold
slack of +2.91 ps at FF, as sign-off does, and the five worst endpoints of each clock in sign-off's FF report come
out with the same slacks. 136 endpoints lie under 6 ps at FF (8 under 4 ps, 128 from 4 to 6 ps), 90 of them in
``u_cfg_active``, 9 on ``u_obs_in`` input registers; none lies under 6 ps at SS or TT. A first reading without
``::clock_tree_built`` kept the clocks ideal and showed 21 macro write data pins under zero, which sign-off does not;
the script sets it. Given a SPEF path that does not exist, it stops with its own message and exit status 1.

Not run
-------

The census reads the fast corner only. The scan wire was measured from cell centres and net HPWL and not from the
routed guides of the scan nets. The re-order itself was not timed within the tree step, and it took 13 s on the
placed database in a test session. The placement and the stitch were not run again in the comparison of the two
orders, because neither was changed. ``SCAN_REORDER`` is not tracked by the stock make rules, so a change of value
needs ``do-cts`` or a clean tree step. The rebuild at d473245 compared views and recorded figures; its GDS was not
compared byte for byte with the re-order run's, whose build was not kept.
