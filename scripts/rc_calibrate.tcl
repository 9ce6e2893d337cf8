set results $::env(RESULTS_DIR)
set out_dir [expr {[info exists ::env(RC_DIR)] ? $::env(RC_DIR) : [file normalize [file dirname [info script]]/../build/rc]}]
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : $::env(LAYER_PARASITICS_FILE)}]
file mkdir $out_dir

# wire totals of every net in a SPEF, in fF and ohm
# The driver-to-load resistance is the least resistance from the driver node to each load node, so a mesh
# or a loop in the extracted network does not fail the walk.
proc read_nets { path } {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel

  set names {}
  set c_scale 1.0
  set r_scale 1.0
  set section header
  set nets {}
  foreach line $lines {
    set first [string index $line 0]
    if { $first eq "*" } {
      set words [regexp -inline -all {\S+} $line]
      set key [lindex $words 0]
      switch -- $key {
        *C_UNIT {
          set c_scale [expr { [lindex $words 1] * [dict get {FF 1.0 PF 1e3 NF 1e6} [lindex $words 2]] }]
        }
        *R_UNIT {
          set r_scale [expr { [lindex $words 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $words 2]] }]
        }
        *NAME_MAP { set section names }
        *PORTS { set section ports }
        *D_NET {
          set net [string map {\\ ""} [lindex $words 1]]
          if { [dict exists $names $net] } { set net [dict get $names $net] }
          set header_c [expr { [lindex $words 2] * $c_scale }]
          set ground 0.0
          set coupling 0.0
          set resistance 0.0
          set resistor_count 0
          set pin_resistance 0.0
          set pin_resistor_count 0
          set connections [dict create]
          set driver ""
          set loads {}
          set links [dict create]
          set section conn
        }
        *CONN { set section conn }
        *CAP { set section cap }
        *RES { set section res }
        *END {
          if { $section ni {conn cap res} } { error "$path: *END outside a net" }
          set to_loads [driver_resistance $driver $loads $links]
          dict set nets $net [list $header_c $ground $coupling $resistance $resistor_count $pin_resistance \
            $pin_resistor_count {*}$to_loads]
          set section between
        }
        *I - *P {
          if { $section eq "conn" } {
            set node [string map {\\ ""} [lindex $words 1]]
            set direction [lindex $words 2]
            dict set connections $node 1
            if { ($key eq "*I" && $direction eq "O") || ($key eq "*P" && $direction eq "I") } {
              set driver $node
            } else {
              lappend loads $node
            }
          } elseif { $section eq "ports" } {
          } else {
            error "$path: unexpected line '$line'"
          }
        }
        default {
          if { $section eq "names" && [llength $words] == 2 } {
            dict set names $key [string map {\\ ""} [lindex $words 1]]
          } elseif { $section ni {header ports} } {
            error "$path: unparsed line '$line'"
          }
        }
      }
      continue
    }
    if { $first eq "" || $first eq "/" } { continue }
    set words [regexp -inline -all {\S+} $line]
    switch -- $section {
      cap {
        if { [llength $words] == 3 } {
          set ground [expr { $ground + [lindex $words 2] * $c_scale }]
        } elseif { [llength $words] == 4 } {
          set coupling [expr { $coupling + [lindex $words 3] * $c_scale }]
        } else {
          error "$path: unparsed capacitor '$line'"
        }
      }
      res {
        if { [llength $words] != 4 } { error "$path: unparsed resistor '$line'" }
        lassign $words - from to value
        set value [expr { $value * $r_scale }]
        set from [string map {\\ ""} $from]
        set to [string map {\\ ""} $to]
        set resistance [expr { $resistance + $value }]
        incr resistor_count
        if { [dict exists $connections $from] || [dict exists $connections $to] } {
          set pin_resistance [expr { $pin_resistance + $value }]
          incr pin_resistor_count
        }
        dict lappend links $from $to $value
        dict lappend links $to $from $value
      }
      ports {}
      default { error "$path: unparsed line '$line'" }
    }
  }
  if { $section ne "between" } { error "$path: ends inside a net or holds none" }
  return $nets
}

# mean and largest of the least driver-to-load resistances; -1 where the net has no driver or no load
proc driver_resistance { driver loads links } {
  if { $driver eq "" || [llength $loads] == 0 } { return {-1 -1 0} }
  set distance [dict create $driver 0.0]
  set queue [list $driver]
  while { [llength $queue] } {
    set next {}
    foreach node $queue {
      if { ![dict exists $links $node] } { continue }
      set base [dict get $distance $node]
      foreach {neighbour value} [dict get $links $node] {
        set candidate [expr { $base + $value }]
        if { ![dict exists $distance $neighbour] || $candidate < [dict get $distance $neighbour] - 1e-9 } {
          dict set distance $neighbour $candidate
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
  set sum 0.0
  set largest 0.0
  set reached 0
  foreach load $loads {
    if { ![dict exists $distance $load] } { continue }
    set value [dict get $distance $load]
    set sum [expr { $sum + $value }]
    set largest [expr { max($largest, $value) }]
    incr reached
  }
  if { $reached == 0 } { return {-1 -1 0} }
  return [list [expr { $sum / $reached }] $largest [expr { $reached == [llength $loads] }]]
}

# libraries of one corner
set corner [lindex $::env(CORNERS) 0]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# estimates on the global-routed database
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
source $rc_file
if { ![grt::have_routes] } {
  error "5_1_grt.odb holds no global routes"
}
set placement_spef $out_dir/estimate_placement.spef
set global_spef $out_dir/estimate_global_route.spef
estimate_parasitics -placement -spef_file $placement_spef
estimate_parasitics -global_routing -spef_file $global_spef

# register and macro clock pins
# The estimator gives a clock net the clock wire RC only above the leaves. A leaf net, one that reaches a
# register clock pin, is estimated with the signal RC, so the two kinds are kept apart in the table.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [string map {\\ ""} [get_full_name $pin]] 1
}

# rc in force, per um and per via
set scene [sta::cmd_scene]
set settings [open $out_dir/rc_in_force.csv w]
puts $settings "name,resistance_ohm,capacitance_ff"
puts $settings [format "signal,%.6g,%.6g" [expr { [est::wire_signal_resistance $scene] * 1e-6 }] \
  [expr { [est::wire_signal_capacitance $scene] * 1e9 }]]
puts $settings [format "clock,%.6g,%.6g" [expr { [est::wire_clk_resistance $scene] * 1e-6 }] \
  [expr { [est::wire_clk_capacitance $scene] * 1e9 }]]
# metal in ohm and fF per um, a cut in ohm per via
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if { $type eq "ROUTING" } {
    puts $settings [format "%s,%.6g,%.6g" [$layer getName] [expr { [est::layer_resistance $layer $scene] * 1e-6 }] \
      [expr { [est::layer_capacitance $layer $scene] * 1e9 }]]
  } elseif { $type eq "CUT" } {
    puts $settings [format "%s,%.6g,0" [$layer getName] [est::layer_resistance $layer $scene]]
  }
}
close $settings

# routed geometry
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $results/5_2_route_drt.odb
set block [[$routed_db getChip] getBlock]
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set geometry [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } { continue }
  set name [string map {\\ ""} [$net getName]]
  set length [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $shape] } {
        set box [odb::dbWirePathShape_shape_get $shape]
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } { set via [$box getVia] }
          set bottom [[$via getBottomLayer] getName]
          dict incr vias V[string range $bottom 1 end]
        } else {
          set width [$box getDX]
          set height [$box getDY]
          set layer [[odb::dbWirePathShape_layer_get $shape] getName]
          dict incr length $layer [expr { abs($width - $height) }]
        }
      }
    }
  }

  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    lappend xs [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend ys [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { [$iterm isOutputSignal] } { set driver [[$iterm getInst] getName] }
  }
  foreach bterm [$net getBTerms] {
    set pin_box [$bterm getBBox]
    lappend xs [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend ys [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { [$bterm getIoType] eq "INPUT" } { set driver [$bterm getName] }
  }
  set pins [llength $xs]
  set hpwl 0
  if { $pins > 1 } {
    set hpwl [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                     - [tcl::mathfunc::min {*}$ys] }]
  }
  set kind [string tolower [$net getSigType]]
  if { $kind eq "clock" } {
    set kind clock_trunk
    foreach iterm [$net getITerms] {
      set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [dict exists $clock_pins $pin_name] } { set kind clock_leaf }
    }
  }
  set row [list $kind $pins [llength [$net getBTerms]] [ord::dbu_to_microns $hpwl] [expr { $wire ne "NULL" }]]
  foreach metal $metals {
    lappend row [expr { [dict exists $length $metal] ? [ord::dbu_to_microns [dict get $length $metal]] : 0 }]
  }
  foreach cut $cuts { lappend row [expr { [dict exists $vias $cut] ? [dict get $vias $cut] : 0 }] }
  dict set geometry $name $row
}
utl::info FLW 960 "routed geometry of [dict size $geometry] nets"

# spef totals
set extracted [read_nets $results/5_2_route_drt.spef]
set placement [read_nets $placement_spef]
set global [read_nets $global_spef]
utl::info FLW 961 "nets read: [dict size $extracted] extracted, [dict size $placement] placement, [dict size $global] global route"

# per-net table
set columns {net kind pins ports hpwl_um routed}
foreach metal $metals { lappend columns ${metal}_um }
foreach cut $cuts { lappend columns ${cut}_vias }
foreach source {ext pl gr} {
  lappend columns ${source}_c_ff ${source}_cg_ff ${source}_cc_ff ${source}_r_ohm ${source}_resistors \
    ${source}_r_pin_ohm ${source}_pin_resistors ${source}_rdl_mean_ohm ${source}_rdl_max_ohm ${source}_rdl_complete
}
set table [open $out_dir/nets.csv w]
puts $table [join $columns ,]
set missing {}
dict for {name row} $geometry {
  foreach source [list $extracted $placement $global] {
    if { [dict exists $source $name] } {
      lappend row {*}[dict get $source $name]
    } else {
      lappend row {*}[lrepeat 10 ""]
    }
  }
  puts $table "\"$name\",[join $row ,]"
}
close $table

# nets in a spef but not in the routed database
foreach {label source} [list extracted $extracted placement $placement global $global] {
  set extra 0
  foreach name [dict keys $source] {
    if { ![dict exists $geometry $name] } { incr extra }
  }
  utl::info FLW 962 "$label spef: $extra nets not among the routed signal nets"
}
utl::info FLW 963 "wrote $out_dir/nets.csv"
