# The repair in this stage legalizes with the default reach of 100 rows. Buffers on the macro pin nets land in
# the channels, which have no rows for up to 42 um, so the legalizer gets the reach of the placement stage.
rename ::detailed_placement ::stock_detailed_placement
proc ::detailed_placement { args } {
  ::stock_detailed_placement -max_displacement {500 200} {*}$args
}
