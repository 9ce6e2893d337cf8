read_db $::env(ODB)
set prefix $::env(IMAGE_PREFIX)
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200 }]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width $width ${prefix}_all.png

# cells and blockages without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width $width ${prefix}_cells.png

# placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width $width ${prefix}_density.png

# spare clusters and their clock buffers over the cells
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Detailed view" visible false
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] || [string match clock_spare_* [$inst getName]] } {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -area $area -width $width ${prefix}_spares.png
exit
