Whole sign-off runs
===================

The design was taken from RTL to GDS twice in this round, both times with ``make place cts grt route final`` on
8 threads with the slow and fast corners loaded, and ``signoff run signoff/malchin_kct.toml`` was run whole on
the result. An ECO on extracted parasitics (``make eco``) was run beside the second pass on the first pass's
routed database.

First pass
----------

The flow of commit 9cc99ce. The clock tree hook set the ``reg_clk`` crossing registers 25 ps ahead of the ``clk``
mean on placement estimates, and once extracted the two met within 1.1 ps at SS (307.1 against 308.2 ps), where
the run before had left ``reg_clk`` 27 ps late. A hold margin of 12 ps was tried first and gave 7,095 hold
buffers after the tree, half of them on scan inputs, so the run was stopped and redone at 5 ps (4,407 buffers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - 0 overflow, 341,021 um, setup WNS +3.5 ps on estimates
   * - detailed route
     - 12,463 violations after the first iteration, 0 after the seventh, 65 minutes
   * - clock report, SS, extracted
     - ``clk`` 180 to 339 ps (the macros first), ``reg_clk`` 261 to 325 ps, macro leads 47 to 93 ps
   * - clock report, FF, extracted
     - ``clk`` 119 to 207 ps, ``reg_clk`` 153 to 191 ps, crossing difference +5.8 ps
   * - whole sign-off
     - 24 checks passed, 5 failed (below), 46.7 mW

The failed checks were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ir
     - 7.08% on VDD, 7.88% on VSS
     - The M8 straps lay 12 um off the bump rows, so each rail's current ran 20 um along a 1.6 um M9 strap
       (6.4 mA through 5 ohm) before it reached M8. Every cell dropped at least 34.6 mV.
   * - slack
     - setup -4.8 ps (1 endpoint, SS), hold -19.2 ps SS, -7.8 ps TT, -7.3 ps FF
     - Hold on ``scan_in`` to the ``SI`` pins of ``reg_clk`` registers, which the flow repaired on estimates
       with ``reg_clk`` set 25 ps early.
   * - clocks
     - clock pin slew 72.2 ps at TT (at most 60), 4 pins
     - A leaf of the bank 3 access clock reached from (45.7, 89.1) to (2.7, 126.6).
   * - electrical
     - one pin 335.9 ps against a 320 ps slew limit at SS, 10 scan ports without a buffer
     - The flow buffered the ports before the scan chains were stitched.
   * - record
     - no row yet
     - ``runs/signoff.csv`` is written with ``--record`` on the run that is kept.

DRC passed on 48 of the die's 238 windows, LVS traced the GDS's metal to the cells' pins (ASAP7 has no device
LVS deck), and ``gatesim``, ``equiv``, ``rtl``, ``crossings`` and ``structure`` passed on the final netlist.

The first ECO on this database stopped in detailed routing with ``DRT-1231`` (the ``SI`` pins of
``u_reg_axi.axi_rdata[9]`` and ``u_est_fifo.gen_entry[2].value[46]`` had no access point left between the kept
wires). The ECO now also takes up the wires of every small net on the cells of changed nets and on their
neighbours within 1 um.

Second pass
-----------

The flow of commit 77ea94b: M8 straps moved under the bump rows (VSS at y = 20, 60 and 100 um, VDD at 40, 80 and
120 um), buffers on the scan ports in the stitching hook, clock leaves of at most 30 um and a 10% slew margin
in repair. It placed at 56.67% (56.45% at the floorplan), took 4,922 hold buffers after the tree and 270 at
global route, and routed with 0 overflow and 0 violations in about 50 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - ir, VDD
     - 7.08%
     - passed
   * - ir, VSS
     - 7.88%
     - 3.50% (24.5 mV at bank 7, north-east corner)
   * - setup, SS
     - -4.8 ps, 1 endpoint
     - -16.7 ps, 6 endpoints (``class_step`` to ``select_mag``)
   * - hold, worst corner
     - -19.2 ps (SS)
     - -11.2 ps (FF, ``rst_n`` to ``core_reset``)
   * - clock pin slew, TT
     - 72.2 ps, 4 pins
     - 144.9 ps, 3 pins
   * - electrical
     - 1 slew, 10 scan ports
     - passed
   * - power
     - 46.7 mW
     - 46.2 mW

``scripts/clock_report.tcl`` on the routed and extracted database, one corner a session, gave these figures (ps).

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - ``clk`` insertion, least to most (the macros first)
     - 181 to 350
     - 121 to 233
   * - ``clk`` skew, rise
     - 168
     - 113
   * - ``reg_clk`` insertion
     - 261 to 326
     - 153 to 191
   * - crossing registers, ``clk`` mean minus ``reg_clk`` mean
     - +3.5
     - +8.2
   * - macro lead over its access registers
     - 47 to 94
     - 13 to 47

The clock slew miss got worse. Three ``wd`` registers of bank 4 (bits 56 to 58) were placed at the east edge of
the core at (164, 127), 90 um from the other seven sinks of their access-clock leaf at (77, 89), and the tree
gives a gated leaf of eight sinks one buffer whatever the cluster diameter. The registers sit beside the north
macro row, whose channels have no rows. The leftover drop on VSS is at the north-east macro, above the last VSS
bump row at y = 100 um.

ECO on the second pass
----------------------

``make eco`` read the second pass's routed database with its parasitics extracted in a session of their own. On
them the ``reg_clk`` crossing registers were 3.5 ps ahead of ``clk`` (309.6 against 313.1 ps at SS), so no delay
stage was taken off. Sizing took setup from -16.7 to +10.5 ps, and 78 hold buffers took hold from -13.8 to
+5.0 ps, both on the extracted parasitics of the unchanged nets. 753 nets changed, and with their neighbours'
nets 23,847 were to be routed again. The detailed route stopped in its first iteration with ``DRT-1231`` on the
``SE`` pin of ``u_est_fifo.gen_entry[19].value[45]``, a pin of the ``scan_en`` net, which is left out of the
neighbour rule as a large net. No ECO result was signed, and the signed files are those of the second pass.

Record
------

``signoff run signoff/malchin_kct.toml --record`` on the second pass wrote ``runs/signoff.csv``. A whole run
after it, with ``signoff/pending`` in place, ended SIGNOFF OPEN with 26 checks passed and ir, slack and clocks
open. Its mutant survivors were 15, 23 and 102, which ``runs/function.rst`` argues are equivalent. The first
pass's run drew 30 (``class_step[0]`` stuck at 1 in ``class_step == 2'd3``) and 31 (bit 2 of ``quiet`` after reset
inverted) as survivors, and these two have not been analysed or given a test yet. The hand-off
views were written by ``make views`` from the same database. The ECO stage, a fix for the clock leaf of bank 4
and the last VSS drop are open.
