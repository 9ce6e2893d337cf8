ECO stage
=========

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs on extracted parasitics what the flow repaired on
estimates. It runs on a copy of the routed database in the flow variant ``eco``. The parasitics are extracted in
a session of their own (``flow/extract.tcl``), because the extractor leaves the database unfit for the router.
The ECO reads the SPEF for both corners, then the functional SDC, so that the port budgets count from the
register nearest the mean arrival on the extraction, as sign-off takes them. It takes ``reg_clk`` delay stages
off where ``reg_clk`` ends up late, repairs setup by sizing and pin swaps (rebuffering fails on a loaded routed
database with RSZ-0074) and hold with buffers, with margins of 5 ps. New and resized cells are legalized with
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
