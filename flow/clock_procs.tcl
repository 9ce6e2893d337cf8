proc late_arrival { pin_name } {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc mean_late_arrival { pin_names } {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr { $total + [late_arrival $pin_name] }]
  }
  return [expr { $total / [llength $pin_names] }]
}

# arrival of the rising edge at one corner of several, early (min) or late (max)
proc corner_arrival { pin_name corner side } {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrival ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [lindex [$path tag] 1] eq $corner } {
      set arrival [expr { [$path arrival] * 1e12 }]
    }
  }
  $paths finish
  if { $arrival eq "" } {
    utl::error FLW 947 "no $side arrival at $pin_name for the $corner corner"
  }
  return $arrival
}

proc mean_corner_arrival { pin_names corner side } {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr { $total + [corner_arrival $pin_name $corner $side] }]
  }
  return [expr { $total / [llength $pin_names] }]
}

# the database escapes the brackets in instance names, the timer does not
proc sta_name { name } {
  return [string map {\\[ [ \\] ]} $name]
}

proc db_name { name } {
  return [string map {[ \\[ ] \\]} [sta_name $name]]
}

proc db_pin { pin_name } {
  set inst [[ord::get_db_block] findInst [db_name [file dirname $pin_name]]]
  return [$inst findITerm [file tail $pin_name]]
}

# registers only, the macros left out
proc register_clock_pins { } {
  set macros [macro_names]
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [file dirname $name] ni $macros } {
      dict set pins $name 1
    }
  }
  return $pins
}

# register clock pins that launch into the macro's inputs
proc access_pins { macro_name registers } {
  set inputs [get_pins -of_objects [sta::find_instance $macro_name] -filter "direction == input"]
  set found {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if { [dict exists $registers $name] } {
      lappend found $name
    }
  }
  return $found
}

# register clock pins on paths between two clocks, launching and capturing
proc crossing_pins { from to registers } {
  set launch {}
  set capture {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start [file dirname [get_full_name [get_property $path_end startpoint]]]/CLK
    if { [dict exists $registers $start] } {
      lappend launch $start
    }
    set end_clock [file dirname [get_full_name [get_property $path_end endpoint]]]/CLK
    if { [dict exists $registers $end_clock] } {
      lappend capture $end_clock
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

proc macro_names { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend names [sta_name [$inst getName]]
    }
  }
  return $names
}

# clk and reg_clk register clock pins on paths between the two clocks
proc crossing_registers { registers } {
  lassign [crossing_pins clk reg_clk $registers] clk_launch reg_clk_capture
  lassign [crossing_pins reg_clk clk $registers] reg_clk_launch clk_capture
  return [list [lsort -unique [concat $clk_launch $clk_capture]] [lsort -unique [concat $reg_clk_launch $reg_clk_capture]]]
}

# a buffer of the clock tree, by hand, so that its name and its place are known
proc add_buffer { name input_net location { master_name BUFx4_ASAP7_75t_L } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  move_buffer $buffer $location
  return $buffer
}

proc move_buffer { buffer location } {
  $buffer setLocation {*}[lmap value $location { ord::microns_to_dbu $value }]
  $buffer setPlacementStatus PLACED
}

proc db_location { object } {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# a new stage between a driver's net and all its loads
proc add_stage { name net location } {
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  set buffer [add_buffer $name $net $location]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  return $buffer
}
