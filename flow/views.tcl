source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# the views' SDC has no driving cells, which write_timing_model would count into every arc
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -library_name malchin_kct_$suffix -cell_name malchin_kct \
  $::env(VIEWS_DIR)/malchin_kct_$suffix.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/malchin_kct.lef
}
