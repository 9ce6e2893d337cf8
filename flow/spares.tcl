# grid over the rows, as few points as keep every row point within SPARE_REACH of one
proc spare_grid { rows_box reach } {
  lassign $rows_box x0 y0 x1 y1
  set width [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  set best {}
  for { set columns 1 } { $columns <= 40 } { incr columns } {
    for { set rows 1 } { $rows <= 40 } { incr rows } {
      set half_diagonal [expr { hypot($width / $columns / 2.0, $height / $rows / 2.0) }]
      if { $half_diagonal <= $reach } {
        set key [list [expr { $columns * $rows }] [expr { abs($width / $columns - $height / $rows) }] $columns $rows]
        if { $best == {} || [lindex $key 0] < [lindex $best 0]
             || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1]) } {
          set best $key
        }
        break
      }
    }
  }
  lassign $best count spread columns rows
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend points [list $column $row \
        [expr { $x0 + ($column + 0.5) * $width / $columns }] [expr { $y0 + ($row + 0.5) * $height / $rows }]]
    }
  }
  return $points
}

proc boxes_overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# keep-outs in um: the port buffer zones along the pin edges and the mouths in front of the macro pin edges
proc spare_keepouts { block rows_box } {
  lassign $rows_box x0 y0 x1 y1
  set depth $::env(SPARE_PORT_ZONE)
  set keepouts [list \
    [list west [list $x0 $y0 [expr { $x0 + $depth }] $y1]] \
    [list east [list [expr { $x1 - $depth }] $y0 $x1 $y1]] \
    [list south [list $x0 $y0 $x1 [expr { $y0 + $depth }]]]]

  # a channel lies between two macros whose pin edges face each other
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
  set macros [lsort -real -index 0 [lsort -real -index 1 $macros]]
  set halo $::env(MACRO_ROW_HALO)
  set mouth $::env(SPARE_MOUTH_DEPTH)
  set pairs {}
  foreach left $macros {
    set right {}
    foreach candidate $macros {
      if { abs([lindex $candidate 1] - [lindex $left 1]) < 1.0 && [lindex $candidate 0] > [lindex $left 2] - 1e-6
           && ($right == {} || [lindex $candidate 0] < [lindex $right 0]) } {
        set right $candidate
      }
    }
    if { $right != {} } {
      lappend pairs [list $left $right]
    }
  }
  foreach pair $pairs {
    lassign $pair left right
    set gap [expr { [lindex $right 0] - [lindex $left 2] }]
    if { $gap < 1.0 } {
      continue
    }
    set cx0 [expr { [lindex $left 2] - $halo }]
    set cx1 [expr { [lindex $right 0] + $halo }]
    if { [lindex $left 1] > $y1 } {
      lappend keepouts [list "mouth at [format %.1f [lindex $left 2]]" [list $cx0 [expr { $y1 - $mouth }] $cx1 $y1]]
    } else {
      lappend keepouts [list "mouth at [format %.1f [lindex $left 2]]" [list $cx0 $y0 $cx1 [expr { $y0 + $mouth }]]]
    }
  }
  return $keepouts
}

# cluster cells in rows around a point; each row is filled from the point to the east, and moved east past
# fixed cells such as taps
proc place_cluster { block prefix cells cx cy fixed_boxes } {
  set rows [$block getRows]
  set site_width [ord::dbu_to_microns [[[lindex $rows 0] getSite] getWidth]]
  set row_height [ord::dbu_to_microns [[[lindex $rows 0] getSite] getHeight]]
  set band_count $::env(SPARE_ROWS)

  # widest first, into the least filled row
  set bands {}
  for { set band 0 } { $band < $band_count } { incr band } {
    lappend bands {}
  }
  set fill [lrepeat $band_count 0.0]
  foreach cell [lsort -real -decreasing -index 2 $cells] {
    set band 0
    for { set index 1 } { $index < $band_count } { incr index } {
      if { [lindex $fill $index] < [lindex $fill $band] } {
        set band $index
      }
    }
    lset bands $band [concat [lindex $bands $band] [list $cell]]
    lset fill $band [expr { [lindex $fill $band] + [lindex $cell 2] }]
  }

  # rows nearest the point
  set first_bottom -1e9
  foreach row $rows {
    set bottom [ord::dbu_to_microns [[$row getBBox] yMin]]
    if { $bottom <= $cy - $band_count * $row_height / 2.0 + 1e-6 && $bottom > $first_bottom } {
      set first_bottom $bottom
    }
  }
  set near {}
  foreach fixed $fixed_boxes {
    lassign $fixed fx0 fy0 fx1 fy1
    if { abs($fx0 - $cx) < 20.0 && abs($fy0 - $cy) < 5.0 } {
      lappend near $fixed
    }
  }
  set placed {}
  for { set band 0 } { $band < $band_count } { incr band } {
    set y [expr { $first_bottom + $band * $row_height }]
    set row {}
    foreach candidate $rows {
      if { abs([ord::dbu_to_microns [[$candidate getBBox] yMin]] - $y) < 1e-6 } {
        set row $candidate
      }
    }
    if { $row == {} } {
      utl::error FLW 961 "no row at $y um for spare cluster $prefix"
    }
    set row_x0 [ord::dbu_to_microns [[$row getBBox] xMin]]
    set width [lindex $fill $band]
    set x [expr { $row_x0 + round(($cx - $width / 2.0 - $row_x0) / $site_width) * $site_width }]
    for { set tries 0 } { $tries < 200 } { incr tries } {
      set box [list $x $y [expr { $x + $width }] [expr { $y + $row_height }]]
      set blocked 0
      foreach fixed $near {
        if { [boxes_overlap $box $fixed] } {
          set blocked 1
          break
        }
      }
      if { !$blocked } {
        break
      }
      set x [expr { $x + $site_width }]
    }
    foreach cell [lindex $bands $band] {
      lassign $cell inst master width
      $inst setOrient [$row getOrient]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr { $x + $width }]
    }
    lappend placed $box
  }
  return $placed
}

proc place_spares { } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # rows box in um
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr { min($x0, [ord::dbu_to_microns [$box xMin]]) }]
    set y0 [expr { min($y0, [ord::dbu_to_microns [$box yMin]]) }]
    set x1 [expr { max($x1, [ord::dbu_to_microns [$box xMax]]) }]
    set y1 [expr { max($y1, [ord::dbu_to_microns [$box yMax]]) }]
  }
  set rows_box [list $x0 $y0 $x1 $y1]
  set keepouts [spare_keepouts $block $rows_box]

  # taps and other fixed cells
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend fixed_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }

  set scan_enable NULL
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set scan_enable [[$inst findITerm SE] getNet]
      break
    }
  }
  if { $scan_enable == "NULL" } {
    utl::error FLW 962 "no scan flop to take the scan enable from"
  }
  set clock_net [[$block findBTerm clk] getNet]

  set supplies [dict create]
  foreach {type name} {POWER VDD GROUND VSS} {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
    dict set supplies $type $net
  }

  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set clusters 0
  set spare_cells 0
  foreach point [spare_grid $rows_box $::env(SPARE_REACH)] {
    lassign $point column row cx cy
    set prefix spare_${column}_$row

    # cells, with the tie cell that holds every input
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list [list $tie [$tie getMaster] [ord::dbu_to_microns [$tie_master getWidth]]]]
    foreach {master_name count} $::env(SPARE_MIX) {
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 963 "spare master $master_name not found"
      }
      regsub {_ASAP7.*$} $master_name {} kind
      for { set index 0 } { $index < $count } { incr index } {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT" } {
            continue
          }
          switch [$mterm getName] {
            CLK { [$inst findITerm CLK] connect $clock_net }
            SE { [$inst findITerm SE] connect $scan_enable }
            SI { }
            default { [$inst findITerm [$mterm getName]] connect $tie_net }
          }
        }
        # a flop's output net is where the scan stitch continues its chain
        if { [$inst findITerm QN] != "NULL" } {
          [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
        }
        lappend cells [list $inst $master [ord::dbu_to_microns [$master getWidth]]]
      }
    }

    # the shortest way out of each keep-out that the cluster overlaps
    set half_width [expr { ([spare_cluster_width $cells] / $::env(SPARE_ROWS)) / 2.0 + 1.0 }]
    set half_height [expr { $::env(SPARE_ROWS) * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]] / 2.0 }]
    foreach keepout $keepouts {
      lassign $keepout name box
      lassign $box kx0 ky0 kx1 ky1
      set cluster_box [list [expr { $cx - $half_width }] [expr { $cy - $half_height }] \
        [expr { $cx + $half_width }] [expr { $cy + $half_height }]]
      if { ![boxes_overlap $cluster_box $box] } {
        continue
      }
      set moves [list \
        [list x [expr { $kx0 - $half_width - $cx }]] [list x [expr { $kx1 + $half_width - $cx }]] \
        [list y [expr { $ky0 - $half_height - $cy }]] [list y [expr { $ky1 + $half_height - $cy }]]]
      set move [lindex [lsort -real -index 1 [lmap item $moves { list [lindex $item 0] [expr { abs([lindex $item 1]) }] [lindex $item 1] }]] 0]
      if { [lindex $move 0] == "x" } {
        set cx [expr { $cx + [lindex $move 2] }]
      } else {
        set cy [expr { $cy + [lindex $move 2] }]
      }
      utl::info FLW 964 [format "%s moved %.2f um in %s out of the %s keep-out" $prefix [lindex $move 1] [lindex $move 0] $name]
    }

    place_cluster $block $prefix $cells $cx $cy $fixed_boxes

    # global_connect skips cells marked dont_touch, so their supplies are joined here
    $tie_net setDoNotTouch 1
    foreach cell $cells {
      set inst [lindex $cell 0]
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { $type in {POWER GROUND} } {
          $iterm connect [dict get $supplies $type]
        }
      }
      if { ![string match SDF* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
      }
    }
    incr clusters
    incr spare_cells [llength $cells]
  }
  utl::info FLW 965 "$spare_cells spare cells in $clusters clusters"
}

proc spare_cluster_width { cells } {
  set width 0.0
  foreach cell $cells {
    set width [expr { $width + [lindex $cell 2] }]
  }
  return $width
}

# clock port behind a clock pin's net, through buffers and, unless through_gates is 0, clock gates
proc clock_root { net { through_gates 1 } } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { $through_gates && [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Each spare flop takes the clock of most flops within SPARE_CLOCK_RADIUS of its cluster. Where the other clock
# has at least a fifth of them, the second flop of the cluster takes that one, so that either clock has a spare.
proc connect_spare_clocks { } {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $::env(SPARE_CLOCK_RADIUS)]
  set flops {}
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix] } {
      dict lappend clusters $prefix $inst
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $root]
  }
  set counts [dict create]
  dict for {prefix spares} $clusters {
    lassign [[lindex $spares 0] getLocation] sx sy
    set votes [dict create clk 0 reg_clk 0]
    foreach flop $flops {
      lassign $flop x y root
      if { abs($x - $sx) <= $radius && abs($y - $sy) <= $radius && [dict exists $votes $root] } {
        dict incr votes $root
      }
    }
    set clock [expr { [dict get $votes reg_clk] > [dict get $votes clk] ? "reg_clk" : "clk" }]
    set other [expr { $clock == "clk" ? "reg_clk" : "clk" }]
    set clocks [list $clock $clock]
    if { [dict get $votes $other] >= 0.2 * ([dict get $votes clk] + [dict get $votes reg_clk]) } {
      set clocks [list $clock $other]
    }
    foreach spare [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] \
        clock $clocks {
      set pin [$spare findITerm CLK]
      $pin disconnect
      $pin connect [[$block findBTerm $clock] getNet]
      dict incr counts $clock
    }
  }
  utl::info FLW 966 "spare flops on each clock: $counts"
}

# Spare flop clock pins are taken off before the tree is built, so that the tree and the macro branches come out
# as for the logic alone. Afterwards the spare flops of a cluster on one clock are driven by a buffer that stands at
# the ungated clock pin of that clock nearest to the cluster and taps its net, so that the tree net takes one
# buffer input and not a wire of up to 45 um.
proc take_spare_clocks { } {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      set pin [$inst findITerm CLK]
      lappend ports [$inst getName] [clock_root [$pin getNet]]
      $pin disconnect
    }
  }
  utl::info FLW 969 "[expr { [llength $ports] / 2 }] spare flop clock pins taken off before the tree"
  return $ports
}

proc hang_spare_clocks { ports } {
  set block [ord::get_db_block]

  # clock pins on ungated tree nets, by clock
  set sinks [dict create clk {} reg_clk {}]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] || ![regexp {^(SDF|ICG|DLL)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set root [clock_root $net 0]
    if { [dict exists $sinks $root] } {
      lassign [$inst getLocation] x y
      dict lappend sinks $root [list $x $y $net]
    }
  }

  # spare flops by cluster and clock
  set groups [dict create]
  foreach {name port} $ports {
    regexp {^(spare_[0-9]+_[0-9]+)_} $name -> prefix
    dict lappend groups [list $prefix $port] [$block findInst $name]
  }

  set longest 0
  dict for {key spares} $groups {
    lassign $key prefix port
    lassign [[lindex $spares 0] getLocation] sx sy
    set nearest {}
    set nearest_distance 1e18
    foreach sink [dict get $sinks $port] {
      lassign $sink x y net
      set distance [expr { abs($x - $sx) + abs($y - $sy) }]
      if { $distance < $nearest_distance } {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if { $nearest == {} } {
      utl::error FLW 970 "no ungated $port clock pin for $prefix"
    }
    lassign $nearest x y net
    set buffer [add_buffer clock_${prefix}_$port $net [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    foreach spare $spares {
      [$spare findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    set longest [expr { max($longest, $nearest_distance) }]
  }
  utl::info FLW 971 [format "%d spare flops on %d clock buffers, each at the nearest ungated clock pin, at most %.1f um from its cluster" \
    [expr { [llength $ports] / 2 }] [dict size $groups] [ord::dbu_to_microns $longest]]
}
