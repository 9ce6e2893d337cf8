source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)
source [file join [file dirname [info script]] .. flow clock_procs.tcl]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty CLOCK_REPORT_SPEF] } {
  read_spef $::env(CLOCK_REPORT_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 951 "the clock report reads one corner at a time, not $::env(CORNERS)"
}

# insertion delay and skew by clock
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# register latency by clock, the macros left out
set registers [register_clock_pins]
set by_clock [dict create]
foreach pin_name [dict keys $registers] {
  foreach clock [get_property [get_pins $pin_name] clocks] {
    dict lappend by_clock [get_name $clock] [late_arrival $pin_name]
  }
}
dict for {clock arrivals} $by_clock {
  set arrivals [lsort -real $arrivals]
  puts [format "CLOCK %s registers %s count %d earliest %.1f latest %.1f spread %.1f mean %.1f" $corner $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr { [lindex $arrivals end] - [lindex $arrivals 0] }] \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
}

# macros against their access registers
foreach macro_name [macro_names] {
  set access [mean_late_arrival [access_pins $macro_name $registers]]
  set macro [late_arrival $macro_name/clk]
  puts [format "CLOCK %s macro %s access %.1f macro %.1f lead %.1f" $corner $macro_name $access $macro \
    [expr { $access - $macro }]]
}

# registers between the two clocks
lassign [crossing_registers $registers] clk_pins reg_clk_pins
set clk_mean [mean_late_arrival $clk_pins]
set reg_clk_mean [mean_late_arrival $reg_clk_pins]
puts [format "CLOCK %s crossing clk %d registers %.1f reg_clk %d registers %.1f difference %.1f" $corner \
  [llength $clk_pins] $clk_mean [llength $reg_clk_pins] $reg_clk_mean [expr { $clk_mean - $reg_clk_mean }]]

# slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
