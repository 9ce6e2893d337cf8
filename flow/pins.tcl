set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# pins of each port, bit 0 first
proc port_pins { block names } {
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set pin [$bterm getName]
      if { $pin == $name } {
        lappend bits [list 0 $pin]
      } elseif { [regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit] && $base == $name } {
        lappend bits [list $bit $pin]
      }
    }
    if { [llength $bits] == 0 } {
      utl::error FLW 901 "port $name not found in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# spread the pins of one edge evenly between two points along it (in dbu), alternating two layers.
# each position is snapped to a track of its own layer.
proc place_edge { pins layers side from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $pins]
  for { set index 0 } { $index < $count } { incr index } {
    set layer [lindex $layers [expr { $index % 2 }]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if { $side == "south" } {
      lassign [$grid getGridPatternX 0] origin lines step
    } else {
      lassign [$grid getGridPatternY 0] origin lines step
    }
    set along [expr { $from + ($index + 0.5) * ($to - $from) / $count }]
    set along [expr { $origin + round(($along - $origin) / $step) * $step }]
    switch $side {
      west { set location [list [$die xMin] $along] }
      east { set location [list [$die xMax] $along] }
      south { set location [list $along [$die yMin]] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -force_to_die_boundary \
      -location [lmap value $location { ord::dbu_to_microns $value }]
  }
}

set west_ports {
  obs_valid obs_ready obs_i obs_q obs_link obs_tap obs_symbol obs_pilot
  strb_symbol strb_slot
}
set east_ports {
  est_valid est_ready est_i est_q est_var est_link est_tap est_pilot
  rpt_valid rpt_link rpt_innov rpt_var
}
set south_ports {
  clk reg_clk rst_n reg_rst_n
  axi_awvalid axi_awready axi_awaddr
  axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp
  scan_en scan_in scan_out
}

# side pins stay between the macro rows
set halo [expr { round($::env(MACRO_ROW_HALO) * $dbu) }]
set side_bottom [$core yMin]
set side_top [$core yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] + [$box yMax] > [$core yMin] + [$core yMax] } {
    set side_top [expr { min($side_top, [$box yMin] - $halo) }]
  } else {
    set side_bottom [expr { max($side_bottom, [$box yMax] + $halo) }]
  }
}

place_edge [port_pins $block $west_ports] {M4 M6} west $side_top $side_bottom
place_edge [port_pins $block $east_ports] {M4 M6} east $side_top $side_bottom
place_edge [port_pins $block $south_ports] {M5 M7} south [$core xMin] [$core xMax]
