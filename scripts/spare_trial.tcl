# spare clusters in the free sites of a signed database, for trying sign-off's netlist checks (make spare-trial)
read_db $::env(SPARE_TRIAL_ODB)
source [file join [file dirname [info script]] .. flow spares.tcl]
set block [ord::get_db_block]

# free sites: fill out, every placed cell held
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
place_spares

# the grid points lie on placed logic, so the spares alone are legalized
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
connect_spare_clocks
global_connect

# each spare flop joins a chain behind the nearest flop on its clock, ahead of that flop's successor
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    lappend flops [list $inst [clock_root [[$inst findITerm CLK] getNet]]]
  }
}
set stitched 0
foreach spare $spares {
  if { ![string match SDFH* [[$spare getMaster] getName]] } {
    continue
  }
  lassign [$spare getLocation] spare_x spare_y
  set clock [clock_root [[$spare findITerm CLK] getNet]]
  set nearest NULL
  set nearest_distance 1e18
  foreach flop $flops {
    lassign $flop inst root
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
    if { $root == $clock && $distance < $nearest_distance } {
      set nearest $inst
      set nearest_distance $distance
    }
  }

  # the successor's scan input, through hold buffers or a lockup latch
  set output_net [[$nearest findITerm QN] getNet]
  set successor NULL
  set frontier [list $output_net]
  while { [llength $frontier] && $successor == "NULL" } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if { $pin == "SI" || ($pin == "D" && [string match DLL* $master]) } {
        set successor $iterm
        break
      }
      if { [regexp {^(BUF|HB)} $master] } {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if { $successor == "NULL" } {
    utl::warn FLW 967 "no chain successor found behind [$nearest getName], [$spare getName] left off the chains"
    continue
  }
  set chain_net [$successor getNet]
  $successor disconnect
  [$spare findITerm SI] connect $chain_net
  $successor connect [[$spare findITerm QN] getNet]
  incr stitched
}
utl::info FLW 968 "$stitched spare flops stitched"
check_placement -verbose
write_db $::env(SPARE_TRIAL_OUT)
