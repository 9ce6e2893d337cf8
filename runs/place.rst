Placement
=========

``make place`` runs timing-driven and routability-driven global placement at a density of 0.60, port buffering,
``repair_design`` and detailed placement. Timing is then read at the slow corner with the functional SDC and
estimated parasitics, and a trial global route on M2 to M7 gives the congestion. Clocks are still ideal.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - instances
     - 46,320, of which 2,277 taps and endcaps
   * - design area
     - 12,262 um2, 57% of the core
   * - setup, clk
     - -34.3 ps, TNS -85.0 ps over 3 endpoints
   * - setup, reg_clk
     - +126.4 ps
   * - hold, ideal clocks
     - +11.1 ps
   * - slew, capacitance and fanout
     - no violation
   * - trial global route
     - no overflow, 305,462 um, M2 at 33%, M3 at 25%, M4 at 16%
   * - runtime
     - 8 min 54 s, of which global placement 5 min 32 s

Every failing endpoint has the same start and end::

   3 u_tap_store.class_step[*]/QN -> u_tap_store.gen_bank[*].wd[*]/D

The worst path runs through 14 cells, mostly RVT, and three buffers that the placer added, the largest for a
fanout of 57::

   u_tap_store.class_step[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)    60.4
   place5285/Y (BUFx5_ASAP7_75t_L)      fanout 57                  324.4
   _49931_/Y (AO21x2_ASAP7_75t_R)                                   781.1
   u_tap_store.gen_bank[0].wd[52]$_DFF_P_/D                         983.4
   slack (VIOLATED)                                                 -34.3

``scan_en`` is free in the flow SDC with 510 ps of input delay and drives 7,150 ``SE`` pins. Its worst path, to a
bank register, meets by 5.5 ps. The macro paths have wide margins. The write data reaches ``wd_in`` with 596 ps to
spare and the read data reaches its capture register with 714 ps.

Trial repair
------------

``repair_timing -setup`` on the placed database, not saved, closed the miss by changing 4 cells, 3 of them to a
faster Vt and one to a larger size, with no change of area. On the previous synthesis the same path family failed
at 22 endpoints, and the trial repair closed it with 8 cells.

.. list-table::
   :header-rows: 1

   * - Placed database
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - previous synthesis, as placed
     - -48.9
     - -432.2
     - 12,290
   * - previous synthesis, after the trial repair
     - +3.3
     - 0.0
     - 12,290
   * - this synthesis, as placed
     - -34.3
     - -85.0
     - 12,262
   * - this synthesis, after the trial repair
     - +1.1
     - 0.0
     - 12,262

The flow therefore places without a repair step, and leaves this path to the repair after the clock tree.

Earlier layout
--------------

On the RTL of the first layout, before the channel blockages reached the bottom of the halo, the worst paths were
those from ``scan_en`` to the ``SE`` pins of the bank registers (-17.6 ps, TNS -73.0 ps). The placer's buffer tree
for ``scan_en`` reached a slew of 313 ps there. These paths have met since, but by little.

Unchecked
---------

Timing is read with ideal clocks and placement parasitics at one corner. Hold is not judged before the tree. The
trial global route was not saved, and no detailed route or rule check has been run.
