Flow checks
===========

``make ci-flow`` runs two checks on the placed database. ``scripts/flow_gates.tcl`` reads it with the Liberty
files and the SDC, and ``scripts/check_floorplan.py`` reads only the database, the flow configuration and the port
table of the interface manual. Each was run once on a database or log that had to fail.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Lines printed
   * - ``3_place.odb`` with bank 0 moved 10 um east
     - floorplan
     - ``FAIL u_tap_store.gen_bank\[0\].u_bank.u_macro overlaps u_tap_store.gen_bank\[1\].u_bank.u_macro``,
       ``FAIL channel between ... is -4.938 um, expected 5.0``
   * - the same on the stand-in top
     - floorplan
     - as above, and ``FAIL 17 cells inside the keep-out of u_tap_store.g_bank\[0\].u_bank.u_ram``,
       ``FAIL row ROW_295_2 runs into the keep-out of ...``
   * - ``3_3_place_gp.odb``, before legalization and before the supply pins of new buffers are connected
     - gates
     - ``FAIL check_placement: DPL-0033``, ``FAIL check_power_grid on VDD: PSM-0069``, the same on VSS,
       ``FAIL 5066 supply pins are not connected``
   * - ``3_place.odb`` with ``obs_valid`` moved to the east edge and one scan flop put back to ``DFFHQNx1``
     - floorplan
     - ``FAIL pin obs_valid is on the east edge, expected west``,
       ``FAIL flop core_in_reset$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) is not a scan flop``
   * - ``3_place.odb`` with the pins of ``obs_i[0]`` and ``obs_q[0]`` exchanged
     - floorplan
     - ``FAIL pins obs_q[0] and obs_i[1] on the west edge are out of interface order``
   * - the flow logs with ``[WARNING STA-0366] port 'obs_nosuch' not found.`` added to ``1_synth.log``
     - gates
     - ``FAIL 1_synth.log: [WARNING STA-0366] port 'obs_nosuch' not found.``

``check_setup`` returned 1 on the placed database and 0 once the input delays of ``obs_i`` were removed in the
same session, with ``There are 16 unconstrained endpoints``. The gate uses that return value.

The moved macro is run in every ``make ci-flow``, which passes only when the check prints ``floorplan check
failed``. Before the macro was unfixed for the move, the check crashed (``ODB-0359``) and the bare non-zero exit
was taken for the expected failure. The message is required for that reason.

``signoff run signoff/malchin_kct.toml --early`` on ``3_place.odb`` passed lock, placement (taps), exceptions,
constrained and sdc, with 30,392 timed endpoints.

Bad inputs in CI
----------------

``tests/run_all.sh`` runs three more checks once on an input they must reject, each right after its normal step.
Such a step passes only when the check exits non-zero and prints the expected ``FAIL`` line, because a crash or a
missing file also exits non-zero. The x check gets a copy of ``rtl/est_fifo.sv`` without the reset of
``est_valid``, written by ``tests/xprop/no_reset.sh`` to ``build/tests/xprop_bad`` at every run. ``est_valid``
holds itself while ``est_ready`` is low, and the testbench keeps ``est_ready`` low after reset, so the valid stays
unknown. The copy is made from the current RTL, and the step fails when the reset can no longer be found there.

The steps were run by hand on uncommitted changes, on the netlist and placed database of the current flow run.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Lines printed
   * - ``est_fifo.sv`` without the reset of ``est_valid``
     - ``tests/xprop/run.sh``
     - ``FAIL est_valid unknown in 18932 of 20000 cycles, first at cycle 1``,
       ``FAIL rpt_valid unknown in 582 of 20000 cycles, first at cycle 1400``,
       ``FAIL predict-only pass did not complete (0 estimates, 0 reports, 20000 cycles checked)``,
       ``FAIL design assertions failed 129487 times, first at ...``
   * - ``1_2_yosys.v`` (4,161 SLVT of 43,905 cells) with ``--limit 5``
     - ``check_vt.py``
     - ``FAIL SLVT share 9.5% at most 5%``
   * - ``3_place.odb`` (die 168.666 x 135.733 um) with ``--aspect-limit 1.1``
     - ``check_utilization.py``
     - ``FAIL aspect ratio 1.243 at most 1.1``

The normal steps passed on the same inputs, with ``SLVT share 9.5% at most 35%``, ``aspect ratio 1.243 at most
1.3`` and ``utilization 56.65% within 1 point of 56%``, and the x check passed 16 of 16 on the real RTL.

Unchecked
---------

The layer and supply-pin parts of the floorplan check were not run on a layout that breaks them. The altered
databases were made by hand in scratch sessions and are not kept.

``tests/run_all.sh`` was not run as a whole, because it starts ``make ci-flow``. Its new steps were run one at a
time with the same helpers.
