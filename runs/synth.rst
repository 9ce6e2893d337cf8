First synthesis
===============

The RTL in the work tree, complete for the first time, was synthesized flat by ``make synth`` at the
slow corner (``CORNER = WC``). Vt flavours were LVT, SLVT and RVT, with LVT first, so flops, clock gates and ties are
LVT. The adder map was left empty, ``synth`` ran with ``-noabc`` and the technology mapping used the flow's delay
script (``ABC_AREA = 0``). ``DFFHQx4`` was added to the cells that are not used, on make's command line.

Every ``clock_gate`` instance was mapped to ``ICGx1_ASAP7_75t_L`` before flattening, with ``scan_en`` on ``SE``.
The check that no ``clock_gate`` cell is left passed, and the netlist has no latch.

Results
-------

The figures are those of ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - cells
     - 43,913
     - 11,512
   * - fakeram_256x64
     - 8
     - 5,504
   * - standard cells
     - 43,905
     - 6,008
   * - DFFHQNx1_ASAP7_75t_L
     - 7,150
     - 2,085
   * - ICGx1_ASAP7_75t_L
     - 166
     - 44
   * - buffers
     - 2,475
     - 181
   * - inverters
     - 4,443
     - 194
   * - LVT cells
     - 7,723
     - 2,168
   * - SLVT cells
     - 4,161
     - 417
   * - RVT cells
     - 32,021
     - 3,424

The run took 7 min 34 s, of which ABC took 162 s and ``opt_expr`` 153 s.

Against the plan
----------------

The plan estimated about 7,000 um2 of standard cells. Synthesis gave 6,008 um2. The scan flops (``SDFHx1``, 0.3645
um2 against 0.2916 um2 for ``DFFHQNx1``) add 7,150 x 0.0729 = 521 um2. The floorplan counts the macros at their
LEF size (702.24 um2, against 687.971 um2 in Liberty), so it starts from 6,008 + 521 + 5,618 = 12,147 um2, and it
reports 12,147.617 um2 (``IFP-0103``).

At 43,913 cells the design is below the planned 50,000 instances and far below the ceiling of 100,000 in the
locked limits. SLVT is 9.5% of the standard cells (``scripts/check_vt.py``), under the 35% that the check allows.
Two earlier syntheses, of the RTL before its last changes, gave 44,783 cells with 7,166 flops and 44,286
cells with 7,154 flops.

Unchecked
---------

The RTL was still changing while this run was made, and the numbers will move with it. Timing was not judged at
synthesis.
