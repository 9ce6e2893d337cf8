ECO stage
=========

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs on extracted parasitics what the flow repaired on
estimates. It runs on a copy of the routed database in the flow variant ``eco``. The parasitics are extracted in
a session of their own (``flow/extract.tcl``), because the extractor leaves the database unfit for the router.
The ECO reads the SPEF for both corners, then the functional SDC, so that the port budgets count from the
register nearest the mean arrival on the extraction, as sign-off takes them. It takes ``reg_clk`` delay stages
off where ``reg_clk`` ends up late, repairs setup by sizing (rebuffering fails on a loaded routed database with
RSZ-0074) and hold with buffers, each to a margin of its own (``ECO_SETUP_SLACK_MARGIN``,
``ECO_HOLD_SLACK_MARGIN``). Since release 1.3 each round of setup sizing is judged on the extraction in a session
of its own (below), and pin swaps are left out. New and resized cells are legalized with
every other cell locked and a site of padding. Incremental global routing gives the changed nets new guides, and
every other net keeps its own. The stock fill and final steps then run in the same variant, and its final
database is the one that is signed.

Incremental route and DRT-1231
------------------------------

The detailed router reads the routed database again and keeps the wires of the nets that did not change. It
computes no access points for the pins of those nets. When it rips such a net up next to one of its pins, while
it mends the violations around a new cell, it stops with DRT-1231 ("pin does not have access point"). The nets
that it names had not been touched by the ECO.

.. list-table:: Attempts of an incremental route, by run and by the ECO script's commit
   :header-rows: 1

   * - Attempt
     - Rule for the nets routed again
     - Result
   * - second pass (routed by the flow of commit 77ea94b), ECO of commit 11f2e0d, first route
     - changed nets, plus every net of at most 50 pins on the cells of changed nets and their neighbours within
       1 um, after a legalization that moved any cell
     - stopped with DRT-1231 on the ``SI`` pins of two registers
   * - second pass, ECO of commit 11f2e0d, second route
     - as above, 23,847 nets for 753 changed ones
     - stopped with DRT-1231 on the ``SE`` pin of ``u_est_fifo.gen_entry[19].value[45]``, on a ``scan_en``
       branch of over 50 pins
   * - second pass, ECO of commit ff65fe2
     - changed nets only, every unchanged cell locked during legalization (226 new and 18 resized cells, 277
       changed nets), and a restart after each DRT-1231 with the named nets' wires taken up
     - the first route stopped on the same ``SE`` pin in its first iteration. The restart ran two iterations
       (2,023 and 1,601 violations) and stopped on the ``SI`` pins of ``u_tap_store.gen_bank[2].wd[16]`` and
       ``u_est_fifo.gen_entry[15].value[24]``. The third route was stopped by hand, 75 minutes after the stage began.
   * - third pass, ECO of commit 19658d0
     - every signal net, whatever its size, with a pin on a cell within 1 um of a new or resized cell (3,804
       cells, 4,979 nets for 195 changed ones), new cells a site away from their neighbours, and a restart after a
       DRT-1231
     - third pass: 8,287 violations after the first iteration and 1,456 after the second, then DRT-1231 in the
       third on the ``SE`` pin of ``u_kf_gain.reciprocal_pn[15]``, whose ``scan_en`` branch had not been touched.
       The restart was stopped by hand.

Each rule stopped on pins of nets that it had left alone, and each restart cost a whole pass of the router over
the design (15 to 30 minutes), so a rule that takes up more nets only moves the stop. The stage now takes up the
wires of every net and routes them again, each within the guides that it kept, while only the changed nets get
new guides from the incremental global route. This is a full detailed route, not an incremental one. It keeps the
placement, the tree and the topology of every unchanged net, and it has not stopped on DRT-1231, which the flow's
own detailed route has never met either.

The repair of the first attempt (second pass, ECO of commit 11f2e0d), before its route stopped:

.. list-table::
   :header-rows: 1

   * - Check, both corners loaded
     - Before
     - After repair, changed nets on estimates
   * - setup, worst
     - -16.71 ps (11 endpoints)
     - +10.48 ps, 19 cells resized (4 up, 2 down, 13 to another Vt) and one pin swap
   * - hold, worst
     - -13.78 ps (229 endpoints)
     - +5.01 ps, 78 hold buffers and one resized cell
   * - ``reg_clk`` against ``clk`` at the crossing registers, SS
     - 3.5 ps early
     - no stage removed

Sizes judged on the extraction
------------------------------

The resizer times each move with placement estimates of the nets that the move touches. The second ECO of the
release 1.3 candidate (``ECO_SETUP_SLACK_MARGIN`` 15 ps, commit f450f4f) reached +16.6 ps of setup on those
parasitics, and ``signoff run --record`` on its database read::

    fail setup/func/SS: -0.016092 ns (at least 0), u_kf_gain.sum_index[2]$_SDFF_PP0_/QN to u_kf_gain.seed_t[6]$_DFF_P_/D; 7 of 15101 endpoints miss, by 0.064071 ns in all

On that path the ECO had made ``_47007_`` an ``AND3x4`` (from ``AND3x1``) and swapped its inputs, so that the
launch register's buffered net (``net6784``, 84 loads, driven by ``place6785``) reached pin C. Once extracted, that
net brings a 256 ps slew and 85 ps of wire delay to the pin, and the cell took 82 ps against 46 ps before. In a
session of its own (OpenROAD, the slow libraries, the routed database before the ECO, its SPEF and the functional
SDC), the size alone took the path from +11.38 to -15.65 ps.

A resized cell keeps its wires, so the extraction can time it. The ECO now writes its database after each round of
sizing, and ``flow/eco_judge.tcl`` reads it with the SPEF and the SDC in a session of its own, as sign-off does:
each resized cell is timed with its old master and its new one, by the worst slack through the cell and through
the drivers of its inputs, and keeps the better (the old one on a tie). Cells that lose get their old master back
and are kept from later rounds (``ECO_SETUP_ROUNDS``, 3), and the rounds end once the extraction meets the margin.
The judgement runs outside the ECO session so that it reads the database as sign-off does, with one corner and
no estimator. A trial of it inside the session gave the same figures for the six cells below, but a repair after
``replace_cell`` there stopped with EST-0104 (inconsistent parasitics state) until the estimates and the SPEF were
read again. ``report_worst_slack`` in the judging session read -880 ps after ``replace_cell``
where no path end had less than +16.6 ps, so the judged slack is taken from the path ends.

On the same routed database the first round resized 38 cells, and the judgement took six back: ``_40857_``
(``OR2x2`` in SLVT, 47.0 ps through it against 35.2 ps in LVT), ``_47007_`` (23.2 ps as ``AND3x1`` against 22.6 ps
as ``AND3x4``), ``_47620_``, ``_47627_``, ``_49225_`` and ``place5583``. The extraction then read +16.60 ps at the
bank 5 access clock gate, and the same after hold repair (467 buffers), before the route.
