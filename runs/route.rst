Clock tree and routing
======================

The placed database was rebuilt from global placement with the scan stitching hook (``FLW-0935``, 7,150 flops in
eight chains), then taken through the clock tree, global and detailed routing, fill and the GDS with
``make cts`` and ``make grt route final``, on 8 threads with the slow and fast corners loaded.

Clock trees
-----------

The tree was built from ``BUFx12_ASAP7_75t_L`` with the clock wire model on M5. The macro clock pins were taken
off before the tree and hung on it afterwards, each through a buffer of its own on the ungated net above the
access clock gate. The ``reg_clk`` tree was delayed by five buffers behind its port to the mean ``clk`` latency of
the 909 ``clk`` and 845 ``reg_clk`` registers on paths between the two clocks. The figures below are those of
``scripts/clock_report.tcl`` with one corner loaded (ps).

.. list-table::
   :header-rows: 1

   * - Item
     - SS after the tree
     - FF after the tree
     - SS routed
     - FF routed
   * - ``clk`` insertion, least to most
     - 229 to 390
     - 156 to 244
     - 172 to 348
     - 111 to 224
   * - ``reg_clk`` insertion
     - 302 to 365
     - 175 to 211
     - 286 to 346
     - 168 to 202
   * - ``clk`` setup skew
     - 229
     - 146
     - 221
     - 142
   * - crossing registers, ``clk`` mean minus ``reg_clk`` mean
     - -4.2
     - +5.1
     - -27.2
     - -8.4
   * - macro lead over its access registers
     - 25 to 76
     - -10 to 30
     - 45 to 101
     - 11 to 55

``reg_clk`` had 224 ps of insertion at the crossing registers before the delay stages, against 348 ps for
``clk``. The macro leads fall short of 80 ps at SS on four banks, because the branch from the ungated net is either
too early or too late by a tree level, and the hook allows one step up the tree before it adds delay stages.

Run notes
---------

With the chains stitched, the placed database showed ``-487.2`` ps on ``scan_en`` to ``scan_out[*]``. The
``scan_out`` gate is an AND with ``scan_en``, so this port-to-port path carries 510 ps of input and 510 ps of output
delay in a 1,017 ps period. It is constant in the functional mode and timed in the shift mode, so the tree hook
sets a false path on it after sourcing the functional SDC.

The first tree hook connected the macro pins straight onto leaf nets, which loaded those leaves with 25 fF each,
and a later version that walked to the port net loaded the whole tree with the branch wires (access registers
from 327 to 422 ps). Branches now start below the port net and are buffered.

The first global route stopped in its own repair with ``DPL-0036`` on six ``wire*`` buffers. They were placed on
the macro pin nets in the channels, where no row lies within the legalizer's default reach of 100 rows. The stage
now legalizes with the reach of the placement stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - after the tree and repair, SS and FF in one session
     - +0.06
     - +2.09
     - 3,486 hold buffers
   * - global route
     - -2.53
     - met
     - 0 overflow, 340,705 um, 475 more hold buffers
   * - detailed route
     -
     -
     - 0 violations, 2 h 10 min
   * - routed and extracted, SS alone
     - -29.9 (TNS -623.9)
     - -34.4
     -
   * - routed and extracted, FF alone
     - +90.4
     - -15.3
     -

The worst SS hold path runs from ``scan_in[0]`` through a chain into a ``reg_clk`` register of the register port.
Once extracted, the ``clk`` tree came out faster than estimated while the ``reg_clk`` delay stages did not, so
``reg_clk`` ends 27 ps after ``clk`` at SS. The worst setup path runs from ``scan_en`` to the ``SE`` pin of a bank
access clock gate. The worst FF hold path runs from ``rst_n`` to ``core_reset``. The static drop of the final
report is 83 mV on VDD and 93 mV on VSS with the stock feed.

Unchecked
---------

The views and ``make signoff`` were not run. No sign-off run has been made on the routed database, and the routed
picture was not saved.
