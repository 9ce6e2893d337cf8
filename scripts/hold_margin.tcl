# Hold margin by endpoint: counts the endpoints of the signed database whose hold slack lies under a bound, by clock
# and by unit, at one corner and in one mode in its sign-off form (the functional mode with scan_en held at 0, or
# the shift mode with scan_en free), with the clock tree propagated (::clock_tree_built, which the SDC's port
# budgets read; without it the clocks stay ideal). It also splits each of those endpoints into clock skew and data
# path.
#
#   HOLD_MARGIN_ODB=... HOLD_MARGIN_SPEF=... [HOLD_MARGIN_CORNER=FF] [HOLD_MARGIN_MODE=func] \
#     [HOLD_MARGIN_SDC=constraints/MODE.sdc] [HOLD_MARGIN_BOUND_PS=10] [HOLD_MARGIN_OUT=build/hold_margin] \
#     openroad -no_splash -exit -threads 4 scripts/hold_margin.tcl
#
# It first checks what the count covers. A register (a flop, a latch or an SRAM) counts as timed when its clock pin
# has early and late arrivals of both edges, since one without them drops out of the count unseen. The script
# prints "registers timed: N of M" and, when N is short of M, a FAIL line, and exits 1. The endpoint count itself
# is a report that make hold-margin judges. HOLD_MARGIN_SPEF=none times without wire parasitics, for a database
# that has no extraction yet. Missing inputs, a corner without exactly one Liberty file for each cell group and an
# endpoint line it cannot parse stop it with an error.
set project [file normalize [file join [file dirname [info script]] ..]]

proc required { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "hold margin: $name is not set"
  }
  if { ![file readable $::env($name)] } {
    error "hold margin: $name names $::env($name), which cannot be read"
  }
  return $::env($name)
}

proc optional { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set odb [required HOLD_MARGIN_ODB]
if { [optional HOLD_MARGIN_SPEF ""] eq "none" } {
  set spef none
} else {
  set spef [required HOLD_MARGIN_SPEF]
}
set corner [optional HOLD_MARGIN_CORNER FF]
set mode [optional HOLD_MARGIN_MODE func]
set sdc [optional HOLD_MARGIN_SDC $project/constraints/$mode.sdc]
set bound [optional HOLD_MARGIN_BOUND_PS 10]
set out_dir [optional HOLD_MARGIN_OUT $project/build/hold_margin]
if { $corner ni {SS TT FF} } {
  error "hold margin: corner $corner is not SS, TT or FF"
}
if { $mode ni {func shift} } {
  error "hold margin: mode $mode is not func or shift"
}
if { ![string is double -strict $bound] || $bound <= 0 } {
  error "hold margin: bound $bound ps is not a positive number"
}
file mkdir $out_dir

source [file join [file dirname [info script]] corner_liberty.tcl]
set libs [corner_liberty $corner "hold margin"]

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
if { $spef ne "none" } {
  read_spef $spef
}
if { ![file readable $sdc] } {
  error "hold margin: the SDC $sdc cannot be read"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc

set summary [open $out_dir/hold_${mode}_${corner}.txt w]
proc say { stream text } {
  puts $text
  puts $stream $text
}

# registers with a clock arrival, by the clocks that reach them
proc arrives { pin } {
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set time [get_property $pin $property]
    if { ![string is double -strict $time] || abs($time) > 1e20 } {
      return 0
    }
  }
  return 1
}

set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if { ![arrives $pin] } {
    lappend unclocked [get_full_name $pin]
  }
}
say $summary "registers timed: [expr { [llength $registers] - [llength $unclocked] }] of [llength $registers]"
foreach clock [all_clocks] {
  set pins [all_registers -clock [get_name $clock] -clock_pins]
  set timed 0
  foreach pin $pins {
    incr timed [arrives $pin]
  }
  say $summary "  [get_name $clock]: $timed of [llength $pins]"
}
if { [llength $unclocked] } {
  say $summary "FAIL [llength $unclocked] registers have no clock arrival in the $mode mode at $corner\
    ([file tail $sdc]), among them [join [lrange [lsort $unclocked] 0 2] {, }]"
  close $summary
  exit 1
}

set report $out_dir/hold_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound -format end \
  > $report

# endpoints by clock group, by 2 ps bin and by unit
set counts {}
set units {}
set group ""
set worst ""
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^min_delay/hold group (\S+)$} $line -> group] } {
    continue
  }
  if { [regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] } {
    if { $slack >= $bound } {
      continue
    }
    regexp {^(\S+)} $line -> endpoint
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    set bin [expr { $slack < 0 ? "negative" : [expr { int($slack / 2) * 2 }] }]
    dict incr counts [list $group $bin]
    regexp {^([^./\[]+)} $endpoint -> unit
    dict incr units $unit
    continue
  }
  if { [regexp {\((MET|VIOLATED)\)} $line] } {
    error "hold margin: endpoint line not understood: $line"
  }
}
close $stream

set none_found [regexp -line {^No paths found\.$} [exec cat $report]]
if { $worst eq "" && !$none_found } {
  error "hold margin: no endpoint and no 'No paths found' in $report"
}
set parasitics [expr { $spef eq "none" ? "no parasitics" : [file tail $spef] }]
say $summary "hold slack under $bound ps at $corner in the $mode mode, [file tail $odb] with $parasitics"
say $summary "worst hold slack under the bound: [expr { $worst eq "" ? "none" : "$worst ps" }]"
set total 0
foreach key [lsort -dictionary [dict keys $counts]] {
  lassign $key clock bin
  set label [expr { $bin eq "negative" ? "below 0" : "$bin to [expr { $bin + 2 }] ps" }]
  say $summary "  $clock $label: [dict get $counts $key]"
  incr total [dict get $counts $key]
}
say $summary "endpoints under $bound ps: $total"
foreach unit [lsort [dict keys $units]] {
  say $summary "  $unit: [dict get $units $unit]"
}

# each endpoint under the bound split into the clock skew and the data path, and the worst paths in full
# skew is the capture clock's arrival less the launch clock's, and data the path from the launch clock pin
# A pin's arrival query times the design again, which frees the path ends, so they are read first.
set paths {}
foreach path_end [find_timing_paths -path_delay min -slack_max $bound -group_path_count 100000 -endpoint_path_count 1] {
  # the count above reads the report's slack to two decimals, so this does too
  set slack [format %.2f [sta::time_sta_ui [$path_end slack]]]
  if { $slack >= $bound } {
    continue
  }
  set start [get_property $path_end startpoint]
  lappend paths [dict create endpoint [get_full_name [$path_end pin]] slack $slack \
    launch [get_property [get_property $path_end startpoint_clock] full_name] \
    capture [get_property [get_property $path_end endpoint_clock] full_name] \
    edge [sta::time_sta_ui [[$path_end target_clk_edge] time]] \
    capture_latency [sta::time_sta_ui [$path_end target_clk_delay]] \
    arrival [sta::time_sta_ui [$path_end data_arrival_time]] \
    required [sta::time_sta_ui [$path_end data_required_time]] \
    hold_time [sta::time_sta_ui [$path_end margin]] \
    start [get_full_name $start] port [get_property $start is_port] \
    first_arrival [get_property [lindex [get_property $path_end points] 0] arrival]]
}

set table [open $out_dir/hold_${mode}_${corner}_paths.csv w]
puts $table "endpoint,launch,capture,slack,launch_latency,capture_latency,skew,data,hold_time,uncertainty_less_crpr"
set classes {}
foreach path $paths {
  dict with path {
    # a port launches at the reference register's clock arrival, which the input delay counts from
    if { $port } {
      set launch "$launch port"
      set launch_latency [expr { $first_arrival - $edge }]
    } else {
      set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock"]
      set launch_latency [expr { [get_property $clock_pin arrival_min_rise] - $edge }]
    }
    set skew [expr { $capture_latency - $launch_latency }]
    set data [expr { $arrival - $edge - $launch_latency }]
    set uncertainty [expr { $required - $edge - $capture_latency - $hold_time }]
    puts $table [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $endpoint $launch $capture \
      $slack $launch_latency $capture_latency $skew $data $hold_time $uncertainty]
    dict lappend classes "$launch to $capture" [list $slack $skew $data]
  }
}
close $table
set found [tcl::mathop::+ 0 {*}[lmap {class rows} $classes { llength $rows }]]
if { $found != $total } {
  error "hold margin: $found paths under the bound against $total endpoints in $report"
}
say $summary "by launch and capture clock: count, worst slack, mean skew, mean data path (ps)"
dict for {class rows} $classes {
  set skews [lmap row $rows { lindex $row 1 }]
  set datas [lmap row $rows { lindex $row 2 }]
  say $summary [format "  %s: %d, %.2f, %.2f, %.2f" $class [llength $rows] \
    [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] \
    [expr { [tcl::mathop::+ {*}$skews] / [llength $rows] }] [expr { [tcl::mathop::+ {*}$datas] / [llength $rows] }]]
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 2 > $out_dir/hold_${mode}_${corner}_worst.rpt
close $summary
