# Judges the ECO's setup sizes on the extraction, in a session of its own (flow/eco_sizing.tcl tells why). It
# reads the slow corner's libraries, the ECO's database, the SPEF of the routed database and the functional SDC,
# as sign-off reads them. ECO_JUDGE_SIZES lists the resized cells (name, old master, new master). Each is timed
# with both masters and keeps the one with the better worst slack through it and through the drivers of its
# inputs; the old master wins a tie. ECO_JUDGE_OUT gets a line for each cell (keep or revert, name, master) and
# the worst setup slack in ps with the chosen masters.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_procs.tcl]
source [file join $flow_dir eco_sizing.tcl]

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_JUDGE_ODB)
read_spef $::env(ECO_JUDGE_SPEF)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set out [open $::env(ECO_JUDGE_OUT).tmp w]
set sizes [open $::env(ECO_JUDGE_SIZES)]
foreach line [split [string trim [read $sizes]] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $new } {
    utl::error FLW 966 "$name is not a $new in the judged database"
  }
  set new_slack [eco_local_slack $inst]
  replace_cell [sta_name $name] $old
  set old_slack [eco_local_slack $inst]
  if { $new_slack != "" && ($old_slack == "" || $new_slack > $old_slack) } {
    replace_cell [sta_name $name] $new
    puts $out [list keep $name $new]
  } else {
    puts $out [list revert $name $old]
    utl::info FLW 967 [format "%s keeps %s: %s ps through it, against %s ps as %s" $name $old $old_slack $new_slack $new]
  }
}
close $sizes
# The worst slack is taken from the path ends: after replace_cell, report_worst_slack gave -880 ps where no path
# end had less than +16.6 ps.
set slack ""
foreach end [find_timing_paths -path_delay max -group_path_count 1] {
  set end_slack [get_property $end slack]
  if { $slack == "" || $end_slack < $slack } {
    set slack $end_slack
  }
}
if { $slack == "" } {
  utl::error FLW 969 "no timed path end"
}
puts $out [list slack $slack]
close $out
file rename -force $::env(ECO_JUDGE_OUT).tmp $::env(ECO_JUDGE_OUT)
utl::info FLW 968 [format "worst setup %.2f ps on the extraction" $slack]
report_checks -path_delay max -group_path_count 5 -format end
