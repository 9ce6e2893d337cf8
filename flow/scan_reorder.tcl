set block [ord::get_db_block]
set chain_count 8
set chains_file $::env(RESULTS_DIR)/scan_chains.json

set leaf_order $::env(SCAN_REORDER)
if { $leaf_order ni {first latest} } {
  set leaf_order latest
}

source [file join [file dirname [info script]] scan_chains_json.tcl]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# Flops of one leaf from the start point, nearest first, then shortened by reversing runs. An empty end leaves
# the path open.
proc leaf_path { flops start end } {
  set rest $flops
  set path {}
  set point $start
  while { [llength $rest] > 0 } {
    set best 0
    for { set index 1 } { $index < [llength $rest] } { incr index } {
      if { [distance $point [lindex $rest $index 1]] < [distance $point [lindex $rest $best 1]] } {
        set best $index
      }
    }
    set point [lindex $rest $best 1]
    lappend path [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }

  set count [llength $path]
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set improved 0
    for { set first 0 } { $first < $count - 1 } { incr first } {
      for { set last [expr { $first + 1 }] } { $last < $count } { incr last } {
        set before [expr { $first == 0 ? $start : [lindex $path [expr { $first - 1 }] 1] }]
        set head [lindex $path $first 1]
        set tail [lindex $path $last 1]
        set change [expr { [distance $before $tail] - [distance $before $head] }]
        if { $last < $count - 1 || $end != {} } {
          set after [expr { $last == $count - 1 ? $end : [lindex $path [expr { $last + 1 }] 1] }]
          set change [expr { $change + [distance $head $after] - [distance $tail $after] }]
        }
        if { $change < 0 } {
          set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $path
}

# Scan inputs on a net, each with the pin to rewire. A run of buffers that leads only to the scan input
# moves with it, and a buffer with other loads stays where it is.
proc scan_loads { net gate { depth 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { ([string match SDF* $master] && $pin == "SI") || ([string match DLL* $master] && $pin == "D")
         || ($inst == $gate && $pin == "A") } {
      lappend found [list $inst $iterm]
    } elseif { [regexp {^(BUF|HB)} $master] && $depth < 16 } {
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      set inputs [lsearch -all -exact [lmap load [$output getITerms] { $load isInputSignal }] 1]
      set dedicated [expr { [llength $inputs] == 1 && [llength [$output getBTerms]] == 0 }]
      foreach load [scan_loads $output $gate [expr { $depth + 1 }]] {
        lappend found [expr { $dedicated ? [list [lindex $load 0] $iterm] : $load }]
      }
    }
  }
  return $found
}

# whether a leaf's group (elements with their centres) holds a flop that is not a spare
proc leaf_has_logic { group } {
  foreach item $group {
    if { ![string match spare_* [[lindex $item 0 0] getName]] } {
      return 1
    }
  }
  return 0
}

# wire from centre to centre, leaf changes and changes to a later leaf
proc chain_figures { in_buffer elements gate arrival } {
  set wire 0
  set changes 0
  set later 0
  set point [centre $in_buffer]
  set previous {}
  foreach element $elements {
    lassign $element inst kind
    set wire [expr { $wire + [distance $point [centre $inst]] }]
    set point [centre $inst]
    if { $kind == "lockup" } {
      set previous {}
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if { $previous != {} && $leaf != $previous } {
      incr changes
      if { [dict get $arrival $leaf] > [dict get $arrival $previous] } {
        incr later
      }
    }
    set previous $leaf
  }
  set wire [expr { $wire + [distance $point [centre $gate]] }]
  return [list [ord::dbu_to_microns $wire] $changes $later]
}

# clock port of each element, as the stitch found it
set clock_of [dict create]
set stream [open $chains_file]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*\{"name": "((?:[^"\\]|\\.)+)", "kind": "(?:flop|lockup)", "clock": "([a-z_]+)"} $line -> name clock] } {
    dict set clock_of [string map {\\\\ \\ \\\" \"} $name] $clock
  }
}
close $stream

# chains as they are, from the scan_in buffers
# The netlist gives the order, not the chain file, which an earlier run of this step may have rewritten.
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_buffer [$block findInst scan_in_buffer_$chain]
  set gate [$block findInst scan_out_gate_$chain]
  if { $in_buffer == "NULL" || $gate == "NULL" } {
    utl::error FLW 936 "chain $chain has no scan_in buffer or scan_out gate"
  }
  set net [[$in_buffer findITerm Y] getNet]
  set elements {}
  while { 1 } {
    set loads [scan_loads $net $gate]
    if { [llength $loads] != 1 } {
      utl::error FLW 937 "chain $chain: [$net getName] has [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] inst entry
    if { $inst == $gate } {
      break
    }
    if { ![dict exists $clock_of [$inst getName]] } {
      utl::error FLW 938 "[$inst getName] on chain $chain is not in $chains_file"
    }
    if { [string match DLL* [[$inst getMaster] getName]] } {
      lappend elements [list $inst lockup [dict get $clock_of [$inst getName]] $entry $net]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list $inst flop [dict get $clock_of [$inst getName]] $entry $net]
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend chains [list $chain $in_buffer $gate [list $entry $net] $elements]
}

# late clock arrival of each leaf, over its scan flops
estimate_parasitics -placement
set leaf_pins [dict create]
foreach definition $chains {
  foreach element [lindex $definition 4] {
    lassign $element inst kind
    if { $kind == "flop" } {
      dict lappend leaf_pins [[$inst findITerm CLK] getNet] [sta_name [$inst getName]]/CLK
    }
  }
}
set arrival [dict create]
dict for {leaf pins} $leaf_pins {
  dict set arrival $leaf [mean_late_arrival $pins]
}

# new order
# Each segment between lockup latches keeps its flops and visits each of its leaves once. A lockup latch
# follows the new last flop of its segment, on that flop's leaf net and beside it, so that the two share
# their clock.
set ordered {}
set totals {0 0 0 0 0 0}
foreach definition $chains {
  lassign $definition chain in_buffer gate gate_input elements
  set before [chain_figures $in_buffer $elements $gate $arrival]

  set segments {}
  set latches {}
  set segment {}
  foreach element $elements {
    if { [lindex $element 1] == "lockup" } {
      lappend segments $segment
      lappend latches $element
      set segment {}
    } else {
      lappend segment $element
    }
  }
  lappend segments $segment

  set order {}
  set point [centre $in_buffer]
  foreach segment $segments latch [concat $latches [list {}]] {
    set groups [dict create]
    foreach element $segment {
      dict lappend groups [[[lindex $element 0] findITerm CLK] getNet] [list $element [centre [lindex $element 0]]]
    }
    set leaves [dict keys $groups]
    if { $leaf_order == "latest" } {
      set keyed [lmap leaf $leaves { list $leaf [dict get $arrival $leaf] }]
      set leaves [lmap item [lsort -real -decreasing -index 1 $keyed] { lindex $item 0 }]
    }
    # The chain's first flop takes its scan input from a port, so it is a port register and must lie within 30 ps
    # of the mean clock arrival. The latest leaf is often a spare flop's own buffer, about 40 ps late, so the
    # chain starts on the logic leaf whose arrival is nearest the mean over the segment's flops.
    if { [llength $order] == 0 } {
      set weighted 0.0
      set flop_count 0
      dict for {leaf group} $groups {
        set weighted [expr { $weighted + [dict get $arrival $leaf] * [llength $group] }]
        incr flop_count [llength $group]
      }
      set mean [expr { $weighted / $flop_count }]
      set first_leaf -1
      set first_gap 0.0
      foreach leaf $leaves index [lsearch -all $leaves *] {
        if { ![leaf_has_logic [dict get $groups $leaf]] } {
          continue
        }
        set gap [expr { abs([dict get $arrival $leaf] - $mean) }]
        if { $first_leaf < 0 || $gap < $first_gap } {
          set first_leaf $index
          set first_gap $gap
        }
      }
      if { $first_leaf > 0 } {
        set leaves [linsert [lreplace $leaves $first_leaf $first_leaf] 0 [lindex $leaves $first_leaf]]
      }
    }

    for { set index 0 } { $index < [llength $leaves] } { incr index } {
      set end {}
      if { $index + 1 < [llength $leaves] } {
        set next [dict get $groups [lindex $leaves [expr { $index + 1 }]]]
        set x [expr { [tcl::mathop::+ {*}[lmap item $next { lindex $item 1 0 }]] / [llength $next] }]
        set y [expr { [tcl::mathop::+ {*}[lmap item $next { lindex $item 1 1 }]] / [llength $next] }]
        set end [list $x $y]
      } elseif { $latch == {} } {
        set end [centre $gate]
      }
      foreach item [leaf_path [dict get $groups [lindex $leaves $index]] $point $end] {
        lappend order [lindex $item 0]
        set point [lindex $item 1]
      }
    }

    if { $latch != {} } {
      set latch_inst [lindex $latch 0]
      set launch [lindex $order end 0]
      set leaf [[$launch findITerm CLK] getNet]
      set clock_pin [$latch_inst findITerm CLK]
      if { [$clock_pin getNet] != $leaf } {
        $clock_pin disconnect
        $clock_pin connect $leaf
      }
      set box [$launch getBBox]
      $latch_inst setLocation [$box xMax] [$box yMin]
      $latch_inst setPlacementStatus PLACED
      lappend order $latch
    }
  }

  # stitch in the new order
  set net [[$in_buffer findITerm Y] getNet]
  set parity 0
  set listed {}
  foreach element $order {
    lassign $element inst kind clock entry source
    if { $source != $net } {
      $entry disconnect
      $entry connect $net
    }
    lappend listed [list [$inst getName] $kind $clock $parity]
    if { $kind == "flop" } {
      set parity [expr { 1 - $parity }]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  lassign $gate_input entry source
  if { $source != $net } {
    $entry disconnect
    $entry connect $net
  }

  set after [chain_figures $in_buffer $order $gate $arrival]
  set totals [lmap total $totals value [concat $before $after] { expr { $total + $value } }]
  utl::info FLW 939 [format "chain %d re-ordered by %s leaf: %d to %d leaf changes, %d to %d to a later leaf, %.0f to %.0f um of chain wire" \
    $chain $leaf_order [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] \
    [lindex $before 0] [lindex $after 0]]
  set length [llength [lsearch -all -index 1 $listed flop]]
  lappend ordered [list $chain scan_in\[$chain\] scan_out\[$chain\] $length $parity [$gate getName] $listed]
}
lassign $totals wire_before changes_before later_before wire_after changes_after later_after
utl::info FLW 947 [format "scan chains re-ordered by %s leaf: %d to %d leaf changes, %d to %d to a later leaf, %.0f to %.0f um of chain wire" \
  $leaf_order $changes_before $changes_after $later_before $later_after $wire_before $wire_after]

# chain definitions, in the stitch's format
write_chains_json $chains_file [$block getName] $ordered
