# clocks
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name reg_clk -period 2034.5 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low only at sign-off, where the functional mode has no shift paths. The flow leaves it free so that
# the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have only a typical view and take 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# observation input, west
set observation_inputs [get_ports {obs_valid obs_i* obs_q* obs_link* obs_tap* obs_symbol* obs_pilot}]
set observation_outputs [get_ports obs_ready]
set_load 5 $observation_outputs

# strobes and core reset
set strobe_inputs [get_ports {strb_symbol strb_slot rst_n}]

# estimate output, east
set estimate_inputs [get_ports est_ready]
set estimate_outputs [get_ports {est_valid est_i* est_q* est_var* est_link* est_tap* est_pilot}]
set_load 5 $estimate_outputs

# link reports, east
set report_outputs [get_ports rpt_*]
set_load 20 $report_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_load 10 $scan_outputs

# register port, south
set register_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready reg_rst_n}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set_load 10 $register_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# on clk
set clk_arrival [at_mean_arrival clk]
set_input_delay {*}$clk_arrival -min 0 $observation_inputs
set_input_delay {*}$clk_arrival -max 410 $observation_inputs
set_output_delay {*}$clk_arrival -min 0 $observation_outputs
set_output_delay {*}$clk_arrival -max 410 $observation_outputs

set_input_delay {*}$clk_arrival -min 0 $strobe_inputs
set_input_delay {*}$clk_arrival -max 510 $strobe_inputs

set_input_delay {*}$clk_arrival -min 0 $estimate_inputs
set_input_delay {*}$clk_arrival -max 460 $estimate_inputs
set_output_delay {*}$clk_arrival -min 0 $estimate_outputs
set_output_delay {*}$clk_arrival -max 460 $estimate_outputs

set_output_delay {*}$clk_arrival -min 0 $report_outputs
set_output_delay {*}$clk_arrival -max 560 $report_outputs

set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_input_delay {*}$clk_arrival -max 510 $scan_inputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs
set_output_delay {*}$clk_arrival -max 510 $scan_outputs

# on reg_clk
set reg_clk_arrival [at_mean_arrival reg_clk]
set_input_delay {*}$reg_clk_arrival -min 0 $register_inputs
set_input_delay {*}$reg_clk_arrival -max 1000 $register_inputs
set_output_delay {*}$reg_clk_arrival -min 0 $register_outputs
set_output_delay {*}$reg_clk_arrival -max 1000 $register_outputs

# Flow only: sign-off holds scan_en at 0 in the functional mode and times its paths in the shift mode at 10 ns.
# Left free in the flow for the hold repair of the shift paths, scan_en would otherwise be timed for setup at the
# functional period: to the clock gates' and flops' SE pins, and to scan_out, whose AND gate with scan_en makes a
# port-to-port path of 510 + 510 ps in a 1,017 ps period. Its hold stays timed.
if {![info exists ::SIGNOFF_MODE]} {
    set_false_path -setup -from [get_ports scan_en]
}
