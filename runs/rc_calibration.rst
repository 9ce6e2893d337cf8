Parasitic estimates against extraction
======================================

The flow repairs timing on estimated parasitics. The global-routed database of the second pass (flow of commit
77ea94b) showed +4.65 ps of setup slack at SS on global-route estimates, and its detail-routed database
showed -16.71 ps on the extraction. This record compares the two estimates with that extraction net by net and
derives calibrated wire and layer RC. Every figure below comes from the second pass, flow of commit 77ea94b
(``5_1_grt.odb``, ``5_2_route_drt.odb`` and ``5_2_route_drt.spef``), with the scripts named here. Outputs are
in ``build/rc``.

Method
------

``scripts/rc_calibrate.tcl`` loads ``5_1_grt.odb`` with ``5_1_grt.sdc`` and the flow's RC
(``flow/parasitics.tcl``) and writes the placement and global-route estimates with
``estimate_parasitics -placement -spef_file`` and ``estimate_parasitics -global_routing -spef_file``. It then
reads ``5_2_route_drt.odb`` into a second database and takes, for every signal and clock net, the routed length
per metal layer and the via count per cut layer from the net's wire, the pin count and the half-perimeter. From
each of the three SPEF files it takes the wire capacitance (ground plus coupling), the sum of the resistors and
the least resistance from the driver to each load. It writes one row per net to ``build/rc/nets.csv`` and the RC
in force to ``build/rc/rc_in_force.csv``. It was run through the ORFS ``run`` target with ``CORNERS=slow``.

``scripts/rc_fit.py fit`` reads both tables. The per-layer fit is a non-negative least-squares fit of the
extracted wire C and R on the six metal lengths (M2 to M7) and the six via counts (V1 to V6), separately for
signal and clock nets, with the spread taken from 40 bootstrap resamples of the nets. The effective wire RC
divides the extracted C and R by the estimator's own length, which is its wire C over the per-um C it applied.

The estimator does two things that the flow settings do not show, and both are taken into account:

* A clock net gets the clock wire RC only above the leaves. The 758 leaf nets, which reach register or macro
  clock pins, are estimated with the signal RC. Only the 475 trunk nets get the M5 values.
* Every instance pin gets a fixed resistance besides the wire. It is 13.24 ohm with the signal RC and 63.40 ohm
  (the V1 to V4 stack) with ``set_wire_rc -clock -layer M5``. With the calibrated settings below it is 13.70 ohm
  for both. The script measures it from the estimate on every net, fails if any net of a class differs by more
  than 0.05 ohm per pin, and takes it off the extracted R before the per-um R is derived.

Of the 51,019 nets, 44 were dropped because they have one pin, no wire and no D_NET in the extraction. The
remaining 50,975 were used for the per-layer fit (49,742 signal, 1,233 clock). The effective values use only
nets of at least 1 um in the placement estimate, because a shorter net gives no stable ratio. This drops 24,534
signal nets, one leaf and 19 trunk nets.

Estimates before calibration
----------------------------

Estimate over extraction, as the ratio of the sums over all nets of a kind.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Placement C
     - Placement R
     - Global-route C
     - Global-route R
   * - signal
     - 49,742
     - 1.026
     - 0.689
     - 1.277
     - 1.270
   * - clock leaf
     - 758
     - 1.046
     - 0.677
     - 1.189
     - 1.213
   * - clock trunk
     - 475
     - 1.320
     - 0.970
     - 1.530
     - 1.213

The placement estimate is close in C but short in R on signal nets, because the routed wire is longer than the
Steiner tree and runs mostly on M2 and M3. It is 32% high in C on the clock trunk, which is consistent with the
clock tree coming out faster once extracted. The global-route estimate is high in both C and R.

Per-layer values
----------------

Fit of the signal nets. R is in ohm per um for a metal and ohm per via for a cut, C in fF per um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - R platform
     - R fitted
     - R ratio
     - C platform
     - C fitted
     - C ratio
   * - M2
     - 46,849
     - 46.23
     - 29.71
     - 0.64
     - 0.1845
     - 0.1668
     - 0.90
   * - M3
     - 45,754
     - 36.33
     - 31.29
     - 0.86
     - 0.1540
     - 0.1475
     - 0.96
   * - M4
     - 8,520
     - 20.31
     - 18.00
     - 0.89
     - 0.1894
     - 0.1719
     - 0.91
   * - M5
     - 1,698
     - 19.30
     - 18.99
     - 0.98
     - 0.1716
     - 0.1685
     - 0.98
   * - M6
     - 824
     - 11.86
     - 11.86
     - 1.00
     - 0.1761
     - 0.1568
     - 0.89
   * - M7
     - 132
     - 12.53
     - 12.51
     - 1.00
     - 0.1470
     - 0.1641
     - 1.12
   * - V1
     - 49,270
     - 17.2
     - 17.48
     - 1.02
     -
     -
     -
   * - V2
     - 45,754
     - 17.2
     - 17.76
     - 1.03
     -
     -
     -
   * - V3
     - 8,520
     - 17.2
     - 17.78
     - 1.03
     -
     -
     -
   * - V4
     - 1,698
     - 11.8
     - 12.21
     - 1.03
     -
     -
     -
   * - V5
     - 824
     - 11.8
     - 12.22
     - 1.04
     -
     -
     -
   * - V6
     - 132
     - 8.2
     - 8.54
     - 1.04
     -
     -
     -

The R fit leaves an rms residual of 0.88 ohm, 0.3% of the mean net, so the extraction's R is a per-layer
constant and these values are firm. The bootstrap spread of every R value is below 0.1%. The C fit is much
looser, with an rms residual of 0.31 fF (39% of the mean net of 0.79 fF) and 10th to 90th percentiles of -30% and
+20%, because coupling depends on the neighbours. Its spread is 0.002 to 0.009 fF/um. The fitted via
capacitance is 0 to 0.06 fF per via and cannot be carried by ``set_layer_rc``. M7 has 132 nets, which is enough
for a value but not for much confidence in its C.

The clock nets give the same R per layer. Their C is lower on the trunk layers (M4 0.129 and M5 0.106 fF/um,
from 873 and 342 nets), because the trunk is routed with more room around it. M6 and M7 carry 52 and 6 clock
nets, too few for a fit. ``set_layer_rc`` has no clock variant, so the global-route estimate of the trunk stays
high whatever layer values are used.

Effective wire RC
-----------------

The value is the sum of the extracted C (or R less the fixed pin resistance) over the sum of the estimator's
length, so that the mean error per net is zero. The spread is that of the per-net ratio.

.. list-table::
   :header-rows: 1

   * - Nets
     - Used
     - C (fF/um)
     - C per net, 10th to 90th percentile
     - R (ohm/um)
     - R per net, 10th to 90th percentile
   * - signal
     - 25,208
     - 0.1704
     - 0.119 to 0.204
     - 47.52
     - 37.2 to 97.2
   * - clock leaf
     - 757
     - 0.1658
     - 0.141 to 0.190
     - 50.41
     - 42.0 to 73.1
   * - clock trunk
     - 456
     - 0.1300
     - 0.106 to 0.156
     - 32.08
     - 26.4 to 81.2

The R values are those with the 13.70 ohm pin resistance of the calibrated settings. The first fit, with the
flow's settings, gave 47.75 ohm/um for signal nets and 20.51 ohm/um for the trunk, but with explicit clock values
the estimator drops the 63.40 ohm via stack, which left the trunk R 33% low. The fit was therefore repeated once.
The driver-to-load paths give 42.6 ohm/um for signal nets and 34.2 ohm/um for the trunk, a little below the
totals. The leaf nets follow the
signal RC and come out close to the signal values, so they need no setting of their own.

Proposed settings
-----------------

These lines are printed by ``scripts/rc_fit.py fit`` on ``build/rc/calibrated/nets.csv``, the table remade with
the first fit's settings, and again unchanged on ``build/rc/calibrated2/nets.csv``, the table remade with these
lines. They replace the platform values after ``setRC.tcl`` is sourced.

.. code-block:: tcl

   set_layer_rc -layer M2 -resistance 2.97058E-02 -capacitance 1.66831E-01
   set_layer_rc -layer M3 -resistance 3.12893E-02 -capacitance 1.47519E-01
   set_layer_rc -layer M4 -resistance 1.80038E-02 -capacitance 1.71878E-01
   set_layer_rc -layer M5 -resistance 1.89913E-02 -capacitance 1.68495E-01
   set_layer_rc -layer M6 -resistance 1.18644E-02 -capacitance 1.56796E-01
   set_layer_rc -layer M7 -resistance 1.25081E-02 -capacitance 1.64101E-01
   set_layer_rc -via V1 -resistance 1.748E-02
   set_layer_rc -via V2 -resistance 1.776E-02
   set_layer_rc -via V3 -resistance 1.778E-02
   set_layer_rc -via V4 -resistance 1.221E-02
   set_layer_rc -via V5 -resistance 1.222E-02
   set_layer_rc -via V6 -resistance 8.537E-03
   set_wire_rc -signal -resistance 4.75245E-02 -capacitance 1.70394E-01
   set_wire_rc -clock -resistance 3.20821E-02 -capacitance 1.30035E-01

With these lines in force, the placement estimate over extraction became 1.009 in C and 0.947 in R on signal nets
and 1.000 and 0.997 on the trunk, against 1.026, 0.689, 1.320 and 0.970 before. The wire settings are ready to be
tried on the next pass. The layer settings are not, for the reason given in the next section.

Slack correlation
-----------------

``scripts/rc_correlate.tcl`` loads one corner per session and writes the worst path to every endpoint, with
setup at SS and hold at FF. Estimate (a) is ``5_1_grt.odb`` with ``5_1_grt.sdc`` and global-route estimates.
Extraction (b) is ``5_2_route_drt.odb`` with ``5_2_route_drt.spef`` read by ``read_spef`` and
``constraints/func.sdc`` sourced after ``set ::clock_tree_built 1``, so its port budgets are taken afresh from
its own clock arrivals. ``scripts/rc_fit.py slack`` takes the 200 worst endpoints of (b) and subtracts (a).
The launch clock is the rising-edge arrival at the clock pin of the starting register, and endpoints started
at a port have none.

.. list-table:: Extracted minus estimated, flow RC (ps)
   :header-rows: 1

   * - Item
     - SS setup mean
     - SS setup std
     - FF hold mean
     - FF hold std
   * - slack
     - +2.66
     - 20.89
     - -4.69
     - 6.22
   * - slack, register launched
     - +2.66
     - 20.89
     - -3.83
     - 2.88
   * - capture clock arrival
     - -50.77
     - 3.59
     - -28.92
     - 5.32
   * - launch clock arrival
     - -48.69
     - 9.50
     - -29.78
     - 3.68
   * - data arrival
     - -55.16
     - 23.42
     - -31.81
     - 5.79
   * - data path after the launch clock
     - -6.47
     - 14.79
     - -1.53
     - 0.99

The worst slack went from +4.65 to -16.71 ps at SS and from +5.01 to -11.20 ps at FF. Both clocks arrive about
50 ps earlier at SS once extracted, and the two sides cancel on average. The setup loss on the worst endpoints
is scatter, with a standard deviation of 21 ps, and not a shift. Hold loses 3.8 ps on register paths. The 13
hold endpoints started at a port (``scan_in`` and ``rst_n``) lose up to 71 ps, because (b) takes the port
budgets from another reference register than the one written into ``5_1_grt.sdc``.

The same table was made with the proposed settings in the global-route estimate of the same netlist
(``RC_LABEL=calibrated``, and ``calibrated2`` gave the same figures because only the layer values reach this
estimate). At SS
the slack difference became -22.57 ps with a spread of 34.20 ps, and the data path after the launch clock
became +20.36 ps. At FF it became -3.85 ps with 3.82 ps. So the fitted layer values make the global-route
estimate of the worst setup paths optimistic by about 20 ps, although they bring the net totals closer. The
cause was not found in this run. Until it is, the layer values should not be adopted.

Not measured
------------

* The slack effect of the new ``set_wire_rc`` values cannot be measured on this pass, because the wire RC is
  used only by the placement estimate and the tables above use global-route estimates. It needs the next pass,
  with ``rc_correlate.tcl`` run on it under ``RC_LABEL`` and ``RC_FILE``.
* The TT corner was not loaded, and coupling was counted as grounded capacitance, as in STA.
* The clock nets on M6 and M7 (52 and 6) and on V5 and V6 are too few for a fit of their own.
* The routed length is taken from the wire rectangles, less the width, so a non-default wire extension would
  be counted as length. No net in this design was checked for one.
