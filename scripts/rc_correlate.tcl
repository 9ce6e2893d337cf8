set results $::env(RESULTS_DIR)
set project [file normalize [file dirname [info script]]/..]
set out_dir [expr {[info exists ::env(RC_DIR)] ? $::env(RC_DIR) : "$project/build/rc"}]
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : $::env(LAYER_PARASITICS_FILE)}]
set stage $::env(RC_STAGE)
set label [expr {[info exists ::env(RC_LABEL)] ? $::env(RC_LABEL) : "before"}]
file mkdir $out_dir

# one corner per session
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  error "load exactly one corner (CORNERS=slow or CORNERS=fast), not '$::env(CORNERS)'"
}
set check [dict get {slow max fast min} $corner]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# parasitics and constraints
# The routed database is timed on its extraction with the port budgets taken afresh from its own clock
# arrivals, as sign-off does. The global-routed one keeps the budgets the flow wrote at that stage.
switch -- $stage {
  grt {
    read_db $results/5_1_grt.odb
    read_sdc $results/5_1_grt.sdc
    source $rc_file
    if { ![grt::have_routes] } { error "5_1_grt.odb holds no global routes" }
    estimate_parasitics -global_routing
    set source "global-route estimate with [file tail $rc_file]"
  }
  route {
    read_db $results/5_2_route_drt.odb
    read_spef $results/5_2_route_drt.spef
    set ::clock_tree_built 1
    source $project/constraints/func.sdc
    set_propagated_clock [all_clocks]
    set source "extraction 5_2_route_drt.spef"
  }
  default { error "RC_STAGE must be grt or route, not '$stage'" }
}
utl::info FLW 964 "$stage at $corner ($check), $source"
report_worst_slack -$check -digits 2
report_tns -$check -digits 2

# worst path to every endpoint
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if { [llength $ends] == 0 } { error "no constrained endpoint at $corner" }
set table_path $out_dir/slack_${label}_${stage}_${corner}.csv
set table [open $table_path w]
puts $table "endpoint,check,slack_ps,arrival_ps,required_ps,launch_clock_ps,capture_clock_ps,startpoint"
foreach end $ends {
  set path [$end path]
  set start [$path start_path]
  if { $start eq "NULL" } { set start $path }
  set values {}
  foreach seconds [list [$end slack] [$end data_arrival_time] [$end data_required_time]] {
    lappend values [format %.3f [sta::time_sta_ui $seconds]]
  }

  # launch clock at the clock pin of the starting register, empty for a port
  set launch ""
  set start_pin [$start pin]
  if { ![$start_pin is_top_level_port] } {
    foreach pin [get_pins -of_objects [$start_pin instance]] {
      if { [get_property $pin direction] eq "input" && [sta::is_clock $pin] } {
        set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $check]
        if { $clock_path ne "NULL" } { set launch [format %.3f [sta::time_sta_ui [$clock_path arrival]]] }
        break
      }
    }
  }
  lappend values $launch [format %.3f [sta::time_sta_ui [$end target_clk_delay]]]
  puts $table "\"[get_full_name [$end pin]]\",$check,[join $values ,],\"[get_full_name $start_pin]\""
}
close $table
utl::info FLW 965 "[llength $ends] endpoints written to $table_path"
