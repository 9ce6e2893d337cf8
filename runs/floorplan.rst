Floorplan
=========

The floorplan is built by ``make floorplan`` from the synthesized netlist. The hooks were first run on a stand-in
top with the real port list and eight macros, then on the RTL.

Outline
-------

The scan flops are swapped in before the core is sized, so the utilization of 56% counts their area. The flow sizes
the core from 12,147.617 um2 of instances (``IFP-0103``) at an aspect ratio (height over width) of 0.8, and snaps
it to the site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 164.592 x 131.490 um, 21,642.2 um2, from (2.052, 2.160)
   * - die
     - 168.666 x 135.733 um, 2 um margin before snapping
   * - width over height
     - 1.25
   * - utilization after taps
     - 56.4% (12,216 um2)
   * - taps and endcaps
     - 975 and 1,302, ``TAPCELL_ASAP7_75t_L`` every 25 um

The plan's estimate was 168.5 x 134 um. The synthesized area is 7% below its estimate, so the core is 2% narrower.

Macro row
---------

Widths are counted in whole sites of 0.054 um, so every macro edge that faces a row lies on the site grid. A macro
(16.72 um) takes 310 sites (16.74 um) and the channel 93 sites (5.022 um), so a pair is 38.502 um wide. The core
holds (164.592 - 2 x 2.0) / 38.502 = 4.17 pairs, so all four pairs stand in the north row and none on the south
edge. The row is 154.008 um wide and starts 5.292 um from the west core edge, which leaves 3.29 um of rows beside
it on each side, outside the 2 um halo.

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - Orientation
   * - 0
     - 7.344
     - MY
   * - 1
     - 29.126
     - R0
   * - 2
     - 45.846
     - MY
   * - 3
     - 67.628
     - R0
   * - 4
     - 84.348
     - MY
   * - 5
     - 106.130
     - R0
   * - 6
     - 122.850
     - MY
   * - 7
     - 144.632
     - R0

The pin edges of a pair stand 5.062 um apart, and the pairs abut back to back. Every macro stands at y = 91.632 um.
Flush with the core edge at 133.650 um, the first pin would lie at 91.710 um, between two M4 tracks (12 nm + n x 48
nm), so the row is lowered by 18 nm until its pins lie on the tracks. No row fits in the 18 nm above the macros.

Hard placement blockages cover each channel down to the bottom of the halo, and each macro with its 2 um halo.
Rows are cut at the halo, and any row piece left under a blockage is removed before the taps go in.

Pins
----

Pins are spread evenly along each edge in interface order. The west and east edges hold them between the core
bottom and the halo under the macro row (2.16 to 89.63 um), alternating M4 and M6. The south edge holds them across
the core width, alternating M5 and M7. Every pin is snapped to a track of its own layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Spacing (um)
   * - west
     - 52
     - 1.68
   * - east
     - 141
     - 0.62
   * - south
     - 127
     - 1.30

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 5.4
     - straps, and the macro grid over each macro
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8
     - 1.6
     - 40
     - straps, VDD and VSS 20 um apart
   * - M9
     - 1.6
     - 40
     - straps and the block's supply pins

The macro grid joins the M4 rails of each macro to M5, and M5 to the M6 straps of the core grid. V6 cuts are placed
at a pitch of 0.078 um and V8 cuts at 0.114 um. The database has V6 arrays of 4 x 7 cuts with 46 nm spacing and V8
arrays of 14 x 14 cuts with 74 nm spacing.

Run notes
---------

``place_macro`` without ``-exact`` snapped the row 6 nm above the core edge (``MPL-0035`` bounding box up to
126.096 um against a core edge at 126.090 um on the stand-in). The script now snaps the row down to the M4 tracks
itself and places with ``-exact``.

On the stand-in, detailed placement stopped with ``DPL-0004 Placed in rows check failed (1248)``. The halos left a
row piece 1.06 um wide in the middle of each channel, and the endcaps put there lay under the channel blockage. Row
pieces under a blockage are now removed. The first layout of the RTL still showed short rows at each channel mouth,
2 um high, between the two macro halos. The channel blockage now reaches down to the bottom of the halo, which
removes them.

``swapMaster`` refuses the scan twin (``ODB-0045 Failed(termSize) to swap``), because ``SDFH`` has two more pins.
Each flop is rebuilt under its own name with ``CLK``, ``D`` and ``QN`` on their old nets, ``SE`` on ``scan_en`` and
``SI`` on its own ``QN``. 7,150 flops were swapped (``FLW-0922``).

.. list-table::
   :header-rows: 1

   * - Stand-in run
     - Before
     - After
   * - macro top against the core edge
     - 6 nm above
     - 42 nm below
   * - detailed placement
     - 55 cells not placed (``DPL-0034``), then 1,248 endcaps outside rows
     - legal

Unchecked
---------

The grid has not been through the drop analysis or the rule deck. The cut pitches are taken from earlier runs on
this kit, not checked here. The south row for 36 and 40 taps was exercised only on the stand-in, where a narrower
core put six macros north and two south.
