source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow clock_procs.tcl]
set project [file normalize [file join [file dirname [info script]] ..]]

if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 961 "the hold census reads one corner at a time, not $::env(CORNERS)"
}
set stage [expr { [env_var_exists_and_non_empty HOLD_CENSUS_STAGE] ? $::env(HOLD_CENSUS_STAGE) : "6_final" }]
set out_dir [expr { [env_var_exists_and_non_empty HOLD_CENSUS_DIR] ? $::env(HOLD_CENSUS_DIR) : "$project/build/hold_census" }]
file mkdir $out_dir

# checks of the inputs
# Each check stops the run with its own message. They are run once on bad inputs before the real ones, and the
# census stops if a bad input gets through.
proc chain_elements { text } {
  set chains {}
  set chain ""
  set in_elements 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { [regexp {^"name": "(chain[0-9]+)",$} $line -> name] } {
      set chain $name
      dict set chains $chain {length -1 elements {}}
    } elseif { [regexp {^"length": ([0-9]+),$} $line -> length] } {
      dict set chains $chain length $length
    } elseif { $line eq "\"elements\": \[" } {
      set in_elements 1
    } elseif { $in_elements && [regexp {^\]$} $line] } {
      set in_elements 0
    } elseif { $in_elements } {
      if { ![regexp {^\{"name": "((?:[^"\\]|\\.)+)", "kind": "(flop|lockup)", "clock": "([a-z_]+)", "parity": [01]\},?$} \
              $line -> name kind clock] } {
        error "scan chain line not understood: $line"
      }
      set name [string map {\\\\ \\ \\\" \"} $name]
      dict with chains $chain {
        lappend elements [list $name $kind $clock]
      }
    }
  }
  if { [dict size $chains] == 0 } {
    error "no scan chain found"
  }
  dict for {chain entry} $chains {
    set flops [llength [lsearch -all -index 1 [dict get $entry elements] flop]]
    if { $flops != [dict get $entry length] } {
      error "$chain lists $flops flops against a length of [dict get $entry length]"
    }
  }
  return $chains
}

proc logged_hold_buffers { logs } {
  set total 0
  foreach log $logs {
    set stream [open $log]
    set found [regexp -all -inline {\[INFO RSZ-0032\] Inserted ([0-9]+) hold buffers} [read $stream]]
    close $stream
    if { [llength $found] != 2 } {
      error "[file tail $log] has [expr { [llength $found] / 2 }] hold repair summaries, not one"
    }
    incr total [lindex $found 1]
  }
  return $total
}

proc check_count { found logged } {
  if { $found != $logged } {
    error "$found hold buffers in the database against $logged in the repair logs"
  }
}

proc expect_failure { label script pattern } {
  if { ![catch { uplevel 1 $script } message] } {
    utl::error FLW 962 "self-test $label: a bad input passed"
  }
  if { ![string match $pattern $message] } {
    utl::error FLW 963 "self-test $label failed with another message: $message"
  }
  puts "self-test $label: refused ($message)"
}

set bad_log [file join $out_dir self_test_repair.log]
set stream [open $bad_log w]
puts $stream {[INFO RSZ-0046] Found 12 endpoints with hold violations.}
close $stream
expect_failure "unparsed chain line" {
  chain_elements "\"name\": \"chain0\",\n\"length\": 1,\n\"elements\": \[\n{\"name\": \"a\", \"kind\": \"flip\"}\n\]"
} "scan chain line not understood*"
expect_failure "short chain" {
  chain_elements "\"name\": \"chain0\",\n\"length\": 2,\n\"elements\": \[\n{\"name\": \"a\", \"kind\": \"flop\", \"clock\": \"clk\", \"parity\": 0}\n\]"
} "chain0 lists 1 flops against a length of 2"
expect_failure "no repair summary" { logged_hold_buffers [list $bad_log] } "*0 hold repair summaries*"
expect_failure "count mismatch" { check_count 4921 4922 } "4921 hold buffers in the database against 4922*"
file delete $bad_log

# design and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set tag ${stage}_$corner
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted (6_final.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set ::clock_tree_built 1
source $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# hold buffers
# The resizer names each hold buffer hold<N> from a counter of its own, and nothing else in the flow uses the prefix.
set block [ord::get_db_block]
set hold_names {}
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] } {
      utl::error FLW 964 "[$inst getName] is a $master, not a buffer"
    }
    lappend hold_names [$inst getName]
  }
}
set repair_logs [list $::env(LOG_DIR)/4_1_cts.log]
if { $stage ne "4_cts" } {
  lappend repair_logs $::env(LOG_DIR)/5_1_grt.log
}
check_count [llength $hold_names] [logged_hold_buffers $repair_logs]
puts "hold buffers: [llength $hold_names] in $stage.odb, as logged by RSZ-0032 in [lmap log $repair_logs { file tail $log }]"

# buffers the tree step added, when its census has been written
set tree_names {}
if { $stage ne "4_cts" && [file exists $out_dir/buffers_4_cts_$corner.tsv] } {
  set stream [open $out_dir/buffers_4_cts_$corner.tsv]
  gets $stream
  while { [gets $stream line] >= 0 } {
    dict set tree_names [lindex [split $line "\t"] 0] 1
  }
  close $stream
}

# path classes
set macro_master fakeram_256x64
proc port_group { name } {
  foreach {group pattern} {
    scan_in {scan_in*} scan_en {scan_en} reset {rst_n} register_port {axi_* reg_rst_n} strobes {strb_*}
    observation {obs_*} estimate {est_ready}
  } {
    foreach item $pattern {
      if { [string match $item $name] } {
        return $group
      }
    }
  }
  return other_port
}

proc path_class { start end start_clock end_clock } {
  global macro_master
  if { [string first / $start] < 0 } {
    return [list port [port_group $start]]
  }
  if { [string first / $end] < 0 } {
    return [list other output_port]
  }
  set cell [get_property [sta::find_instance [file dirname $end]] ref_name]
  set pin [file tail $end]
  if { $cell eq $macro_master } {
    return [list macro [regsub {\[[0-9]+\]$} $pin {}]]
  }
  if { ([string match SDFH* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D") } {
    return [list scan $start_clock-$end_clock]
  }
  if { $start_clock eq "clk" && $end_clock eq "clk" } {
    return [list functional $cell/$pin]
  }
  if { $start_clock eq "reg_clk" && $end_clock eq "reg_clk" } {
    return [list reg_clk $cell/$pin]
  }
  if { $start_clock ne $end_clock && $start_clock ne "" && $end_clock ne "" } {
    return [list crossing $start_clock-$end_clock]
  }
  return [list other $cell/$pin]
}

proc clock_pin { inst_name } {
  foreach pin_name {CLK clk} {
    set pin [sta::find_pin $inst_name/$pin_name]
    if { $pin ne "NULL" && $pin ne "" } {
      return $pin
    }
  }
  return ""
}

proc clock_leaf { inst_name } {
  set pin [clock_pin $inst_name]
  return [expr { $pin eq "" ? "-" : [get_full_name [get_nets -of_objects $pin]] }]
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# startpoint, endpoint, clocks, times in ps and the hold buffers of one path
proc path_figures { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property $path_end startpoint_clock]
  set start_clock [expr { $start_clock eq "" ? "" : [get_name $start_clock] }]
  set end_clock [get_property $path_end endpoint_clock]
  set end_clock [expr { $end_clock eq "" ? "" : [get_name $end_clock] }]
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [ps [$path_end data_arrival_time]]
  set required [ps [$path_end data_required_time]]
  set hold_time [ps [$path_end margin]]
  set slack [ps [$path_end slack]]

  # delay of each run of hold buffers, from the first input to the last output
  set buffers {}
  set buffer_delay 0.0
  set run_start ""
  set run_end ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if { [regexp {^(hold[0-9]+)/A$} $pin_name -> buffer] } {
      lappend buffers $buffer
      if { $run_start eq "" } {
        set run_start $time
      }
    } elseif { [regexp {^hold[0-9]+/Y$} $pin_name] } {
      set run_end $time
    } elseif { $run_start ne "" } {
      set buffer_delay [expr { $buffer_delay + $run_end - $run_start }]
      set run_start ""
    }
  }

  # clock arrival difference, both edges late, so that the derate does not open a skew of its own
  # The arrival queries below can move the timer's paths, so the path end is not read after them.
  if { [string first / $start] >= 0 } {
    set start_inst [file dirname $start]
    set launch_pin [get_full_name [clock_pin $start_inst]]
    set launch [get_property [sta::find_pin $launch_pin] arrival_min_rise]
    set launch_late [late_arrival $launch_pin]
  } else {
    set start_inst $start
    set launch_late $launch
  }
  set end_inst [file dirname $end]
  set capture_pin [expr { [string first / $end] < 0 ? "" : [clock_pin $end_inst] }]
  set skew [expr { $capture_pin eq "" ? 0.0 : [late_arrival [get_full_name $capture_pin]] - $launch_late }]
  set data_delay [expr { $arrival - $launch }]
  return [dict create start $start end $end start_clock $start_clock end_clock $end_clock \
    slack $slack launch $launch need [expr { $required - $launch }] hold_time $hold_time \
    skew $skew data_delay $data_delay buffer_delay $buffer_delay \
    intrinsic [expr { $data_delay - $buffer_delay }] buffers $buffers \
    launch_leaf [expr { [string first / $start] < 0 ? "-" : [clock_leaf $start_inst] }] \
    capture_leaf [expr { [string first / $end] < 0 ? "-" : [clock_leaf $end_inst] }]]
}

proc format_ps { value } {
  return [format %.1f $value]
}

# paths through each hold buffer
set columns {buffer added class detail start end start_clock end_clock slack launch need hold_time skew data_delay
  buffer_delay intrinsic path_buffers launch_leaf capture_leaf endpoints classes}
set buffer_stream [open $out_dir/buffers_$tag.tsv w]
puts $buffer_stream [join $columns "\t"]
set endpoint_stream [open $out_dir/endpoints_$tag.tsv w]
puts $endpoint_stream [join {buffer class detail endpoint slack} "\t"]
set class_buffers [dict create]
set class_endpoints [dict create]
set records [dict create]
foreach name [lsort -dictionary $hold_names] {
  set path_ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 200 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
  set added [expr { [dict size $tree_names] == 0 ? "-" : ([dict exists $tree_names $name] ? "tree" : "route") }]
  if { [llength $path_ends] == 0 } {
    puts $buffer_stream [join [list $name $added unconstrained - - - - - - - - - - - - - - - - 0 -] "\t"]
    dict lappend class_buffers unconstrained $name
    continue
  }
  set classes {}
  set worst ""
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    lassign [path_class $start $end [expr { $start_clock eq "" ? "" : [get_name $start_clock] }] \
               [expr { $end_clock eq "" ? "" : [get_name $end_clock] }]] class detail
    set slack [ps [$path_end slack]]
    puts $endpoint_stream [join [list $name $class $detail $end [format_ps $slack]] "\t"]
    dict set class_endpoints $class $end 1
    lappend classes $class
    if { $worst eq "" || $slack < [lindex $worst 1] } {
      set worst [list $path_end $slack $class $detail]
    }
  }
  lassign $worst path_end slack class detail
  set figures [path_figures $path_end]
  dict set records $name [dict merge $figures [dict create class $class detail $detail]]
  dict lappend class_buffers $class $name
  set row [list $name $added $class $detail]
  foreach key {start end start_clock end_clock} {
    lappend row [dict get $figures $key]
  }
  foreach key {slack launch need hold_time skew data_delay buffer_delay intrinsic} {
    lappend row [format_ps [dict get $figures $key]]
  }
  lappend row [llength [dict get $figures buffers]] [dict get $figures launch_leaf] [dict get $figures capture_leaf] \
    [llength $path_ends] [join [lsort -unique $classes] ,]
  puts $buffer_stream [join $row "\t"]
}
close $buffer_stream
close $endpoint_stream

# scan chain hops
# A hop runs from one chain element's clock pin to the next element's scan input (SI of a flop, D of a lockup
# latch). Its buffers are the hold buffers on the worst hold path of that hop.
set stream [open $::env(RESULTS_DIR)/scan_chains.json]
set chains [chain_elements [read $stream]]
close $stream
set hop_stream [open $out_dir/hops_$tag.tsv w]
puts $hop_stream [join {chain position launch capture launch_clock capture_clock launch_leaf capture_leaf cross_leaf
  slack need hold_time skew data_delay intrinsic buffers scan_buffers x y} "\t"]
set hops {}
set buffer_hop [dict create]
dict for {chain entry} $chains {
  set elements [dict get $entry elements]
  for { set position 1 } { $position < [llength $elements] } { incr position } {
    lassign [lindex $elements [expr { $position - 1 }]] launch_db launch_kind launch_clock
    lassign [lindex $elements $position] capture_db capture_kind capture_clock
    set launch [sta_name $launch_db]
    set capture [sta_name $capture_db]
    set data_pin $capture/[expr { $capture_kind eq "flop" ? "SI" : "D" }]
    set path_ends [find_timing_paths -from [sta::find_pin $launch/CLK] -to [sta::find_pin $data_pin] -path_delay min \
                     -group_path_count 1 -endpoint_path_count 1]
    if { [llength $path_ends] == 0 } {
      utl::error FLW 965 "no hold path from $launch/CLK to $data_pin"
    }
    set figures [path_figures [lindex $path_ends 0]]
    set launch_leaf [clock_leaf $launch]
    set capture_leaf [clock_leaf $capture]
    set scan_buffers 0
    foreach buffer [dict get $figures buffers] {
      if { [dict exists $records $buffer] && [dict get $records $buffer class] eq "scan" } {
        incr scan_buffers
        dict set buffer_hop $buffer [llength $hops]
      }
    }
    set box [[$block findInst $capture_db] getBBox]
    set hop [dict merge $figures [dict create chain $chain position $position launch_name $launch capture_name $capture \
      launch_clock $launch_clock capture_clock $capture_clock launch_leaf $launch_leaf capture_leaf $capture_leaf \
      cross_leaf [expr { $launch_leaf ne $capture_leaf }] scan_buffers $scan_buffers kinds "$launch_kind $capture_kind" \
      x [ord::dbu_to_microns [$box xMin]] y [ord::dbu_to_microns [$box yMin]]]]
    lappend hops $hop
    set row [list $chain $position $launch $capture $launch_clock $capture_clock $launch_leaf $capture_leaf \
      [dict get $hop cross_leaf]]
    foreach key {slack need hold_time skew data_delay intrinsic} {
      lappend row [format_ps [dict get $figures $key]]
    }
    lappend row [llength [dict get $figures buffers]] $scan_buffers [dict get $hop x] [dict get $hop y]
    puts $hop_stream [join $row "\t"]
  }
}
close $hop_stream

# summary
set summary [open $out_dir/summary_$tag.txt w]
proc say { text } {
  global summary
  puts $text
  puts $summary $text
}
proc mean { values } {
  if { [llength $values] == 0 } {
    return -
  }
  return [format %.1f [expr { [tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]]
}
proc median { values } {
  if { [llength $values] == 0 } {
    return -
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr { [llength $sorted] / 2 }]]]
}

say "census of $stage.odb, $corner corner, $parasitics, [llength $hold_names] hold buffers"
say [format "%-14s %8s %9s %10s %10s %10s %10s %10s %12s" class buffers endpoints "skew med" "need med" "hold med" \
  "rest med" "intr med" "skew>intr"]
set register_buffers 0
set skew_caused 0
set skew_caused_need 0
foreach class {scan functional reg_clk crossing port macro other unconstrained} {
  set names [expr { [dict exists $class_buffers $class] ? [dict get $class_buffers $class] : {} }]
  set endpoint_count [expr { [dict exists $class_endpoints $class] ? [dict size [dict get $class_endpoints $class]] : 0 }]
  set skews {}
  set needs {}
  set holds {}
  set intrinsics {}
  set rests {}
  set over 0
  foreach name $names {
    if { ![dict exists $records $name] } {
      continue
    }
    set record [dict get $records $name]
    lappend skews [dict get $record skew]
    lappend needs [dict get $record need]
    lappend holds [dict get $record hold_time]
    lappend intrinsics [dict get $record intrinsic]
    lappend rests [expr { [dict get $record need] - [dict get $record skew] - [dict get $record hold_time] }]
    if { [dict get $record skew] > [dict get $record intrinsic] } {
      incr over
    }
    if { [string first / [dict get $record start]] >= 0 && $class ne "macro" } {
      incr register_buffers
      if { [dict get $record skew] > [dict get $record intrinsic] } {
        incr skew_caused
      }
    }
  }
  say [format "%-14s %8d %9d %10s %10s %10s %10s %10s %12d" $class [llength $names] $endpoint_count [median $skews] \
    [median $needs] [median $holds] [median $rests] [median $intrinsics] $over]
}

# class details
say ""
say "buffers by class and detail"
set details [dict create]
dict for {name record} $records {
  dict lappend details "[dict get $record class] [dict get $record detail]" $record
}
foreach key [lsort [dict keys $details]] {
  set group [dict get $details $key]
  say [format "  %-40s %6d  skew %6s  need %6s  without buffers %6s" $key [llength $group] \
    [median [lmap record $group { dict get $record skew }]] [median [lmap record $group { dict get $record need }]] \
    [median [lmap record $group { dict get $record intrinsic }]]]
}
set mixed 0
set stream [open $out_dir/buffers_$tag.tsv]
gets $stream
while { [gets $stream line] >= 0 } {
  if { [string first , [lindex [split $line "\t"] end]] >= 0 } {
    incr mixed
  }
}
close $stream
say "buffers whose paths reach endpoints of more than one class: $mixed"

# tree
say ""
say "register-to-register buffers (macro endpoints left out): $register_buffers, of which $skew_caused sit on a worst\
 path whose capture clock is later than its launch clock by more than the path's delay without hold buffers"

# scan hops and leaves
say ""
set hop_count [llength $hops]
set cross 0
set cross_buffered 0
set same_buffered 0
set cross_buffers 0
set same_buffers 0
set cross_late 0
set cross_early 0
set cross_early_buffers 0
set cross_late_buffers 0
foreach hop $hops {
  set count [dict get $hop scan_buffers]
  if { [dict get $hop cross_leaf] } {
    incr cross
    incr cross_buffers $count
    if { $count > 0 } {
      incr cross_buffered
    }
    if { [dict get $hop skew] > 0 } {
      incr cross_late
      incr cross_late_buffers $count
    } else {
      incr cross_early
      incr cross_early_buffers $count
    }
  } else {
    incr same_buffers $count
    if { $count > 0 } {
      incr same_buffered
    }
  }
}
set hop_buffers [expr { $cross_buffers + $same_buffers }]
say "scan hops: $hop_count, $cross between different leaves ($cross_buffered buffered, $cross_buffers buffers),\
 [expr { $hop_count - $cross }] on one leaf ($same_buffered buffered, $same_buffers buffers)"
say "hops between leaves with the capture leaf later: $cross_late ($cross_late_buffers buffers),\
 earlier or equal: $cross_early ($cross_early_buffers buffers)"
say "scan buffers on a chain hop: $hop_buffers of [llength [expr { [dict exists $class_buffers scan] ? [dict get $class_buffers scan] : {} }]]"
set cross_skews {}
set cross_intrinsics {}
set same_intrinsics {}
foreach hop $hops {
  if { [dict get $hop cross_leaf] } {
    lappend cross_skews [dict get $hop skew]
    lappend cross_intrinsics [dict get $hop intrinsic]
  } else {
    lappend same_intrinsics [dict get $hop intrinsic]
  }
}
say "cross-leaf hops: skew median [median $cross_skews] ps, mean [mean $cross_skews] ps, delay without hold buffers\
 median [median $cross_intrinsics] ps; same-leaf hops: delay without hold buffers median [median $same_intrinsics] ps"

# leaves along each chain
# A leaf's arrival is the mean late arrival at the clock pins of its chain flops.
set leaf_times [dict create]
dict for {chain entry} $chains {
  foreach element [dict get $entry elements] {
    lassign $element name kind
    if { $kind eq "flop" } {
      dict lappend leaf_times [clock_leaf [sta_name $name]] [late_arrival [sta_name $name]/CLK]
    }
  }
}
set leaf_arrival [dict map {leaf times} $leaf_times { mean $times }]
# leaf changes, changes to a later leaf and wire of one chain order
proc order_figures { order } {
  global leaf_arrival
  set changes 0
  set later 0
  set wire 0.0
  for { set index 1 } { $index < [llength $order] } { incr index } {
    lassign [lindex $order [expr { $index - 1 }]] - - previous_leaf previous_x previous_y
    lassign [lindex $order $index] - - leaf x y
    if { $leaf ne $previous_leaf } {
      incr changes
      if { [dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $previous_leaf] } {
        incr later
      }
    }
    set wire [expr { $wire + abs($x - $previous_x) + abs($y - $previous_y) }]
  }
  return [list $changes $later $wire]
}

# flops of one leaf, nearest first from the given point
proc leaf_walk { members x y } {
  set walk {}
  while { [llength $members] > 0 } {
    set best 0
    set best_distance Inf
    for { set index 0 } { $index < [llength $members] } { incr index } {
      lassign [lindex $members $index] - - - member_x member_y
      set distance [expr { abs($member_x - $x) + abs($member_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $members $best]
    lappend walk $flop
    lassign $flop - - - x y
    set members [lreplace $members $best $best]
  }
  return $walk
}

# Both proposals keep each chain's flops, its length and its clock order, so the lockup latches stay where they
# are, and visit each leaf once. The first takes the leaves in the order they are first met today, the second from
# the latest clock arrival to the earliest, and both walk a leaf nearest flop first.
say ""
say [format "%-8s %6s %7s %22s %22s %22s" chain flops leaves "today" "first met" "latest first"]
say [format "%-8s %6s %7s %22s %22s %22s" "" "" "" "changes later wire" "changes later wire" "changes later wire"]
set totals [dict create]
foreach label {today first_met latest_first} {
  foreach key {changes later wire} {
    dict set totals $label,$key 0
  }
}
dict for {chain entry} $chains {
  set flops {}
  foreach element [dict get $entry elements] {
    lassign $element name kind clock
    if { $kind ne "flop" } {
      continue
    }
    set box [[$block findInst $name] getBBox]
    lappend flops [list $name $clock [clock_leaf [sta_name $name]] \
      [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }

  set first_met {}
  set latest_first {}
  set clock_order {}
  foreach flop $flops {
    if { [lindex $flop 1] ni $clock_order } {
      lappend clock_order [lindex $flop 1]
    }
  }
  foreach clock $clock_order {
    set leaves {}
    foreach flop $flops {
      if { [lindex $flop 1] eq $clock } {
        dict lappend leaves [lindex $flop 2] $flop
      }
    }
    set ranked [lsort -real -decreasing -index 1 [lmap leaf [dict keys $leaves] { list $leaf [dict get $leaf_arrival $leaf] }]]
    foreach {label leaf_order} [list first_met [dict keys $leaves] latest_first [lmap item $ranked { lindex $item 0 }]] {
      set order [set $label]
      set last [expr { [llength $order] ? [lindex $order end] : [lindex $flops 0] }]
      foreach leaf $leaf_order {
        set walk [leaf_walk [dict get $leaves $leaf] [lindex $last 3] [lindex $last 4]]
        lappend order {*}$walk
        set last [lindex $walk end]
      }
      set $label $order
    }
  }

  set row [list $chain [llength $flops] [llength [lsort -unique [lmap flop $flops { lindex $flop 2 }]]]]
  foreach {label order} [list today $flops first_met $first_met latest_first $latest_first] {
    lassign [order_figures $order] changes later wire
    dict incr totals $label,changes $changes
    dict incr totals $label,later $later
    dict set totals $label,wire [expr { [dict get $totals $label,wire] + $wire }]
    lappend row [format "%7d %5d %8.0f" $changes $later $wire]
  }
  say [format "%-8s %6d %7d %22s %22s %22s" {*}$row]
}
say [format "%-22s %22s %22s %22s" total [format "%7d %5d %8.0f" {*}[lmap key {changes later wire} { dict get $totals today,$key }]] \
  [format "%7d %5d %8.0f" {*}[lmap key {changes later wire} { dict get $totals first_met,$key }]] \
  [format "%7d %5d %8.0f" {*}[lmap key {changes later wire} { dict get $totals latest_first,$key }]]]

# estimate of the re-ordered chains
# Buffers per hop are taken from today's flop hops of the same kind: one leaf, a change to an earlier or equal
# leaf, or a change to a later one. The hops to and from the lockup latches are left as they are.
set same_rate [expr { ($hop_count - $cross) ? double($same_buffers) / ($hop_count - $cross) : 0.0 }]
set early_rate [expr { $cross_early ? double($cross_early_buffers) / $cross_early : 0.0 }]
set late_rate [expr { $cross_late ? double($cross_late_buffers) / $cross_late : 0.0 }]
say [format "buffers per hop today: %.3f on one leaf, %.3f on a change to an earlier or equal leaf, %.3f on a change\
 to a later leaf" $same_rate $early_rate $late_rate]
foreach label {today first_met latest_first} {
  set changes [dict get $totals $label,changes]
  set later [dict get $totals $label,later]
  set same_hops [expr { $hop_count - $changes }]
  set estimate [expr { $same_hops * $same_rate + ($changes - $later) * $early_rate + $later * $late_rate }]
  say [format "%-13s %5d leaf changes (%d to a later leaf), about %.0f scan hop buffers" $label $changes $later $estimate]
}
say "scan hop buffers counted today: $hop_buffers"

# buffers left after the capture clock moves earlier by shift ps
# Each worst path is counted once, with as many buffers as its shortfall over the repair margin asks at the
# class's mean delay per buffer. Paths share buffers, so the model is scaled to today's count.
proc shift_estimate { class shift { detail * } } {
  global records
  set paths [dict create]
  set buffer_delay 0.0
  set buffer_count 0
  dict for {name record} $records {
    if { [dict get $record class] ne $class || ![string match $detail [dict get $record detail]] } {
      continue
    }
    dict set paths "[dict get $record start] [dict get $record end]" $record
    set buffer_delay [expr { $buffer_delay + [dict get $record buffer_delay] }]
    incr buffer_count [llength [dict get $record buffers]]
  }
  if { $buffer_count == 0 } {
    return {0 0}
  }
  set per_buffer [expr { $buffer_delay / $buffer_count }]
  set model 0
  set estimate 0
  dict for {key record} $paths {
    set base [expr { [dict get $record need] + 5.0 - [dict get $record intrinsic] }]
    incr model [expr { int(ceil(max(0.0, $base) / $per_buffer)) }]
    incr estimate [expr { int(ceil(max(0.0, $base - $shift) / $per_buffer)) }]
  }
  return [list $model $estimate]
}

say ""
foreach {class detail shift} {crossing * 25 crossing * 10 macro * 20 macro * 40 port * 15 port * 30 functional * 10} {
  lassign [shift_estimate $class $shift $detail] model estimate
  set count [llength [expr { [dict exists $class_buffers $class] ? [dict get $class_buffers $class] : {} }]]
  set scaled [expr { $model ? round(double($count) * $estimate / $model) : 0 }]
  say "$class: $count buffers, model $model at today's clocks and $estimate with the capture clock $shift ps earlier,\
 so about $scaled buffers"
}

# macros against their access registers
say ""
set registers [register_clock_pins]
foreach macro_name [macro_names] {
  set access [mean_late_arrival [access_pins $macro_name $registers]]
  set macro [late_arrival $macro_name/clk]
  set count 0
  set skews {}
  set holds {}
  dict for {name record} $records {
    if { [dict get $record class] eq "macro" && [file dirname [dict get $record end]] eq $macro_name } {
      incr count
      lappend skews [dict get $record skew]
      lappend holds [dict get $record hold_time]
    }
  }
  say [format "macro %s lead %.1f ps (access %.1f, macro %.1f), %d buffers, skew median %s ps, hold time median %s ps" \
    $macro_name [expr { $access - $macro }] $access $macro $count [median $skews] [median $holds]]
}

# clk against reg_clk
lassign [crossing_registers $registers] clk_pins reg_clk_pins
set clk_mean [mean_late_arrival $clk_pins]
set reg_clk_mean [mean_late_arrival $reg_clk_pins]
say [format "crossing registers: clk %d at %.1f ps, reg_clk %d at %.1f ps, clk mean minus reg_clk mean %.1f ps" \
  [llength $clk_pins] $clk_mean [llength $reg_clk_pins] $reg_clk_mean [expr { $clk_mean - $reg_clk_mean }]]
foreach clock {clk reg_clk} {
  say [format "mean clock arrival of %s: %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $summary
