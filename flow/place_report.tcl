source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# congestion from a trial global route, not saved
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
