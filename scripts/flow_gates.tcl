source $::env(SCRIPTS_DIR)/load.tcl
if { ![info exists ::env(GATES_ODB)] } {
  set ::env(GATES_ODB) 3_place.odb
}
load_design $::env(GATES_ODB) 3_place.sdc

set failures 0
proc gate_failed { message } {
  upvar 1 failures failures
  puts "FAIL $message"
  incr failures
}

# constraints
if { ![check_setup -verbose] } {
  gate_failed "check_setup reports unconstrained or unclocked timing"
}
# STA-1111 is the platform's fast and slow Liberty disagreeing on the arcs of a few SIMPLE cells (XOR2, XNOR2,
# HAxp5), which the flow reads together. It says nothing of the constraints.
set log_warnings 0
foreach log [glob -nocomplain $::env(LOG_DIR)/\[1-3\]_*.log] {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line]
         && ![string match {*STA-1111*} $line] } {
      gate_failed "[file tail $log]: $line"
      incr log_warnings
    }
  }
  close $file
}
puts "constraint warnings in the flow logs: $log_warnings"

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    gate_failed "macro [$inst getName] is off the manufacturing grid"
  }
  if { ![$inst isFixed] } {
    gate_failed "macro [$inst getName] is not fixed"
  }
}
for { set first 0 } { $first < [llength $macros] } { incr first } {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr { $first + 1 }] end] {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      gate_failed "macro [[lindex $macros $first] getName] overlaps [$other getName]"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  gate_failed "check_placement: $message"
}

# supplies
foreach supply {VDD VSS} {
  if { [catch { check_power_grid -net $supply } message] } {
    gate_failed "check_power_grid on $supply: $message"
  }
}
set open_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open_supply_pins
    }
  }
}
if { $open_supply_pins > 0 } {
  gate_failed "$open_supply_pins supply pins are not connected"
}

if { $failures > 0 } {
  puts "flow gates failed: $failures problems"
  exit 1
}
puts "flow gates passed"
