# clocks
create_clock -name clk -period 1017.25 [get_ports clk]
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_pins reg_clk_divider/QN]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have only a typical view and take 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# root driver, the one that the block's own SDC gives its clock pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
