Malchin-KCT integration notes
=============================

``malchin_kct`` is delivered as one flat ASAP7 hard macro with its GDS, LEF abstract, Liberty timing views at SS and
FF, the scan-inserted netlist with its chain definitions, and SPEF and SDC of the final layout. The block's own
behaviour at its ports is given in the interface manual. This note gives what the chip must provide around it.

Outline and pins
----------------

The die is 168.666 x 135.733 um with the core inset by about 2 um on each side. Signal pins are on M4 and M6 on the
west and east edges and on M5 and M7 on the south edge, in interface order, as the interface manual's port table
gives them. The north edge has no pins, because the macro row stands there. Signals use M1 to M7, so the chip may
route over the block on M8 and M9 only where its own grid leaves room.

Clocks and resets
-----------------

``reg_clk`` must be an edge-aligned divide-by-two of ``clk``, generated in the chip's clock network, because the
block times the two clocks as one synchronous family and has no synchronizer between them. Both resets are
synchronous to their own clocks and are timed as inputs (``rst_n`` with 510 ps of the ``clk`` period taken
outside, ``reg_rst_n`` with 1.0 ns of the ``reg_clk`` period). A reset source that is asynchronous must be
synchronized in the chip before it reaches these pins. ``rst_n`` should be held low for at least two ``clk`` cycles,
so that the register port sees it.

Port timing
-----------

The Liberty views carry the block's arcs from the final layout. The budgets that the block was closed to are those
of the Malchin-KCT block implementation specification, counted from the mean clock arrival at the block's port
registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Load
   * - observations
     - 410 ps
     - 410 ps
     - 5 fF
   * - strobes, ``rst_n``
     - 510 ps
     -
     -
   * - estimates
     - 460 ps
     - 460 ps
     - 5 fF
   * - link reports
     -
     - 560 ps
     - 20 fF
   * - register port, ``reg_rst_n``
     - 1.0 ns
     - 1.0 ns
     - 10 fF
   * - scan, in the functional mode
     - 510 ps
     - 510 ps
     - 10 fF

Power
-----

The supply pins are the M9 straps of the block's grid, 1.6 um wide on a 40 um pitch, with ``VSS`` at x = 8.05,
48.05, 88.05 and 128.05 um and ``VDD`` at x = 28.05, 68.05, 108.05 and 148.05 um, each running the height of the
core. The chip's bumps stand over these straps on a 40 um pitch for each rail, with the ``VDD`` rows (y = 40, 80 and
120 um) offset 20 um from the ``VSS`` rows (y = 20, 60 and 100 um). Each bump pad is 16 um square and lands on the
strap over its middle 12 um, so the block's static drop is analysed with three feed points a bump on the strap
beneath it.

The block's static IR drop, 3% of the supply on each rail, is counted from the bumps down to the cells. The drop of
the chip's package and bump network above them is the chip's share and is not included. Each SRAM is taken at its
sustained average of 1.475 mW (two accesses in eight cycles at 5 mW, idle otherwise at 0.3 mW), which is an estimate
from the abstract SRAM model.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` in the shift mode (``scan_en`` high, both clocks in phase at
100 MHz). ``scan_out`` is low whenever ``scan_en`` is low. The chains are built from ``SDFH`` flops, whose only output
is inverted, so a bit is inverted once for each flop it passes. The chain definitions give each chain's order, the
inversion parity of each element and the lockup latches where a chain passes between the ``clk`` and ``reg_clk``
trees.
