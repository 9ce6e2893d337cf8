set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)

# model: the LEF and the Liberty model around a top that passes every port through
if { $step == "model" } {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $views/malchin_kct.lef
  set master [[ord::get_db] findMaster malchin_kct]
  if { $master == "NULL" } {
    puts "FAIL the LEF has no macro malchin_kct"
    exit 1
  }
  puts [format "INFO LEF macro malchin_kct %.3f x %.3f um, %d pins" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
  read_liberty $views/malchin_kct_$corner.lib
  read_verilog $::env(CHECK_TOP)
  link_design malchin_kct_top
} else {
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  read_verilog $views/malchin_kct.v
  link_design malchin_kct
  read_spef $views/malchin_kct.spef
}

source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# every port constrained
set bare {}
foreach port [all_inputs -no_clocks] {
  if { [get_property $port slack_max] == "INF" && [get_property $port slack_min] == "INF" } {
    lappend bare [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if { [get_property $port slack_max] == "INF" && [get_property $port slack_min] == "INF" } {
    lappend bare [get_full_name $port]
  }
}
puts "INFO [llength $bare] ports with no timed path: [lrange [lsort $bare] 0 9]"

# port slack, setup and hold
set stream [open $::env(CHECK_REPORT) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $stream [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream

puts "DONE $step $corner"
