set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_procs.tcl]

# driver of a tree net and the net above it, through buffers and clock gates
proc tree_step { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        return [list [[$inst findITerm A] getNet] buffer [sta_name [$inst getName]]/[[$iterm getMTerm] getName]]
      }
      if { [string match ICG* $master] } {
        return [list [[$inst findITerm CLK] getNet] gate [sta_name [$inst getName]]/[[$iterm getMTerm] getName]]
      }
      return {}
    }
  }
  return {}
}

# spare flops
source [file join [file dirname [info script]] spares.tcl]
hang_spare_clocks $::spare_clock_ports

set registers [register_clock_pins]

# macro clocks
# each macro gets a branch of its own from the tree of its access registers, MACRO_CLOCK_LEAD ahead of their mean.
# the branch starts on an ungated net of that tree and is lengthened by delay stages.
# the port net itself is left out, because a branch from the port would load the whole tree with its wire.
set lead $::env(MACRO_CLOCK_LEAD)
set branch_delay 30.0
set macros {}
set macro_index 0
foreach {db_macro_name original_net} $::macro_clock_nets {
  set macro [$block findInst $db_macro_name]
  set macro_name [sta_name $db_macro_name]
  set access_pins [access_pins $macro_name $registers]
  if { [llength $access_pins] == 0 } {
    utl::error FLW 942 "no access register found for $macro_name"
  }
  set target [expr { [mean_late_arrival $access_pins] - $lead }]

  # leaf net shared by the most access registers
  set leaf_count [dict create]
  foreach name $access_pins {
    dict incr leaf_count [[[db_pin $name] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]

  # nets above the last clock gate carry the ungated clock, as the original net did
  set candidates {}
  set net [$block findNet $leaf]
  while { 1 } {
    set step [tree_step $net]
    if { $step == {} } {
      set root_net $net
      break
    }
    lassign $step above kind driver_pin
    if { $kind == "gate" } {
      set candidates {}
    } else {
      lappend candidates [list $net [late_arrival $driver_pin] [db_location [[db_pin $driver_pin] getInst]]]
    }
    set net $above
  }
  set original_root [$block findNet $original_net]
  while { [set step [tree_step $original_root]] != {} && [lindex $step 1] == "buffer" } {
    set original_root [lindex $step 0]
  }
  if { [$root_net getName] != [$original_root getName] } {
    utl::error FLW 943 "$macro_name was on [$original_root getName], its access registers are under [$root_net getName]"
  }

  set index 0
  for { set position 0 } { $position < [llength $candidates] } { incr position } {
    set error [expr { abs([lindex $candidates $position 1] + $branch_delay - $target) }]
    if { $error < abs([lindex $candidates $index 1] + $branch_delay - $target) } {
      set index $position
    }
  }
  set buffer [add_buffer macro_clock_$macro_index [lindex $candidates $index 0] [lindex $candidates $index 2] \
    BUFx12_ASAP7_75t_L]
  [$macro findITerm clk] connect [[$buffer findITerm Y] getNet]
  lappend macros [dict create name $macro_name inst $macro access $access_pins target $target \
    candidates $candidates index $index buffer $buffer stages 0 done 0]
  incr macro_index
}

# Each branch is tried on every candidate net, and the latest that does not arrive after the target is kept,
# because delay stages can only make a branch later. The branch drives a long wire to the macro row, and a fixed
# guess of its delay missed the lead by up to 120 ps once the leaf wires were estimated with the fitted resistance.
proc hang_branch { buffer candidate } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $candidate 0]
  move_buffer $buffer [lindex $candidate 2]
}

set updated {}
foreach entry $macros {
  dict with entry {
    set arrivals {}
    foreach candidate $candidates {
      hang_branch $buffer $candidate
      estimate_parasitics -placement
      lappend arrivals [late_arrival $name/clk]
    }
    set index -1
    for { set position 0 } { $position < [llength $candidates] } { incr position } {
      set arrival [lindex $arrivals $position]
      if { $arrival <= $target + 10 && ($index < 0 || $arrival > [lindex $arrivals $index]) } {
        set index $position
      }
    }
    if { $index < 0 } {
      set index [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
    }
    hang_branch $buffer [lindex $candidates $index]
  }
  lappend updated $entry
}
set macros $updated

# rounds of one estimate each
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set changed 0
  set updated {}
  foreach entry $macros {
    dict with entry {
      set arrival [late_arrival $name/clk]
      set target [expr { [mean_late_arrival $access] - $lead }]
      if { !$done && $arrival < $target - 10 } {
        set pin_location [db_location [$inst findITerm clk]]
        add_stage [$buffer getName]_delay_$stages [[$inst findITerm clk] getNet] $pin_location
        incr stages
        set changed 1
      } else {
        set done 1
      }
    }
    lappend updated $entry
  }
  set macros $updated
  if { !$changed } {
    break
  }
}
estimate_parasitics -placement
foreach entry $macros {
  dict with entry {
    set access_mean [mean_late_arrival $access]
    set arrival [late_arrival $name/clk]
    utl::info FLW 944 [format "%s from %s with %d delay stages: access registers %.1f ps, macro %.1f ps, lead %.1f ps" \
      $name [[lindex $candidates $index 0] getName] $stages $access_mean $arrival [expr { $access_mean - $arrival }]]
  }
}

# reg_clk against clk
# delay stages behind the reg_clk port bring its registers to the mean clk latency of the crossing registers
lassign [crossing_registers $registers] clk_pins reg_clk_pins
if { [llength $clk_pins] == 0 || [llength $reg_clk_pins] == 0 } {
  utl::error FLW 945 "no register found between clk and reg_clk"
}
set clk_mean [mean_late_arrival $clk_pins]
set reg_clk_before [mean_late_arrival $reg_clk_pins]
set reg_clk_mean $reg_clk_before
set port [$block findBTerm reg_clk]
set location [list [lindex [db_location $port] 0] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]
set target [expr { $clk_mean - $::env(REG_CLK_ESTIMATE_LEAD) }]
set stage_delay 0.0
for { set stage 0 } { $stage < 12 && $target - $reg_clk_mean > max(5.0, $stage_delay / 2) } { incr stage } {
  add_stage reg_clk_delay_$stage [$port getNet] $location
  estimate_parasitics -placement
  set mean [mean_late_arrival $reg_clk_pins]
  set stage_delay [expr { $mean - $reg_clk_mean }]
  set reg_clk_mean $mean
}
utl::info FLW 946 [format "crossing registers: clk %d at %.1f ps, reg_clk %d at %.1f ps (target %.1f) after %d delay stages, %.1f ps before" \
  [llength $clk_pins] $clk_mean [llength $reg_clk_pins] $reg_clk_mean $target $stage $reg_clk_before]

# constraints again, against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# scan chains by clock leaf
if { [env_var_exists_and_non_empty SCAN_REORDER] && $::env(SCAN_REORDER) != "0" } {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
