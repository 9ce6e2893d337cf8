set block [ord::get_db_block]

# rows stop at the macro halo
cut_rows \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)

# the halos leave a short row in the middle of each channel, under its blockage.
# it is removed before endcaps go into it.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]
         && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax] } {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)

# spare cells enter here when SPARE_STAGE is floorplan
if { $::env(SPARE_STAGE) == "floorplan" } {
  source [file join [file dirname [info script]] spares.tcl]
  place_spares
}
