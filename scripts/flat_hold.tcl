set project [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc required { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flat hold: $name is not set"
  }
  if { ![file isfile $::env($name)] || ![file readable $::env($name)] } {
    error "flat hold: $name names $::env($name), which cannot be read"
  }
  return [file normalize $::env($name)]
}

proc optional { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set netlist [required FLAT_HOLD_NETLIST]
set spef [required FLAT_HOLD_SPEF]
set corner [optional FLAT_HOLD_CORNER FF]
set out_dir [file normalize [optional FLAT_HOLD_OUT $project/build/flat_hold]]
set session [optional FLAT_HOLD_SESSION ""]
if { $corner ni {SS TT FF} } {
  error "flat hold: corner $corner is not SS, TT or FF"
}
if { $session ni {"" alone flat coincident} } {
  error "flat hold: session $session is not alone, flat or coincident"
}
file mkdir $out_dir

source [file join [file dirname [info script]] corner_liberty.tcl]
set libs [corner_liberty $corner "flat hold"]

set stem $out_dir/${corner}
set paths_per_class 5
set classes {{clk to clk} {reg_clk to clk} {clk to reg_clk} {reg_clk to reg_clk} {input ports} {output ports} other}
set summary_classes {{clk to clk} {reg_clk to clk} {clk to reg_clk} {reg_clk to reg_clk} {input ports} other
  {changed class} all {output ports}}

# name of a port bit as the top's register names carry it
proc port_label { name } {
  if { [regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit] } {
    return ${base}_$bit
  }
  return $name
}

proc ps { seconds } {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# early and late arrival of each clock edge at a pin, in ps
proc clock_times { pin } {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock _ mark
        if { $mark eq $edge } {
          dict set times $clock $edge $side [ps $seconds]
        }
      }
    }
  }
  return $times
}

proc mean_arrival { times clock } {
  return [expr { ([dict get $times $clock rise min] + [dict get $times $clock rise max]) / 2.0 }]
}

# one path of report_checks -format full_clock_expanded -fields input_pin
proc read_path { text pins } {
  set path [dict create crpr "" slack "" launch_clock "" capture_clock "" launch_pin "" capture_pin ""]
  set section launch
  set edge_time 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> _ time clock edge] } {
      if { [dict get $path ${section}_clock] eq "" } {
        dict set path ${section}_clock $clock
        dict set path ${section}_edge $edge
        set edge_time $time
      }
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] (\S+) \(.+\)$} $line -> _ time pin] } {
      if { [dict get $path ${section}_pin] eq "" && [dict exists $pins $pin] } {
        dict set path ${section}_pin $pin
        dict set path ${section}_arrival [format %.3f [expr { $time - $edge_time }]]
      }
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism$} $line -> crpr] } {
      dict set path crpr $crpr
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(clock source latency|clock uncertainty|library hold time|input external delay|output external delay|clock network delay \((propagated|ideal)\))$} $line] } {
      continue
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line] } {
      set section capture
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+data required time$} $line] } {
      continue
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack] } {
      dict set path slack $slack
    } elseif { [regexp {^(Startpoint|Endpoint): |^\s+\(.*\)$|^Path (Group|Type): |^\s*Delay\s+Time\s+Description$|^-+$|^$} $line] } {
      continue
    } else {
      error "flat hold: path report line not understood: $line"
    }
  }
  if { [dict get $path slack] eq "" || [dict get $path crpr] eq "" || [dict get $path capture_clock] eq "" } {
    error "flat hold: path report without slack, reconvergence pessimism or capture clock:\n$text"
  }
  return $path
}

proc tail_of { file } {
  set stream [open $file]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  return [join [lrange $lines end-9 end] "\n"]
}

proc read_lines { file } {
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

proc read_table { file } {
  set rows {}
  set stream [open $file]
  foreach line [split [string trimright [read $stream]] "\n"] {
    lappend rows [split $line "\t"]
  }
  close $stream
  return $rows
}

if { $session ne "" } {
  suppress_msg 1212
  foreach lib $libs {
    read_liberty $lib
  }
  set link_make_black_boxes 0
  read_verilog $netlist

  if { $session eq "alone" } {
    link_design malchin_kct
    read_spef $spef

    # The SDC's port budgets leave out the clock pins of the block masters that OpenROAD's database lists. sta has
    # no database, so the SRAM is named here as that list. Without it the budgets reference another register, 0.2 ps
    # off sign-off's at FF.
    namespace eval ::ord {
      proc get_db {} { return ::ord::database }
      proc database { method } { return ::ord::library }
      proc library { method } { return ::ord::sram }
      proc sram { method } { return [dict get {isBlock 1 getName fakeram_256x64} $method] }
    }

    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $project/constraints/func.sdc
    set prefix ""
  } else {
    read_verilog [required FLAT_HOLD_TOP]
    link_design kct_top
    read_spef -path u_kct $spef
    read_spef [required FLAT_HOLD_TOP_SPEF]
    read_sdc $project/scripts/flat_top.sdc
    source /opt/signoff/sdc.tcl
    set prefix u_kct/
  }

  # A driver may lack parasitics only where its net has no load, or, at the top, where the net stays outside the
  # block. Anything else means a SPEF that does not fit the netlist.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {unannotated {} partially {}}
  set kind ""
  foreach line [split [string trimright $text] "\n"] {
    if { [regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $line -> kind] } {
      set kind [lindex $kind 0]
    } elseif { $kind ne "" && [regexp {^ (\S+)$} $line -> driver] } {
      dict lappend missing $kind $driver
    } elseif { $kind ne "partially" || ![regexp {^  \S+$} $line] } {
      error "flat hold: parasitic annotation line not understood: $line"
    }
  }
  if { [llength [dict get $missing partially]] } {
    error "flat hold: drivers with parasitics for only some of their loads: [dict get $missing partially]"
  }
  set stream [open $stem.${session}_unannotated.txt w]
  foreach driver [dict get $missing unannotated] {
    if { [llength [get_ports -quiet $driver]] } {
      set net [get_nets -quiet $driver]
      set pin [get_ports $driver]
    } else {
      set pin [get_pins $driver]
      set net [get_nets -quiet -of_objects $pin]
    }
    set loads {}
    if { [llength $net] && $net ne "NULL" } {
      foreach load [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
        if { $load ne $pin } {
          lappend loads [get_full_name $load]
        }
      }
    }
    set outside [expr { $prefix ne "" && ![string match $prefix* $driver] }]
    if { [llength $loads] && (!$outside || [lsearch -glob $loads $prefix*] >= 0) } {
      error "flat hold: $driver drives [llength $loads] loads, such as [lindex $loads 0], but has no parasitics"
    }
    if { !$outside } {
      puts $stream [string range $driver [string length $prefix] end]
    }
  }
  close $stream

  # leaf pins behind the block's clock pins
  set clock_pins {}
  foreach clock {clk reg_clk} {
    set loads [get_pins -quiet -of_objects [get_nets $prefix$clock] -filter "direction == input"]
    if { [llength $loads] == 0 } {
      error "flat hold: no load on the block's $clock pin"
    }
    dict set clock_pins $clock $loads
  }
  report_checks -path_delay min -format end > /dev/null

  # The coincident variant delays the block's clk pin by the divider's clock to output, so that both pins see
  # one edge. The annotation replaces the net arcs from the root, so each keeps its own wire delay on top.
  if { $session eq "coincident" } {
    set divider [clock_times [get_pins reg_clk_divider/QN]]
    set root [clock_times [get_pins reg_clk_divider/CLK]]
    set offset [expr { [mean_arrival $divider reg_clk] - [mean_arrival $root clk] }]
    foreach load [dict get $clock_pins clk] {
      set arc [get_timing_edges -from [get_ports clk] -to $load]
      if { [llength $arc] != 1 } {
        error "flat hold: no single net arc from the root to [get_full_name $load]"
      }
      foreach side {min max} {
        foreach edge {rise fall} {
          set delay [expr { [get_property $arc delay_${side}_$edge] + $offset }]
          set_assigned_delay -net -$side -$edge -from [get_ports clk] -to $load $delay
        }
      }
    }
    report_checks -path_delay min -format end > /dev/null
  }
  if { $session ne "alone" } {
    set stream [open $stem.${session}_divider.tsv w]
    foreach {label pin clock} {root reg_clk_divider/CLK clk divider reg_clk_divider/QN reg_clk} {
      set times [clock_times [get_pins $pin]]
      puts $stream [join [list $label [dict get $times $clock rise min] [dict get $times $clock rise max]] "\t"]
    }
    puts $stream [join [list added [expr { $session eq "coincident" ? [format %.3f $offset] : 0 }]] "\t"]
    close $stream
  }

  # Top port registers are clocked at the mean arrival of the block's registers, so that the port paths compare
  # with the block's budgets. Each leaf net of the top's port tree is given the delay that is still missing.
  if { $session ne "alone" } {
    set means {}
    dict for {clock registers} [::clock_arrival::latencies fakeram_256x64] {
      set times {}
      dict for {pin corners} $registers {
        if { [string match u_kct/* [get_full_name $pin]] } {
          lappend times [lindex [dict values $corners] 0]
        }
      }
      if { [llength $times] == 0 } {
        error "flat hold: no block register on $clock"
      }
      dict set means $clock [ps [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
    set stream [open $stem.${session}_clocks.tsv w]
    foreach clock {clk reg_clk} {
      set target [dict get $means $clock]
      set leaves [get_cells -quiet ${clock}_ports_leaf_*]
      if { [llength $leaves] == 0 } {
        error "flat hold: no leaf of the $clock port tree"
      }
      set registers {}
      foreach leaf $leaves {
        set output [get_pins -of_objects $leaf -filter "direction == output"]
        set delay [expr { $target - [mean_arrival [clock_times $output] $clock] }]
        if { $delay < 0 } {
          error "flat hold: the $clock port tree reaches [get_full_name $leaf] after the block's mean arrival"
        }
        foreach register [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
          set_assigned_delay -net -from $output -to $register $delay
          lappend registers $register
        }
      }
      report_checks -path_delay min -format end > /dev/null
      set arrivals [lmap register $registers { mean_arrival [clock_times $register] $clock }]
      puts $stream [format "%s\t%.3f\t%d\t%.3f\t%.3f" $clock $target [llength $registers] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $stream
  }

  # mean arrival with and without the SRAM clock pins, and the register that the budgets reference
  if { $session eq "alone" } {
    set stream [open $stem.alone_clocks.tsv w]
    foreach clock {clk reg_clk} {
      set row [list $clock]
      foreach skip {{} fakeram_256x64} {
        set times [lmap corners [dict values [dict get [::clock_arrival::latencies $skip] $clock]] {
          lindex [dict values $corners] 0 }]
        lappend row [ps [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]] [llength $times]
      }
      set reference [lindex [array get ::clock_arrival::chosen $clock,*] 1]
      lappend row [get_full_name $reference] [format %.3f [mean_arrival [clock_times $reference] $clock]]
      puts $stream [join $row "\t"]
    }
    close $stream
  }

  # clock edges at the block's pins
  set pins {}
  set stream [open $stem.${session}_pins.tsv w]
  dict for {clock loads} $clock_pins {
    foreach load $loads {
      dict set pins [get_full_name $load] $clock
      set times [clock_times $load]
      foreach edge {rise fall} {
        if { ![dict exists $times $clock $edge max] } {
          error "flat hold: no $edge of $clock reaches [get_full_name $load]"
        }
        puts $stream [join [list $clock $edge [get_full_name $load] [dict get $times $clock $edge min] \
          [dict get $times $clock $edge max] [format %.3f [get_property $load slew_max_$edge]]] "\t"]
      }
    }
  }
  close $stream

  # worst hold path of each endpoint
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
  set records {}
  set endpoints {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set launch [get_property $end startpoint_clock]
    set launch [expr { $launch eq "" ? "none" : [get_name $launch] }]
    set capture [get_property $end endpoint_clock]
    set capture [expr { $capture eq "" ? "none" : [get_name $capture] }]
    set slack [format %.3f [get_property $end slack]]
    if { $session eq "alone" } {
      set key $endpoint
      if { [string first / $endpoint] < 0 } {
        set key port:[port_label $endpoint]
        set class {output ports}
      } elseif { [string first / $startpoint] < 0 } {
        set class {input ports}
      } else {
        set class "$launch to $capture"
      }
    } elseif { [string match u_kct/* $endpoint] } {
      set key [string range $endpoint 6 end]
      if { [string match launch_*/* $startpoint] } {
        set class {input ports}
      } elseif { [string match u_kct/* $startpoint] } {
        set class "$launch to $capture"
      } else {
        set class other
      }
    } elseif { [regexp {^capture_(\w+)/D$} $endpoint -> label] } {
      set key port:$label
      set class {output ports}
    } else {
      continue
    }
    if { $class ni $classes } {
      set class other
    }
    dict set records $key [list $class $slack $startpoint $launch $capture]
    dict set endpoints $key [get_property $end endpoint]
  }
  if { [dict size $records] == 0 } {
    error "flat hold: the $session session found no endpoint in the block"
  }
  set stream [open $stem.$session.tsv w]
  dict for {key record} $records {
    puts $stream [join [list $key {*}$record] "\t"]
  }
  close $stream

  # full reports of the worst paths of each class, and of the endpoints that an earlier session names
  set detail {}
  foreach class $classes {
    set ranked {}
    dict for {key record} $records {
      if { [lindex $record 0] eq $class } {
        lappend ranked [list $key [lindex $record 1]]
      }
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr { 2 * $paths_per_class - 1 }]] {
      dict set detail [lindex $entry 0] 1
    }
  }
  foreach file [glob -nocomplain $stem.*.worst] {
    foreach key [read_lines $file] {
      if { [dict exists $records $key] } {
        dict set detail $key 1
      }
    }
  }
  set stream [open $stem.$session.worst w]
  set rows [open $stem.${session}_paths.tsv w]
  set report [open $stem.${session}_paths.rpt w]
  foreach key [dict keys $detail] {
    sta::redirect_string_begin
    report_checks -path_delay min -format full_clock_expanded -fields input_pin -digits 3 \
      -to [dict get $endpoints $key]
    set text [sta::redirect_string_end]
    puts $report $text
    set path [read_path $text $pins]
    if { abs([dict get $path slack] - [lindex [dict get $records $key] 1]) > 0.002 } {
      error "flat hold: the report of $key gives a slack of [dict get $path slack], not [lindex [dict get $records $key] 1]"
    }
    puts $stream $key
    set fields {}
    foreach field {launch_clock launch_edge launch_pin launch_arrival capture_clock capture_edge capture_pin \
        capture_arrival crpr slack} {
      lappend fields [expr { [dict exists $path $field] && [dict get $path $field] ne "" ? [dict get $path $field] : "-" }]
    }
    puts $rows [join [list $key {*}$fields] "\t"]
  }
  close $stream
  close $rows
  close $report
  puts "$session: [dict size $records] endpoints, [dict size $detail] paths reported"
  exit
}

# sessions, one a process
foreach file [glob -nocomplain $stem.*] {
  file delete $file
}
set top $out_dir/kct_top.v
set top_spef $out_dir/kct_top.spef
if { [catch { exec python3 $project/scripts/flat_top.py $netlist $top --spef $spef $top_spef } message] } {
  error "flat hold: the top netlist could not be written: $message"
}
set ::env(FLAT_HOLD_TOP) $top
set ::env(FLAT_HOLD_TOP_SPEF) $top_spef
foreach session {flat coincident alone} {
  set ::env(FLAT_HOLD_SESSION) $session
  set log $stem.$session.log
  if { [catch { exec [info nameofexecutable] -no_splash -exit -threads 4 $script >& $log }] } {
    error "flat hold: the $session session stopped ($log):\n[tail_of $log]"
  }
}
unset ::env(FLAT_HOLD_SESSION)

# endpoints of each session by name
set slacks {}
set class_of {}
set paths {}
set pin_times {}
foreach session {alone flat coincident} {
  foreach row [read_table $stem.$session.tsv] {
    lassign $row key class slack
    dict set slacks $session $key $slack
    dict set class_of $session $key $class
  }
  foreach row [read_table $stem.${session}_paths.tsv] {
    dict set paths $session [lindex $row 0] [lrange $row 1 end]
  }
  foreach row [read_table $stem.${session}_pins.tsv] {
    lassign $row clock edge pin early late slew
    if { [dict exists $pin_times $session $clock $edge] } {
      lassign [dict get $pin_times $session $clock $edge] before_early before_late before_slew
      set early [expr { min($early, $before_early) }]
      set late [expr { max($late, $before_late) }]
      set slew [expr { max($slew, $before_slew) }]
    }
    dict set pin_times $session $clock $edge [list $early $late $slew]
  }
}

# the block's nets must carry the same parasitics flat as alone
set alone_missing [read_lines $stem.alone_unannotated.txt]
foreach session {flat coincident} {
  foreach driver [read_lines $stem.${session}_unannotated.txt] {
    if { $driver ni $alone_missing } {
      error "flat hold: $driver has parasitics alone but none in the $session session"
    }
  }
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0 }]
}

proc number { value } {
  return [expr { $value eq "" || $value eq "-" ? "-" : [format %.2f $value] }]
}

# clock edges at the block's pins that a path sees, less the reconvergence credit (negative in the reports)
proc pin_term { times path } {
  lassign $path launch_clock launch_edge - - capture_clock capture_edge - - crpr
  if { ![dict exists $times $launch_clock $launch_edge] || ![dict exists $times $capture_clock $capture_edge] } {
    return {}
  }
  lassign [dict get $times $launch_clock $launch_edge] launch_early launch_late
  lassign [dict get $times $capture_clock $capture_edge] capture_early capture_late
  set offset [expr { ($capture_early + $capture_late - $launch_early - $launch_late) / 2.0 }]
  set spread [expr { ($launch_late - $launch_early + $capture_late - $capture_early) / 2.0 + $crpr }]
  return [list $offset $spread]
}

set summary [open $stem.summary.txt w]
proc say { stream text } {
  puts $text
  puts $stream $text
}
say $summary "flat hold at $corner: [file tail $netlist] with [file tail $spef], func mode with scan_en at 0"
foreach session {alone flat coincident} {
  set values [dict values [dict get $slacks $session]]
  say $summary [format "%-10s %6d endpoints, worst %.3f ps" $session [llength $values] [tcl::mathfunc::min {*}$values]]
}

say $summary "\nclock at the first cell behind each of the block's clock pins, early and late arrival and late slew (ps)"
say $summary [format "%-10s %-8s %-5s %9s %9s %9s" session clock edge early late slew]
foreach session {alone flat coincident} {
  foreach clock {clk reg_clk} {
    foreach edge {rise fall} {
      lassign [dict get $pin_times $session $clock $edge] early late slew
      say $summary [format "%-10s %-8s %-5s %9.3f %9.3f %9.3f" $session $clock $edge $early $late $slew]
    }
  }
}
say $summary "\nclock edges at the top, early and late (ps)"
say $summary [format "%-10s %-8s %9s %9s" session point early late]
foreach session {flat coincident} {
  foreach row [read_table $stem.${session}_divider.tsv] {
    lassign $row label early late
    if { $label eq "added" } {
      say $summary [format "%-10s delay added to the clk pin %.3f" $session $early]
    } else {
      say $summary [format "%-10s %-8s %9.3f %9.3f" $session $label $early $late]
    }
  }
}
say $summary "\nblock alone, mean clock arrival at the registers with and without the SRAMs, and the register that the\
  budgets reference (ps)"
say $summary [format "%-8s %9s %6s %9s %6s %9s  %s" clock "with" count without count reference register]
foreach row [read_table $stem.alone_clocks.tsv] {
  lassign $row clock with with_count without without_count register reference
  say $summary [format "%-8s %9.3f %6d %9.3f %6d %9.3f  %s" $clock $with $with_count $without $without_count \
    $reference $register]
}
say $summary "\ntop port registers against the mean arrival of the block's registers (ps)"
say $summary [format "%-10s %-8s %9s %9s %9s %9s" session clock target registers lowest highest]
foreach session {flat coincident} {
  foreach row [read_table $stem.${session}_clocks.tsv] {
    say $summary [format "%-10s %-8s %9.3f %9d %9.3f %9.3f" $session {*}$row]
  }
}

set stream [open $stem.endpoints.tsv w]
puts $stream [join {endpoint class_alone class_flat class_coincident alone flat coincident} "\t"]
dict for {key slack} [dict get $slacks alone] {
  set row [list $key [dict get $class_of alone $key]]
  foreach session {flat coincident} {
    lappend row [expr { [dict exists $class_of $session $key] ? [dict get $class_of $session $key] : "-" }]
  }
  lappend row $slack
  foreach session {flat coincident} {
    lappend row [expr { [dict exists $slacks $session $key] ? [dict get $slacks $session $key] : "-" }]
  }
  puts $stream [join $row "\t"]
}
close $stream

foreach variant {flat coincident} {
  set matched {}
  set changes {}
  dict for {key slack} [dict get $slacks $variant] {
    if { [dict exists $slacks alone $key] } {
      set class [dict get $class_of $variant $key]
      set alone [dict get $slacks alone $key]
      if { $class ne [dict get $class_of alone $key] } {
        dict incr changes "[dict get $class_of alone $key] alone, $class $variant"
        set class {changed class}
      }
      set row [list $key $alone $slack [expr { $alone - $slack }]]
      dict lappend matched $class $row
      if { $class ne {output ports} } {
        dict lappend matched all $row
      }
    }
  }
  set alone_only [llength [lmap key [dict keys [dict get $slacks alone]] {
    expr { [dict exists $slacks $variant $key] ? [continue] : $key } }]]
  set variant_only [llength [lmap key [dict keys [dict get $slacks $variant]] {
    expr { [dict exists $slacks alone $key] ? [continue] : $key } }]]
  if { ![dict exists $matched all] } {
    error "flat hold: no endpoint of the $variant session matches one of the block alone"
  }

  say $summary "\n$variant against alone: [llength [dict get $matched all]] endpoints in the block matched,\
    $alone_only only alone, $variant_only only $variant; class of the worst path, loss is alone minus $variant (ps)"
  say $summary [format "%-19s %9s %9s %9s %8s %8s %8s %8s %8s" class endpoints "alone" $variant \
    "loss min" median max "alone<6" "$variant<6"]
  foreach class $summary_classes {
    if { ![dict exists $matched $class] } {
      continue
    }
    set rows [dict get $matched $class]
    set losses [lmap row $rows { lindex $row 3 }]
    set under_alone [llength [lmap row $rows { expr { [lindex $row 1] < 6 ? 1 : [continue] } }]]
    set under_variant [llength [lmap row $rows { expr { [lindex $row 2] < 6 ? 1 : [continue] } }]]
    say $summary [format "%-19s %9d %9.3f %9.3f %8.2f %8.2f %8.2f %8d %8d" $class [llength $rows] \
      [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
      [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]] \
      [tcl::mathfunc::min {*}$losses] [median $losses] [tcl::mathfunc::max {*}$losses] $under_alone $under_variant]
  }

  dict for {change count} $changes {
    say $summary [format "  changed class: %s, %d" $change $count]
  }

  # worst paths, with the edges at the block's pins
  puts $summary "\n$variant, worst paths of each class: the pin term is the capture clock's late arrival at its\
    pin less the launch clock's early one, less the reconvergence credit, $variant minus alone; offset is its\
    part from the mean edges and derate the rest; inside is the loss that the pin term leaves (ps)"
  puts $summary [format "%-19s %-60s %8s %8s %7s %8s %8s %7s %7s %7s %7s %7s" class endpoint alone $variant loss \
    launch capture crpr "crpr al" offset derate inside]
  foreach class $classes {
    if { ![dict exists $matched $class] } {
      continue
    }
    set shown 0
    foreach row [lsort -real -index 2 [dict get $matched $class]] {
      lassign $row key alone slack loss
      if { $shown == $paths_per_class } {
        break
      }
      if { ![dict exists $paths $variant $key] || ![dict exists $paths alone $key] } {
        continue
      }
      incr shown
      set path [dict get $paths $variant $key]
      set alone_path [dict get $paths alone $key]
      set term [pin_term [dict get $pin_times $variant] $path]
      set alone_term [pin_term [dict get $pin_times alone] $alone_path]
      if { [llength $term] && [llength $alone_term] && $class ni {{input ports} {output ports}} } {
        set offset [expr { [lindex $term 0] - [lindex $alone_term 0] }]
        set derate [expr { [lindex $term 1] - [lindex $alone_term 1] }]
        set inside [expr { $loss - $offset - $derate }]
      } else {
        lassign {- - -} offset derate inside
      }
      puts $summary [format "%-19s %-60s %8.3f %8.3f %7.2f %8s %8s %7s %7s %7s %7s %7s" $class $key $alone $slack \
        $loss [number [lindex $path 3]] [number [lindex $path 7]] [number [lindex $path 8]] \
        [number [lindex $alone_path 8]] [number $offset] [number $derate] [number $inside]]
    }
  }

  puts $summary "\n$variant, largest losses of each class (ps)"
  puts $summary [format "%-19s %-60s %8s %8s %7s" class endpoint alone $variant loss]
  foreach class [lrange $summary_classes 0 end-2] {
    if { ![dict exists $matched $class] } {
      continue
    }
    foreach row [lrange [lsort -real -decreasing -index 3 [dict get $matched $class]] 0 19] {
      puts $summary [format "%-19s %-60s %8.3f %8.3f %7.2f" $class {*}$row]
    }
  }
}
close $summary
