set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# banks in index order
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  if { ![regexp {\[([0-9]+)\]} [$inst getName] -> index]
       && ![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index] } {
    utl::error FLW 911 "no bank index in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
set count [llength $banks]
if { $count == 0 } {
  utl::error FLW 912 "no fakeram_256x64 instance found"
}

# widths are counted in whole sites, so that every macro edge facing a row lands on the site grid.
set site_width [[lindex [$block getRows] 0] getSpacing]
set master [[lindex $banks 0 1] getMaster]
set width [expr { ([$master getWidth] + $site_width - 1) / $site_width * $site_width }]
set height [$master getHeight]
set channel [expr { round($::env(MACRO_CHANNEL) * $dbu / $site_width) * $site_width }]
set halo [expr { round($::env(MACRO_ROW_HALO) * $dbu) }]
set pair_width [expr { 2 * $width + $channel }]
set core_width [expr { [$core xMax] - [$core xMin] }]

# the north row takes as many pairs as the core width allows, four at most, and the rest go south.
set north_pairs [expr { min(4, ($core_width - 2 * $halo) / $pair_width) }]
if { $north_pairs < 1 } {
  utl::error FLW 913 "core is too narrow for one macro pair"
}
set north_count [expr { min($count, 2 * $north_pairs) }]
set south_count [expr { $count - $north_count }]
set south_pairs [expr { ($south_count + 1) / 2 }]
if { $south_pairs > $north_pairs } {
  utl::error FLW 914 "$count macros do not fit two rows of $north_pairs pairs"
}
utl::info FLW 915 "$north_count macros in the north row, $south_count in the south row"

# each row moves off its core edge by less than a track, so that the macro pins lie on tracks.
set pin [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
set tracks [$block findTrackGrid [$pin getTechLayer]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set north_y [expr { [$core yMax] - $height }]
set north_y [expr { $north_y - ($north_y + $pin_y - $track_origin) % $track_step }]
set south_y [$core yMin]
set south_y [expr { $south_y + ($track_step - ($south_y + $height - $pin_y - $track_origin) % $track_step) % $track_step }]

set rows [list [list [lrange $banks 0 [expr { $north_count - 1 }]] $north_y 0]]
if { $south_count > 0 } {
  lappend rows [list [lrange $banks $north_count end] $south_y 1]
}

# the left macro of a pair is mirrored, so that both pin edges face the channel.
# pairs stand back to back, and the rows are centred on the core.
set row_left [expr { [$core xMin] + ($core_width - $north_pairs * $pair_width) / 2 / $site_width * $site_width }]
foreach row $rows {
  lassign $row row_banks y flipped
  set row_count [llength $row_banks]
  for { set index 0 } { $index < $row_count } { incr index } {
    set inst [lindex $row_banks $index 1]
    set pair_x [expr { $row_left + $index / 2 * $pair_width }]
    if { $index % 2 == 0 && $index + 1 < $row_count } {
      set orientation [expr { $flipped ? "R180" : "MY" }]
      set macro_x $pair_x
    } else {
      set orientation [expr { $flipped ? "MX" : "R0" }]
      set macro_x [expr { $pair_x + $width + $channel + $width - [$master getWidth] }]
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr { double($macro_x) / $dbu }] [expr { double($y) / $dbu }]]
    $inst setPlacementStatus FIRM
  }

  # The band of the row is blocked from edge to edge, channels and halos included. Left open, the strips between
  # the outer macros and the core edge drew registers whose macro pins lie high on a channel edge, 60 um away
  # from their macro (bank 4 wd bits 56 to 58 beside bank 7), and their clock leaf spread with them.
  odb::dbBlockage_create $block [$core xMin] [expr { max([$core yMin], $y - $halo) }] \
    [$core xMax] [expr { min([$core yMax], $y + $height + $halo) }]
}
