set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# spare flops join the chains, on the clock of the flops around them
source [file join [file dirname [info script]] spares.tcl]
if { $::env(SPARE_STAGE) == "place" } {
  place_spares
}
connect_spare_clocks

source [file join [file dirname [info script]] scan_chains_json.tcl]

# flops with their clock port and centre
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  if { ![string match SDFH* $master] } {
    utl::error FLW 931 "[$inst getName] ($master) is not a rising-edge scan flop"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root == "" } {
    utl::error FLW 932 "no clock port found behind the clock pin of [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend flops [list $inst $root $x $y]
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 933 "only $total scan flops found"
}

# clock ports in order of first appearance from the west, for domain grouping
set flops [lsort -integer -index 2 $flops]
set domain_rank [dict create]
foreach flop $flops {
  set root [lindex $flop 1]
  if { ![dict exists $domain_rank $root] } {
    dict set domain_rank $root [dict size $domain_rank]
  }
}

set scan_enable [[[lindex $flops 0 0] findITerm SE] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set core [$block getCoreArea]
set band_height [ord::microns_to_dbu 2.16]
set chains {}
set start 0

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  set strip [lrange $flops $start [expr { $start + $length - 1 }]]
  incr start $length

  # up the west half of the strip and down the east half, so both ends are at the south edge
  set half [expr { $length / 2 }]
  set order {}
  foreach part [list [lrange $strip 0 [expr { $half - 1 }]] [lrange $strip $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      set band [expr { [lindex $flop 3] / $band_height }]
      set x [lindex $flop 2]
      if { $band % 2 } {
        set x [expr { -$x }]
      }
      lappend keyed [list [expr { $direction * $band }] $x $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }

  # one clock after the other, so a chain crosses between trees once
  set first_rank [dict get $domain_rank [lindex $order 0 1]]
  set keyed {}
  foreach flop $order {
    set rank [dict get $domain_rank [lindex $flop 1]]
    lappend keyed [list [expr { $rank == $first_rank ? -1 : $rank }] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }

  # stitch
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_in getNet]

  # the flow buffered the ports before the chains existed, so the scan ports get their buffers here
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $in_buffer setLocation [[$scan_in getBBox] xMin] [$core yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block [$in_buffer getName]_y]
  [$in_buffer findITerm Y] connect $previous_net
  set previous {}
  set parity 0
  set elements {}
  set latches 0
  foreach flop $order {
    lassign $flop inst root x y
    if { $previous != {} && [lindex $previous 1] != $root } {
      # the latch hangs on the launching flop's own leaf net, so the tree balances it with that flop
      lassign $previous previous_inst previous_root previous_x previous_y
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      incr latches
      $latch setLocation [expr { ($x + $previous_x) / 2 }] [expr { ($y + $previous_y) / 2 }]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block [$latch getName]_q]
      [$latch findITerm Q] connect $previous_net
      lappend elements [list [$latch getName] lockup $previous_root $parity]
    }
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous_net
    lappend elements [list [$inst getName] flop $root $parity]
    set parity [expr { 1 - $parity }]
    set previous_net [[$inst findITerm QN] getNet]
    set previous $flop
  }

  # scan_out through an AND with scan_en, in place of the tie
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      utl::error FLW 934 "[$scan_out getName] also feeds [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set in_use 0
    foreach other [$driver getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        set in_use 1
      }
    }
    if { !$in_use } {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  $gate setLocation [[$scan_out getBBox] xMin] [$core yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  $out_buffer setLocation [[$scan_out getBBox] xMin] [$core yMin]
  $out_buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block [$gate getName]_y]
  [$gate findITerm Y] connect $gate_net
  [$out_buffer findITerm A] connect $gate_net
  [$out_buffer findITerm Y] connect $port_net

  lappend chains [list $chain [$scan_in getName] [$scan_out getName] $length $parity [$gate getName] $elements]
}

# chain definitions
# parity counts the inversions from scan_in to the value an element holds. An SDFH drives only QN,
# so flop i of a chain holds scan_in inverted i times and scan_out has the chain length mod 2.
set chains_file $::env(RESULTS_DIR)/scan_chains.json
write_chains_json $chains_file [$block getName] $chains

# the tree hook re-orders the chains and rewrites the file, and the placed database keeps this copy
file copy -force $chains_file $::env(RESULTS_DIR)/scan_chains_placed.json

utl::info FLW 935 "$total scan flops stitched into $chain_count chains, definitions in $chains_file"
