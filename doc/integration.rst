Malchin-KCT integration notes
=============================

``malchin_kct`` is the tap-wise Kalman channel tracker, delivered as one flat ASAP7 hard macro of 168.666 x
135.733 um. Its core runs on ``clk`` at 983.04 MHz and its AXI4-Lite register port on ``reg_clk`` at half that
rate. Eight ``fakeram_256x64`` SRAMs hold the tap states and stand in one row along the north edge. The ports,
the registers and the behaviour at them are given in the interface manual.

The figures below are those of the release 1.4 run (``runs/release14.rst``), whose database is the signed layout
of release 1.4, and the report that each comes from is named with it.

Views
-----

``make views`` writes the views from the signed database, the final database of the ECO stage, into
``build/views``. Each timed view is written in an openroad session that loads one corner, because with several
corners loaded the fast view gets the slow clock-to-output. The LEF, both Liberty files, the four SDC files,
the chain definitions and the spare list are also committed under ``views/``, and sign-off compares each with the one just built.
``scripts/check_views.sh`` reads every view back with the tool that consumes it (LEF and Liberty into OpenROAD
and OpenSTA around a small top that times the block's ports against the budgets below, the SDC files into
OpenSTA on the netlist with its SPEF, and the netlist into Yosys) and ends with a count of passed and failed
checks.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Content
   * - abstract
     - ``malchin_kct.lef``
     - The outline, 168.666 x 135.733 um, the signal pins on the edges and layers of the pin table below, and
       ``VDD`` and ``VSS`` as pins on their M9 straps. M1 to M7 are obstructed over the whole block, M8 only on its
       supply straps, and M9 is free outside the straps.
   * - timing models
     - ``malchin_kct_ss.lib``, ``malchin_kct_ff.lib``
     - One cell, ``malchin_kct``, with setup and hold at every input, clock to output at every output, and the
       pin capacitances, from ``write_timing_model`` on the extracted layout. SS is 0.63 V and 100 C, FF is
       0.77 V and 0 C. The arcs are nominal, so the chip's own derates must be applied to the block.
   * - constraints
     - ``malchin_kct_func_ss.sdc``, ``malchin_kct_func_ff.sdc``, ``malchin_kct_shift_ss.sdc``,
       ``malchin_kct_shift_ff.sdc``
     - One file for each mode and corner. Each stands alone and sources nothing. An input delay is the budget
       plus the mean clock arrival at the block's registers at that corner, and an output delay is the budget less
       it, both counted from the clock at the block's clock pin. The functional files hold ``scan_en`` at 0, the
       shift files leave it free so that its own paths are timed, and every exception keeps its reason.
   * - netlist
     - ``malchin_kct.v``
     - The scan-inserted Verilog netlist of the signed layout, without physical-only cells.
   * - chain definitions
     - ``malchin_kct.scan``
     - The eight scan chains in shift order (see below).
   * - spare cells
     - ``malchin_kct_spares.csv``
     - Every spare cell of the base layers, with its master, placement and clock (see below).
   * - parasitics and layout
     - ``malchin_kct.spef``, ``malchin_kct.gds``
     - The extraction and the GDS of the signed layout. The eight SRAMs are references to an empty
       ``fakeram_256x64`` cell, because the kit's SRAM has a LEF and a Liberty view but no layout.

The chip must route no signal over the block. Its signals use M2 to M7, and its supply straps take M5 to M9.

``scan_en`` is not held constant in the shift files. OpenSTA passes no clock through a clock gate whose ``SE`` is
held at 1, so a chip must not add such a constant when it times the shift mode, or the registers behind the gates
lose their clock arrival. Every register has a clock arrival in both modes, and the files of both modes count the
mean arrival over all of the block's flops.

Chain definitions
~~~~~~~~~~~~~~~~~

The file is written by tracing the final netlist from each ``scan_in`` and stops on any difference from the chain
list that the stitching step wrote. Lines that start with ``#`` are comments. The header lines are
``design malchin_kct``, ``scan_enable scan_en high`` and ``chains 8``. Each chain opens with a line such as::

    chain 0 scan_in[0] scan_out[0] length 910 lockups 1 scan_out_parity 0 output_gate scan_out_gate_0

and is followed by one line for each element in shift order from ``scan_in``, and by ``end 0``. An element line
reads ``KIND BIT CLOCK PARITY INSTANCE``. ``KIND`` is ``flop`` or ``lockup``, ``BIT`` is the flop's shift position
from 0 (``-`` for a lockup latch), ``CLOCK`` is ``clk`` or ``reg_clk``, ``PARITY`` is 1 where the element holds
``scan_in`` inverted, and ``INSTANCE`` is the netlist name without the Verilog escape. ``SDFH`` flops drive only
``QN``, so the parity changes after every flop, and ``scan_out_parity`` is the chain length modulo 2.
``scan_out`` passes through an AND gate with ``scan_en``, so it reads 0 in the functional mode.

Spare cells
~~~~~~~~~~~

The base layers hold 40 clusters of spare cells over the standard-cell rows, so that a later functional change can
be made in the metal layers alone. The spare list is the input of such a change. It has a comment line and a
header line, then one line for each cell, as in::

    spare_0_0_SDFHx1_0,SDFHx1_ASAP7_75t_L,11.394,10.260,R0,clk

The columns are the instance, the master, the placement origin in um, the orientation, and for a flop the clock port
whose tree clocks it (``clk`` or ``reg_clk``, ``-`` for a gate). A cluster is named ``spare_COLUMN_ROW`` from the
south-west and holds two ``SDFHx1`` flops, two ``INVx2``, an ``INVx4``, a ``BUFx2``, a ``BUFx4``, two ``NAND2x1``,
two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an ``AO22x1`` and the ``TIELOx1`` that holds every
spare input low, all LVT. The gates' outputs are open. A spare flop's ``D`` is tied low, its ``SE`` is on the scan
enable, and it is an element of a scan chain in the chain definitions, so a change that uses it rewires ``D`` and
adds loads to ``QN`` while the chain stays whole. The spare flops of a cluster on one clock share a ``BUFx4``
(``clock_spare_CLUSTER_CLOCK``) that taps the block's tree at the ungated clock pin nearest to the cluster, so a spare
flop that comes into use is clocked without a change to the tree. The spares are FIXED, and the gates and tie cells
are marked dont_touch in the database.

Pins
----

Pins are spread evenly along each edge in the order of the interface manual's port table, bit 0 first, and each
lies on a track of its layer. Consecutive pins alternate between the two layers of their edge. The north edge
has no pins, because the SRAM row stands there, and the west and east pins stop at the halo under that row.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Ports, in order
     - Pins
     - Layers
     - Placement
   * - west
     - ``obs_valid``, ``obs_ready``, ``obs_i``, ``obs_q``, ``obs_link``, ``obs_tap``, ``obs_symbol``,
       ``obs_pilot``, ``strb_symbol``, ``strb_slot``
     - 52
     - M4, M6
     - y from 89.63 down to 2.16 um, 1.68 um apart, first pin at the north end
   * - east
     - ``est_valid``, ``est_ready``, ``est_i``, ``est_q``, ``est_var``, ``est_link``, ``est_tap``,
       ``est_pilot``, ``rpt_valid``, ``rpt_link``, ``rpt_innov``, ``rpt_var``
     - 141
     - M4, M6
     - y from 89.63 down to 2.16 um, 0.62 um apart, first pin at the north end
   * - south
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, the AXI write address, write data, write response, read
       address and read data channels, ``scan_en``, ``scan_in``, ``scan_out``
     - 127
     - M5, M7
     - x from 2.05 to 166.64 um, 1.30 um apart, first pin at the west end

The pin counts and spacings are those of the floorplan run record. The direction of the order was read from the
abstract of the signed layout, where ``clk`` is the westmost south pin (M5, x = 2.700 um) and ``reg_clk`` the
next (M7, x = 3.984 um).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1,017.25 ps (983.04 MHz)
     - 10 ns
   * - ``reg_clk``
     - 2,034.5 ps, an edge-aligned divide-by-two of ``clk``
     - 10 ns, in phase with ``clk``

``reg_clk`` must be generated in the chip's clock network from ``clk``, so that each rising edge of ``reg_clk``
coincides with a rising edge of ``clk`` at the block's pins. The block times the two clocks as one synchronous
family and has no synchronizer between them. Its crossings rely on this phase, because a ``reg_clk`` level is seen
on two ``clk`` edges. Both constraint files place the rising edges of both clocks at time 0 on their pins, so a
skew that the chip leaves between the two pins is covered only by the clock uncertainty (30 ps for setup, 8 ps for
hold). In the shift mode the chip must drive both pins with the same 100 MHz clock.

Inside the block, delay stages behind the ``reg_clk`` pin set the mean ``reg_clk`` insertion of the registers that
cross between the two clocks at or after their mean ``clk`` insertion, at the fast corner. The ``reg_clk`` to ``clk``
crossings, which take the configuration into ``u_cfg_active``, far outnumber the others, so ``reg_clk`` is kept late
rather than early. The macros are clocked ahead of their access registers, which is why the least ``clk``
insertion is that of the macros (the bank 2 SRAM, 122.6 ps at SS). The spare flops are counted with the
registers. At SS both ends of the ``clk`` register range are spare flops, ``spare_2_2_SDFHx1_0`` the earliest and
``spare_1_4_SDFHx1_1`` the latest, and the earliest functional ``clk`` register is ``u_kf_predict.select_mag[2]``
at 284.6 ps.

.. list-table::
   :header-rows: 1

   * - Clock figure (ps)
     - SS
     - FF
     - Source
   * - ``clk`` register insertion, least to most
     - 192.1 to 355.4
     - 116.3 to 216.0
     - clock report on the signed database, extracted (``scripts/clock_report.tcl``)
   * - ``reg_clk`` register insertion
     - 285.3 to 370.4
     - 168.1 to 218.2
     - as above
   * - macro lead over the access registers
     - 77 to 188
     - 38 to 94
     - as above
   * - crossing registers, ``clk`` mean minus ``reg_clk`` mean
     - -30.8
     - -12.6
     - as above
   * - mean ``clk`` arrival at the port registers
     - 284.7
     - 172.2
     - whole sign-off, clocks check
   * - mean ``reg_clk`` arrival at the port registers
     - 314.7
     - 184.2
     - as above

Port timing
-----------

Every output is driven straight from a register. Every input goes straight to a register, except ``est_ready``,
``axi_bready`` and ``axi_rready``, which drive only the enables of their own channel's output registers. The
budgets below are those of the Malchin-KCT block implementation specification. Each is counted from the clock edge
at the block's port registers, which the constraints take at a port register near the mean arrival given above,
and not from the clock pin. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Load
   * - observations (``obs_*``)
     - ``clk``
     - 410 ps
     - 410 ps
     - 5 fF
   * - strobes, ``rst_n``
     - ``clk``
     - 510 ps
     -
     -
   * - estimates (``est_*``)
     - ``clk``
     - 460 ps
     - 460 ps
     - 5 fF
   * - link reports (``rpt_*``)
     - ``clk``
     -
     - 560 ps
     - 20 fF
   * - register port (``axi_*``), ``reg_rst_n``
     - ``reg_clk``
     - 1.0 ns
     - 1.0 ns
     - 10 fF
   * - scan ports, functional mode
     - ``clk``
     - 510 ps
     - 510 ps
     - 10 fF
   * - every port, shift mode
     - ``clk`` or ``reg_clk``
     - 4.0 ns
     - 4.0 ns
     - 10 fF

Inputs are driven by ``BUFx2_ASAP7_75t_L`` and the two clock pins by ``BUFx4_ASAP7_75t_L``. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. Cell and wire delays are derated by 0.95 on early paths and
1.05 on late paths, and the SRAMs by 0.90 and 1.10.

Sign-off holds ``scan_en`` at 0 in the functional mode, where its path to ``scan_out`` through the output gate
would carry 510 ps of input and 510 ps of output delay in one period. In the shift mode ``scan_en`` is left free,
and its paths to the ``SE`` pins of the flops and clock gates and to the ``scan_out`` gates are timed for setup
and hold at the 10 ns shift period with the shift mode's 4.0 ns budgets.

Liberty arcs against the block's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views.sh`` times the signed netlist with its SPEF under the mode's own constraints and compares a
few arcs with the Liberty views. The figures are from its arc check on the signed views
(``build/views/arc_check.txt``), in ps.
"Block" is the netlist without derates, as the model holds it, and "derated" adds the 5% derates.

.. list-table::
   :header-rows: 1

   * - Port and arc
     - SS Liberty
     - SS block
     - SS derated
     - FF Liberty
     - FF block
     - FF derated
   * - ``est_ready``, setup to ``clk``
     - 82.89
     - 82.89
     - 113.97
     - 27.76
     - 27.76
     - 45.71
   * - ``est_ready``, hold to ``clk``
     - 194.16
     - 194.16
     - 213.67
     - 126.12
     - 126.12
     - 137.83
   * - ``obs_i[0]``, setup to ``clk``
     - -114.63
     - -114.63
     - -94.71
     - -91.75
     - -91.75
     - -80.51
   * - ``obs_i[0]``, hold to ``clk``
     - 158.43
     - 158.43
     - 178.18
     - 116.74
     - 116.74
     - 128.42
   * - ``axi_wdata[0]``, setup to ``reg_clk``
     - -166.08
     - -166.08
     - -144.11
     - -114.07
     - -114.07
     - -102.01
   * - ``axi_wdata[0]``, hold to ``reg_clk``
     - 208.88
     - 208.88
     - 230.63
     - 138.08
     - 138.08
     - 150.54
   * - ``scan_in[2]``, setup to ``clk``
     - -107.12
     - -107.12
     - -82.95
     - -85.99
     - -85.98
     - -72.55
   * - ``scan_in[2]``, hold to ``clk``
     - 158.22
     - 158.22
     - 182.32
     - 108.19
     - 108.19
     - 121.80
   * - ``est_valid``, ``clk`` to output, max
     - 501.72
     - 506.12
     - 531.43
     - 287.97
     - 294.43
     - 309.15
   * - ``est_valid``, ``clk`` to output, min
     - 495.15
     - 481.36
     - 457.29
     - 286.43
     - 283.81
     - 269.62
   * - ``rpt_innov[0]``, ``clk`` to output, max
     - 429.02
     - 430.00
     - 451.50
     - 242.46
     - 243.40
     - 255.57
   * - ``rpt_innov[0]``, ``clk`` to output, min
     - 416.99
     - 397.16
     - 377.30
     - 241.22
     - 231.92
     - 220.33
   * - ``axi_rdata[0]``, ``reg_clk`` to output, max
     - 508.95
     - 509.57
     - 535.05
     - 279.06
     - 279.61
     - 293.59
   * - ``axi_rdata[0]``, ``reg_clk`` to output, min
     - 496.86
     - 478.29
     - 454.37
     - 278.73
     - 270.12
     - 256.61

The input arcs equal the block's own timing to 0.01 ps. The model keeps one clock-to-output arc for each edge, from
the longest path, so its minimum clock to output is optimistic by up to 19.8 ps at SS and 9.3 ps at FF
(``rpt_innov[0]``), and a chip that checks hold at these outputs must allow for that. Its maximum clock to output
also lies under the block's by up to 4.4 ps at SS and 6.5 ps at FF (``est_valid``), which a chip that checks setup
at these outputs must allow for in the same way. The model's arcs are nominal, so the chip's own derates must be
applied to the block.

Hold margin and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block every endpoint keeps at least 6 ps of hold slack at SS, TT and FF in both modes, and the ``clk``
to ``reg_clk`` crossings keep at least 47.7 ps (FF). The smallest hold slacks are +11.1 ps at SS, +14.9 ps at TT and
+8.1 ps at FF, equal in both modes, and every one of the 7,286 registers was timed in each mode and corner
(``scripts/hold_margin.tcl`` and the whole sign-off on the release 1.4 database). The margin is there because a chip
that times the block flat reads hold inside it worse than the block alone. The ECO repairs hold to 10 ps and adds
30 ps of hold uncertainty from ``clk`` to ``reg_clk`` in its own session, while the constraint files keep the 8 ps
of the specification. ``scripts/hold_margin.tcl`` prints how many registers it times in each mode and corner, and
fails when any register has no clock arrival.

The block was timed flat in a small top (``scripts/flat_hold.tcl``, ``runs/flat_hold.rst``, with this database's
summaries in ``runs/release14.rst``), in which ``clk`` comes from a root port, ``reg_clk`` from a divide-by-two register
on that root, and a register sits on every port. With the ``clk`` pin delayed so that both pins see one edge, the loss
against the block alone is as follows, on the release 1.4 database.

.. list-table:: Hold slack lost in flat timing with coincident pin edges, by the clocks of the worst path (ps)
   :header-rows: 1

   * - Path class
     - FF
     - TT
     - SS
   * - ``clk`` to ``clk``, ``reg_clk`` to ``reg_clk``
     - 0.0
     - 0.0
     - 0.0
   * - ``reg_clk`` to ``clk``
     - -0.4 to +0.4
     - -1.4 to -0.8
     - -4.4 to -3.6
   * - ``clk`` to ``reg_clk``
     - 11.8
     - 17.7
     - 28.8
   * - input ports
     - a gain of 25 to 49
     - a gain of 35 to 71
     - a gain of 51 to 111

Across the two clocks the only common point is the root, so the 5% derate on the top's clock paths that the two
clocks do not share is lost. The rest comes from the edges at the pins: alone, the constraints drive both pins with
one ``BUFx4_ASAP7_75t_L``, and the ``clk`` pin's heavier net puts its edge about 8 ps later at FF. No endpoint
inside the block falls under 6 ps in that top at any corner (worst +8.1 ps at FF, +14.9 ps at TT, +11.1 ps at SS).

The chip must bring the two pins' edges together. With ``clk`` taken straight from the root and ``reg_clk`` from the
divider's output, the divider's clock to output (39 to 45 ps at FF) is not common to the two clocks, and endpoints
inside the block miss hold by up to 7.1 ps at FF, 7.3 ps at TT and 4.3 ps at SS in that top, the ``clk`` to
``reg_clk`` crossings among them (-4.0 ps at FF). The outputs' hold at the chip's own registers is the chip's to
close, since the constraints give every output a minimum output delay of 0.

Resets
------

Both resets are active low and synchronous to their own clocks, and both are timed as inputs. A reset source that
is asynchronous must be synchronized in the chip before it reaches ``rst_n`` or ``reg_rst_n``. The RTL registers
``rst_n`` into ``core_reset`` and ``reg_rst_n`` into ``reg_in_reset``. The readies and valids at the ports are also
cleared by the pin itself at the first edge at which it is sampled low (``obs_in``, ``est_fifo``, ``link_acc`` and
``reg_axi``). ``core_in_reset``, which the register port samples, stays high for two ``clk`` cycles after
``core_reset`` falls, so that a ``reg_clk`` edge falls within it. A reset acts in full when its pin is low at one edge of
its own clock. The testbench asserts ``rst_n`` for at least four ``clk`` cycles and ``reg_rst_n`` for three
``reg_clk`` cycles. Its ``reset_edge`` case holds ``rst_n`` low at one ``clk`` edge, at which an observation
transfers, and a ``reg_rst_n`` reset of one edge has not been simulated.

Either reset can be asserted alone. The RTL then behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - The pipeline, scheduler, estimate FIFO, link sums and counters (``core_reset`` in ``pass_sched``, the
       ``kf_*`` stages, ``est_fifo`` and ``link_acc``). ``cfg_active`` returns to its defaults and the core
       becomes unconfigured (``cfg_active``, ``pass_sched``). Both ends of each request toggle are cleared, the
       register port's by ``core_in_reset`` and the core's by ``core_reset``, so pending commit, init, clear and
       class requests are cancelled. A busy class access ends with done and error set (``reg_axi``).
     - The shadow configuration, ``CLASS_TAP`` and the AXI channels. The SRAM contents are kept but not used,
       because the core runs no pass until the next commit, which is followed by an init sweep.
   * - ``reg_rst_n`` alone
     - The shadow configuration, whose byte lanes load zeros while ``reg_in_reset`` is high, ``CLASS_TAP``,
       ``CLASS_STATUS`` and both ends of each request toggle (``reg_axi``, and ``pass_sched``, whose
       acknowledges clear on ``reg_in_reset``), so a pending commit and a class access that the core has not
       started are cancelled. No copy, sweep, counter clear or class access starts while ``reg_in_reset`` is
       high.
     - ``cfg_active``, which only ``core_reset`` clears, the SRAM contents, the running pass, the held strobe and
       the core's counters. A class access that the core has already started completes in the tap store, and its
       completion is discarded.

Power
-----

The supply pins are the M9 straps of the block's grid, 1.6 um wide and running the height of the core. The M8
straps, also 1.6 um wide, run across the core under the bump rows. These two layers continue the chip grid's pitch
over the block and are its share of that grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 strap centres, x (um)
     - Bump rows and the M8 straps under them, y (um)
   * - ``VSS``
     - 8.052, 48.052, 88.052, 128.052
     - 20, 60, 100
   * - ``VDD``
     - 28.052, 68.052, 108.052, 148.052
     - 40, 80, 120

The chip's bumps must stand over the crossings of these straps, at the coordinates above counted from the block's
origin. Each bump pad is 16 um square and lands on the M9 strap over its middle 12 um. The drop analysis
therefore feeds each rail at three points a bump, at the bump centre and 6 um to either side along the strap, which
gives 36 feed points a rail (printed by ``scripts/bump_sites.py`` into the ``[power]`` sources of
``signoff/malchin_kct.toml``).

The static drop is counted from these points down to the cells, with the feed points taken as ideal supplies (0.7 V
on ``VDD``, 0 V on ``VSS``). The drop of the package and of the chip's bump network above them is the chip's share
and is not included. The limit is 3% of the supply on each rail. The analysis uses the power of the workload below
with the kit's layer resistances.

The power is that of the testbench test ``workload`` on the final netlist with extracted parasitics, in the
functional mode at TT. This run holds ``est_ready`` high, offers observations without gaps, and runs full-pilot,
mixed and predict-only passes, with ``clk`` at 1.018 ns. Its activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - total power, workload at TT
     - 46.6 mW
     - whole sign-off, power check
   * - of which the eight SRAMs
     - 34.0 mW
     - as above
   * - workload length and energy
     - 30,778.7 ns, 1,433 nJ
     - as above
   * - static drop, ``VDD``
     - 1.64% (11.5 mV at the bank 2 SRAM)
     - whole sign-off, ir check
   * - static drop, ``VSS``
     - 2.90% (20.3 mV at the bank 7 SRAM)
     - as above

The worst ``VSS`` drop is at the north-east SRAM, east of the last ``VSS`` bump column, and lies 0.1 point under
the limit. The block's own grid carries each bump row's current sideways on three M8 straps.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` in the shift mode, with ``scan_en`` high. ``scan_en``
also holds the clock gates open. The chains are stitched by location after global placement and re-ordered by
clock leaf once the clock tree is built, so the netlist before placement has no chains, and the RTL ties
``scan_out`` to 0. The stitching step replaces each tie with an AND of
the chain's last flop and ``scan_en``, followed by a buffer, so ``scan_out`` is low whenever ``scan_en`` is low. It
also places a buffer behind each ``scan_in`` pin.

The chains are built from ``SDFH`` flops, whose only output is inverted, so a bit is inverted once for each flop
it passes and ``scan_out`` carries the chain length modulo 2. A chain takes the flops of one clock first and then
those of the other, so it passes between the ``clk`` and ``reg_clk`` trees at most once. At that point a lockup
latch (``DLLx1_ASAP7_75t_L``) is clocked from the leaf net of the flop before it. Within each clock, a chain visits
each clock leaf once, from the latest leaf to the earliest, so that few shift hops need hold buffers. The order
therefore follows the clock tree and not the placement, and the chain definitions in ``views/`` give it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - ``scan_out`` parity
     - Lockup latches
   * - 0
     - 910
     - 0
     - one
   * - 1 to 4
     - 909 each
     - 1
     - one each
   * - 5 to 7
     - 909 each
     - 1
     - none

These are the chain definitions of the signed database (7,273 flops). In the shift mode sign-off finds a setup
slack of +369.9 ps at SS, on ``scan_en`` to ``scan_out[6]`` through the scan enable's buffer chain, and the same hold
slack as in the functional mode. The shift simulation of ``tests/scan/run.sh`` shifts 64 or 65 bits through every
chain. It passed its 53 checks on the netlist of the release 1.4 run.

Estimates from the SRAM model
-----------------------------

``fakeram_256x64`` has only a typical Liberty view (0.7 V, 25 C), and both the flow and sign-off read it at SS and
at FF with a 10% derate on its delays. Its 218 ps from clock to output is taken as 196 to 240 ps, while its 50 ps of
setup and hold stay as they are. Its power is that of the same typical view at the workload's activity, to which
the specification adds 1.475 mW for each SRAM (two accesses in eight cycles at 5 mW, 0.3 mW otherwise). The
following figures rest on this model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Part that rests on the SRAM model
   * - slack at SS and FF of the paths into and out of the SRAMs, and the macro clock lead
     - the SRAM's clock to output, setup and hold
   * - power, 46.6 mW
     - the 34.0 mW of the eight SRAMs, 4.25 mW each, of which 2.78 mW comes from the typical view and 1.475 mW is
       added
   * - static drop on both rails
     - the current of the SRAMs, which is where the worst drop on each rail lies

No port reaches an SRAM without passing a register, so the arcs of the Liberty views do not rest on this model.
