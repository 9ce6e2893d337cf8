# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is left free rather than held high, so that the clock gates pass the clock to every register and
# scan_en's own paths to the SE pins and the scan_out gates are timed at the shift period.

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have only a typical view and take 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# on clk
set core_inputs [get_ports {obs_valid obs_i* obs_q* obs_link* obs_tap* obs_symbol* obs_pilot strb_symbol
    strb_slot rst_n est_ready scan_en scan_in*}]
set core_outputs [get_ports {obs_ready est_valid est_i* est_q* est_var* est_link* est_tap* est_pilot rpt_*
    scan_out*}]
set clk_arrival [at_mean_arrival clk]
set_input_delay {*}$clk_arrival -min 0 $core_inputs
set_input_delay {*}$clk_arrival -max 4000 $core_inputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs
set_output_delay {*}$clk_arrival -max 4000 $core_outputs

# on reg_clk
set register_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready reg_rst_n}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set reg_clk_arrival [at_mean_arrival reg_clk]
set_input_delay {*}$reg_clk_arrival -min 0 $register_inputs
set_input_delay {*}$reg_clk_arrival -max 4000 $register_inputs
set_output_delay {*}$reg_clk_arrival -min 0 $register_outputs
set_output_delay {*}$reg_clk_arrival -max 4000 $register_outputs
