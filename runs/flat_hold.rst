Flat hold timing
================

``malchin_kct`` signs off alone with its own SDC, in which ``clk`` and ``reg_clk`` both rise at time 0 on their
pins. A chip that times the block flat derives ``reg_clk`` from ``clk`` in its own clock network, so the two pins
no longer see the edges that the block's SDC assumes, and the top's clock paths are derated. This record measures
what that costs each endpoint's hold slack, by path class, and why. It was run with ``scripts/flat_hold.tcl`` as
committed with this record, under OpenSTA 3.1.0 (``sta``), on the final database of the baseline run of commit
24b9ba8 (the baseline run of ``runs/hold_margin.rst``, which reproduces release 1.1; the ECO variant's
``6_final.v`` and ``6_final.spef``), at FF, SS and TT. The same scripts were
first run on that run's routed database before the ECO (``5_2_route_drt``), whose figures served only to develop
them and are not given here.

Method
------

Top
~~~

``scripts/flat_top.py`` reads the port list of ``malchin_kct`` from the netlist that is timed and writes
``kct_top``, which has the same ports as the block except ``reg_clk`` and holds the block once as ``u_kct``.

.. list-table::
   :header-rows: 1

   * - Top element
     - Cell
     - Connection
   * - root clock port ``clk``
     - driving cell ``BUFx4_ASAP7_75t_L``, as the block's SDC gives its clock pins
     - straight to the block's ``clk`` pin, the divider and the port tree
   * - ``reg_clk_divider``
     - ``DFFHQNx1_ASAP7_75t_R``, ``QN`` fed back to ``D``
     - ``QN`` straight to the block's ``reg_clk`` pin
   * - ``launch_<port>``, one for each input bit
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``D`` from the top port, ``QN`` to the block's input
   * - ``capture_<port>``, one for each output bit
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``D`` from the block's output, ``QN`` to the top port
   * - ``clk_ports_*``, ``reg_clk_ports_*``
     - ``BUFx4_ASAP7_75t_R``, a root and leaves of at most 16 registers
     - from the root port and from the divider to the port registers
   * - ``scan_en``
     - top port
     - straight to the block, held at 0 by case analysis

``axi_*`` and ``reg_rst_n`` are registered on the divided clock, every other port on ``clk``. The scan ports are
registered on ``clk``, because the functional SDC budgets them there. ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``
have no load inside the block, so their launch registers time nothing.

``scripts/flat_top.sdc`` creates ``clk`` (1,017.25 ps) on the root port and ``reg_clk`` on the divider's ``QN``
with ``create_generated_clock -divide_by 2``, propagates both, and repeats the block's uncertainties (30 ps setup,
8 ps hold) and derates (0.95 and 1.05, the SRAMs 0.90 and 1.10).

The port registers must be clocked where a balanced chip tree would clock them. In each top session the mean
arrival of the block's registers of each clock is measured with the sign-off procedure behind the SDC's budgets
(``::clock_arrival::latencies``, SRAMs left out). Each net from a leaf buffer to a port register is then given
that mean less the arrival at the leaf's output (``set_assigned_delay -net``), so the registers' mean arrival,
midway between early and late, equals the block's. The assigned delays are derated like any net. Every one of the
210 ``clk`` and 107 ``reg_clk`` port registers reached its target to 0.001 ps.

Parasitics of the block's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``read_spef -path u_kct`` stores the block's parasitics on the block's own nets, but OpenSTA looks for a net's
parasitics on its top-level net. Read that way alone, every net that crosses the block's edge lost its wire. In a
trial on the netlist of the tree stage with the two clock nets written by hand, ``report_net clk`` gave a wire
capacitance of 0 and ``report_parasitic_annotation`` listed the clock root and the divider as partially
unannotated drivers. The ``clk`` pin's net alone has 5.6 fF and 1.3 kohm between the pin and its first cell.
``scripts/flat_top.py`` therefore also writes ``kct_top.spef``, which holds the block's RC network of each such
net (316 of them) under its top name. The node of the block's pin becomes the top cell pin or port that
meets it, and the top's own loads on the clock nets (divider, tree root) join that node through 0.1 mohm.
Coupling capacitors are grounded on the net's own node, as the reader does with the block's SPEF. Read back at
FF, the wire capacitance of the nets at the ``clk``, ``reg_clk``, ``scan_en``, ``obs_i[0]`` and ``rpt_var[16]``
pins equals that of the block alone (5.5558 fF on ``clk``).

Each session lists the drivers without parasitics and stops if one of them drives a load, or, at the top, if its
net reaches into the block. In the final runs the only such drivers were the four unused address ports and 461
outputs without a load (419 ``clkload`` cells, 40 unused SRAM read data bits and 2 others).

Sessions
~~~~~~~~

Each corner runs three ``sta`` sessions of 4 threads, one after the other, on the same Liberty files that
``scripts/hold_margin.tcl`` selects.

.. list-table::
   :header-rows: 1

   * - Session
     - Design and constraints
   * - alone
     - ``malchin_kct`` with its SPEF and ``constraints/func.sdc``, with ``::SIGNOFF_MODE`` set to ``func`` and
       ``::clock_tree_built`` to 1
   * - flat
     - ``kct_top`` with both SPEF files and ``scripts/flat_top.sdc``, the ``clk`` pin straight from the root
   * - coincident
     - as flat, with the net arcs from the root into the ``clk`` pin given their own delay plus the divider's
       clock to output (mean of early and late, measured in the session), so that both pins see one edge

The SDC's budgets leave out the clock pins of the block masters that OpenROAD's database lists. ``sta`` has no
database, and without one the budgets referenced a register 0.2 ps off sign-off's at FF. The alone session
therefore names ``fakeram_256x64`` as that list. With it, the alone slacks equal those of
``scripts/hold_margin.tcl`` on ``6_final.odb`` to within 0.005 ps (784 endpoints under 10 ps at FF, the same 136
under 6 ps, the one endpoint under 10 ps at SS).

Each session takes the worst hold path of every endpoint (``find_timing_paths -path_delay min
-endpoint_path_count 1``), and its class by the launch and capture clocks. A path from a block input port (alone)
or from a ``launch_*`` register (flat) is an input port path. Endpoints are matched by name, and the loss is the
slack alone less the slack flat. An endpoint whose worst path is of another class flat than alone is counted as a
changed class. The ``capture_*`` registers are endpoints of the top and are reported apart, matched to the
block's output ports.

The worst paths of each class are also reported in full (``-format full_clock_expanded -fields input_pin``) in
every session, and their reconvergence credit is read from them. The clock's early and late arrival at the first
cell behind each clock pin is read at that pin. The pin term of a path is the capture clock's late arrival less the
launch clock's early one, less the reconvergence credit. The difference of the pin terms between flat and alone
is split into the offset, which is the change of the mean edges, and the derate, which is the rest. What the pin
term leaves of the loss arises inside the block.

Results
-------

The tables give the block's endpoints by the class of their worst path flat, and then all of them together. In
the tables of the coincident variant, "flat" means that variant. The output ports come last and are not in the
total. A negative loss is a gain.

.. list-table:: FF, clk pin straight from the root (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst alone
     - Worst flat
     - Loss min
     - Loss median
     - Loss max
     - Under 6 ps alone
     - Under 6 ps flat
   * - ``clk`` to ``clk``
     - 12,387
     - +4.37
     - +4.37
     - -0.01
     - 0.00
     - 0.01
     - 35
     - 35
   * - ``reg_clk`` to ``clk``
     - 714
     - +2.91
     - +47.41
     - -44.50
     - -44.50
     - -43.74
     - 92
     - 0
   * - ``clk`` to ``reg_clk``
     - 6
     - +25.64
     - -26.08
     - 51.73
     - 51.73
     - 51.75
     - 0
     - 5
   * - ``reg_clk`` to ``reg_clk``
     - 1,680
     - +6.58
     - +6.58
     - 0.00
     - 0.00
     - 0.00
     - 0
     - 0
   * - input ports
     - 122
     - +3.22
     - -4.02
     - -43.34
     - -35.92
     - 15.38
     - 9
     - 1
   * - changed class
     - 112
     - +20.02
     - +3.62
     - -42.93
     - -7.71
     - 50.47
     - 0
     - 1
   * - all in the block
     - 15,021
     - +2.91
     - -26.08
     - -44.50
     - 0.00
     - 51.75
     - 136
     - 42
   * - output ports
     - 180
     - +46.57
     - +1.00
     - 41.22
     - 45.25
     - 62.00
     - 0
     - 54

.. list-table:: FF, clk pin delayed by the divider's clock to output (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst alone
     - Worst flat
     - Loss min
     - Loss median
     - Loss max
     - Under 6 ps alone
     - Under 6 ps flat
   * - ``clk`` to ``clk``
     - 12,387
     - +4.37
     - +4.37
     - -0.01
     - 0.00
     - 0.01
     - 35
     - 35
   * - ``reg_clk`` to ``clk``
     - 780
     - +2.91
     - +3.38
     - -0.47
     - -0.47
     - 0.29
     - 92
     - 72
   * - ``clk`` to ``reg_clk``
     - 6
     - +25.64
     - +13.75
     - 11.89
     - 11.89
     - 11.91
     - 0
     - 0
   * - ``reg_clk`` to ``reg_clk``
     - 1,713
     - +6.58
     - +6.58
     - 0.00
     - 0.00
     - 0.00
     - 0
     - 0
   * - input ports
     - 122
     - +3.22
     - +35.81
     - -42.23
     - -34.88
     - -24.45
     - 9
     - 0
   * - changed class
     - 13
     - +32.68
     - +47.50
     - -16.56
     - -6.54
     - 10.63
     - 0
     - 0
   * - all in the block
     - 15,021
     - +2.91
     - +3.38
     - -42.23
     - 0.00
     - 11.91
     - 136
     - 107
   * - output ports
     - 180
     - +46.57
     - -3.20
     - 41.79
     - 46.39
     - 66.20
     - 0
     - 107

.. list-table:: SS, clk pin straight from the root (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst alone
     - Worst flat
     - Loss min
     - Loss median
     - Loss max
     - Under 6 ps alone
     - Under 6 ps flat
   * - ``clk`` to ``clk``
     - 12,396
     - +19.95
     - +19.94
     - 0.00
     - 0.00
     - 0.02
     - 0
     - 0
   * - ``reg_clk`` to ``clk``
     - 664
     - +34.70
     - +130.49
     - -96.48
     - -95.79
     - -95.79
     - 0
     - 0
   * - ``clk`` to ``reg_clk``
     - 7
     - +61.96
     - -50.31
     - 112.27
     - 112.27
     - 112.38
     - 0
     - 5
   * - ``reg_clk`` to ``reg_clk``
     - 1,664
     - +25.90
     - +25.90
     - 0.00
     - 0.00
     - 0.00
     - 0
     - 0
   * - input ports
     - 121
     - +6.93
     - -24.66
     - -93.90
     - -78.42
     - 32.88
     - 0
     - 1
   * - changed class
     - 169
     - +35.54
     - +4.84
     - -95.21
     - -20.68
     - 75.25
     - 0
     - 1
   * - all in the block
     - 15,021
     - +6.93
     - -50.31
     - -96.48
     - 0.00
     - 112.38
     - 0
     - 7
   * - output ports
     - 180
     - +96.33
     - +9.70
     - 75.37
     - 87.02
     - 108.60
     - 0
     - 0

.. list-table:: SS, clk pin delayed by the divider's clock to output (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst alone
     - Worst flat
     - Loss min
     - Loss median
     - Loss max
     - Under 6 ps alone
     - Under 6 ps flat
   * - ``clk`` to ``clk``
     - 12,396
     - +19.95
     - +19.94
     - 0.00
     - 0.00
     - 0.02
     - 0
     - 0
   * - ``reg_clk`` to ``clk``
     - 763
     - +34.70
     - +38.50
     - -4.48
     - -3.80
     - -3.79
     - 0
     - 0
   * - ``clk`` to ``reg_clk``
     - 7
     - +61.96
     - +32.93
     - 29.04
     - 29.04
     - 29.15
     - 0
     - 0
   * - ``reg_clk`` to ``reg_clk``
     - 1,713
     - +25.90
     - +25.90
     - 0.00
     - 0.00
     - 0.00
     - 0
     - 0
   * - input ports
     - 121
     - +6.93
     - +58.57
     - -93.90
     - -75.57
     - -50.35
     - 0
     - 0
   * - changed class
     - 21
     - +38.70
     - +110.11
     - -81.41
     - -15.60
     - -0.79
     - 0
     - 0
   * - all in the block
     - 15,021
     - +6.93
     - +19.94
     - -93.90
     - 0.00
     - 29.15
     - 0
     - 0
   * - output ports
     - 180
     - +96.33
     - +0.94
     - 79.97
     - 87.91
     - 117.37
     - 0
     - 32


At TT the block alone has a worst hold slack of +9.51 ps. Flat, it is -35.67 ps with the ``clk`` pin straight from
the root (5 ``clk`` to ``reg_clk`` endpoints and 2 others under 6 ps) and +10.77 ps with coincident edges (none
under 6 ps). The alone figures agree with the release's sign-off (+2.9 ps at FF, +6.9 ps at SS, +9.5 ps at TT),
and at FF with the 136 endpoints under 6 ps of ``scripts/hold_margin.tcl``.

Paths within one clock lose nothing (at most 0.02 ps), in both variants and at every corner. Flat, the clock
crossings move by the divider's clock to output. With coincident edges the crossings from ``clk`` to ``reg_clk``
lose 11.9 ps at FF and 29.0 ps at SS, and those from ``reg_clk`` to ``clk``, where the block's smallest margins
lie (``u_cfg_active``), gain 0.5 ps at FF and 3.8 ps at SS. The block's worst endpoint then stays in that class,
at +3.38 ps against +2.91 ps alone, and 107 endpoints lie under 6 ps at FF against 136 alone.

The output ports are endpoints of the top, at ``capture_*`` registers. Against the block's budget they lose 41 to
66 ps at FF, and 107 of the 180 lie under 6 ps with coincident edges (worst -3.20 ps at ``capture_rpt_innov_13``).
The budget references the early clock arrival of a block register with a minimum output delay of 0 and a load of
5 to 20 fF. The top register adds its late clock arrival (13.2 ps later at FF), its hold time (13.1 ps), and a
lighter load, which takes 18.6 ps off the output buffer of ``rpt_innov[13]``. That margin belongs to the chip's
own registers and not to the block.

The input ports gain 24 to 42 ps at FF with coincident edges, because the launching top register adds its clock
to output, which a minimum input delay of 0 leaves out. With the ``clk`` pin straight from the root, the input
paths from ``scan_in`` into ``reg_clk`` registers lose up to 15.4 ps, since they are budgeted on ``clk`` and
captured behind the divider.

Causes
------

The clock reaches the first cell behind each clock pin as follows. The divider's clock to output, from the root to
``QN``, is 41.93 ps at FF, 58.76 ps at TT and 87.61 ps at SS (mean of early and late), and the coincident variant
adds exactly that to the ``clk`` pin.

.. list-table:: Clock at the first cell behind each pin, rising edge (ps)
   :header-rows: 1

   * - Corner
     - Session
     - ``clk`` early
     - ``clk`` late
     - ``clk`` slew
     - ``reg_clk`` early
     - ``reg_clk`` late
     - ``reg_clk`` slew
   * - FF
     - alone
     - 8.07
     - 9.22
     - 21.9
     - 0.58
     - 0.77
     - 6.2
   * - FF
     - flat
     - 8.85
     - 10.32
     - 22.9
     - 43.37
     - 49.72
     - 20.9
   * - FF
     - coincident
     - 48.68
     - 54.35
     - 22.9
     - 43.37
     - 49.72
     - 20.9
   * - SS
     - alone
     - 13.17
     - 15.15
     - 33.7
     - 1.00
     - 1.35
     - 11.5
   * - SS
     - flat
     - 14.27
     - 16.78
     - 36.1
     - 90.99
     - 105.07
     - 43.8
   * - SS
     - coincident
     - 97.50
     - 108.77
     - 36.1
     - 90.99
     - 105.07
     - 43.8

The worst path of each crossing class splits as follows. Within one clock the reconvergence credit takes in the
top's part of the common path (at FF with coincident edges the credit of the worst ``clk`` to ``clk`` path grows
from 13.46 to 18.00 ps), so the derate there is removed again. Across the two clocks the only common point is the
root port, and the credit is 0 alone and flat.

.. list-table:: Loss of the worst crossing paths and its parts (ps)
   :header-rows: 1

   * - Corner
     - Variant
     - Class
     - Loss
     - Offset
     - Derate
     - Inside
   * - FF
     - flat
     - ``reg_clk`` to ``clk``
     - -44.50
     - -44.93
     - 3.24
     - -2.81
   * - FF
     - flat
     - ``clk`` to ``reg_clk``
     - 51.73
     - 44.93
     - 3.24
     - 3.56
   * - FF
     - coincident
     - ``reg_clk`` to ``clk``
     - -0.47
     - -2.99
     - 5.34
     - -2.81
   * - FF
     - coincident
     - ``clk`` to ``reg_clk``
     - 11.89
     - 2.99
     - 5.34
     - 3.56
   * - TT
     - flat
     - ``reg_clk`` to ``clk``
     - -63.22
     - -63.58
     - 4.59
     - -4.23
   * - TT
     - flat
     - ``clk`` to ``reg_clk``
     - 73.66
     - 63.57
     - 4.59
     - 5.49
   * - TT
     - coincident
     - ``reg_clk`` to ``clk``
     - -1.52
     - -4.82
     - 7.53
     - -4.23
   * - TT
     - coincident
     - ``clk`` to ``reg_clk``
     - 17.84
     - 4.82
     - 7.53
     - 5.49
   * - SS
     - flat
     - ``reg_clk`` to ``clk``
     - -95.79
     - -95.49
     - 7.13
     - -7.43
   * - SS
     - flat
     - ``clk`` to ``reg_clk``
     - 112.27
     - 95.49
     - 7.13
     - 9.65
   * - SS
     - coincident
     - ``reg_clk`` to ``clk``
     - -3.80
     - -7.88
     - 11.51
     - -7.43
   * - SS
     - coincident
     - ``clk`` to ``reg_clk``
     - 29.04
     - 7.88
     - 11.51
     - 9.65

With the ``clk`` pin straight from the root, the offset is the divider's clock to output, which only ``reg_clk``
passes. At FF the worst ``clk`` to ``reg_clk`` path misses hold by 26.1 ps::

   Endpoint: u_kct/u_reg_axi.clear_req$_SDFFE_PP0P_
      0.000    0.000   clock clk (rise edge)
      8.848    8.848 ^ clk (in)
      0.000    8.848 ^ u_kct/wire7445/A (BUFx6f_ASAP7_75t_SL)
   ...
      0.000    0.000   clock reg_clk (rise edge)
      4.877    4.877 ^ clk (in)
      0.000    4.877 ^ reg_clk_divider/CLK (DFFHQNx1_ASAP7_75t_R)
     44.737   49.614 ^ reg_clk_divider/QN (DFFHQNx1_ASAP7_75t_R)
      0.101   49.715 ^ u_kct/reg_clk_delay_3/A (BUFx4_ASAP7_75t_L)
   ...
      0.000  243.855   clock reconvergence pessimism
   ...
            -26.083   slack (VIOLATED)

With coincident edges three parts remain.

- The derate is the 5% on each side of the top's clock paths that the two clocks do not share: the divider on the
  ``reg_clk`` side, the added delay on the ``clk`` side, and the root driver's own spread of 0.71 ps at FF, which
  the credit does not remove at a port. It is 5.3 ps at FF, 7.5 ps at TT and 11.5 ps at SS, and it costs both
  directions alike. At FF it lies within the 4 to 6 ps of ``signoff help closing``.
- The offset comes from the block's own SDC. Alone, the same ``BUFx4_ASAP7_75t_L`` drives both clock pins, and the
  ``clk`` pin's heavier net puts its edge 7.5 ps after that of ``reg_clk`` at FF (8.07 against 0.58 ps early). Of
  that lag, 3.0 ps at FF and 7.9 ps at SS lie at the pins themselves and vanish once the chip makes the edges
  coincide. Alone, that lag is credited to the ``clk`` to ``reg_clk`` crossings and charged to the ``reg_clk`` to
  ``clk`` ones.
- Inside the block, the ``reg_clk`` delay stages are slower when the divider drives the pin: its edge takes 20.9 ps
  at FF (43.8 ps at SS) against 6.2 ps (11.5 ps) from the SDC's driving cell. The ``reg_clk`` registers then clock
  about 3.2 ps later at FF and 8.5 ps later at SS, which costs the ``clk`` to ``reg_clk`` crossings and helps the
  others. This part belongs to the top's choice of a ``DFFHQNx1`` driving the pin.

For the ``reg_clk`` to ``clk`` crossings the offset and the inside part outweigh the derate, so the critical class
does not lose with this top. A chip whose divider output is buffered to the SDC's edge rate, or whose two clock
branches part further up the tree, keeps the derate and loses the inside part, and would see about 2.4 ps of loss
on those paths at FF (5.34 less 2.99).

Release 1.2
-----------

The same script was run at FF, SS and TT on the database of candidate 2 in ``runs/hold_margin.rst``, the flow of
release 1.2, whose ECO keeps ``reg_clk`` late at FF and repairs hold to 10 ps with 30 ps more uncertainty from
``clk`` to ``reg_clk``.

.. list-table:: Release 1.2 flow, coincident edges (ps)
   :header-rows: 1

   * - Figure
     - FF
     - TT
     - SS
   * - worst alone
     - +8.45
     - +10.75
     - +11.27
   * - worst inside the block, coincident
     - +8.45
     - +15.93
     - +21.81
   * - ``clk`` to ``reg_clk``, worst alone and coincident
     - +47.34, +35.43
     - +68.29, +50.40
     - +108.63, +79.51
   * - ``clk`` to ``reg_clk`` loss
     - 11.91
     - 17.89
     - 29.12
   * - ``reg_clk`` to ``clk`` loss
     - -0.47 to 0.26
     - -1.52 to -1.01
     - -4.63 to -3.86
   * - endpoints inside the block under 6 ps, alone and coincident
     - 0, 0
     - 0, 0
     - 0, 0
   * - worst inside the block, ``clk`` straight from the root
     - -11.55 (4 under 6 ps)
     - -16.24 (4)
     - -21.54 (2)

The losses by class are those of the baseline to within 0.1 ps, so they belong to the top and the clock pins and not
to the layout. The worst endpoints with ``clk`` straight from the root are the ``u_reg_axi`` registers that take
``clear_req``, ``init_req`` and ``class_read`` from the ``clk`` side. Coincident edges are a requirement of the
integration notes, so those misses are the top's. The output ports are endpoints of the top and are left to it.

Failure tests
-------------

The script was run once without its SPEF, and once on a copy of ``6_final.spef`` cut after the first 2,053 lines
past its first port net (622,650 of 2,590,108 lines), which the SPEF reader accepts. The output follows, with
the folders shortened::

   Error: flat_hold.tcl, 22 flat hold: FLAT_HOLD_SPEF names .../eco/6_final_missing.spef, which cannot be read
   exit status 1

   Error: flat_hold.tcl, 473 flat hold: the flat session stopped (.../FF.flat.log):
   Error: flat_hold.tcl, 454 flat hold: u_kct/_40327_/Y drives 1 loads, such as
   u_kct/u_kf_predict.select_yq[15]$_DFF_P_/D, but has no parasitics
   exit status 1

The stops on an unparsed path report or annotation line and on a session without endpoints were not tried on a
bad input.

Not covered
-----------

- The top has no wire parasitics of its own except on the nets at the block's edge, and its clock tree to the port
  registers is an assigned delay rather than a built tree.
- The divider drives the ``reg_clk`` pin directly. A top with a buffer behind the divider was not run, so the 2.4 ps
  estimate above is not measured.
- ``views/malchin_kct.v`` and ``views/malchin_kct.spef`` are not committed, so the release's own netlist was not
  timed. The baseline run's alone figures equal those of the release's sign-off at all three corners.
- The script was run with ``sta`` only, not with ``openroad``, and sign-off was not run.
