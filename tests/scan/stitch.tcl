read_db $::env(SCAN_BUILD)/start.odb
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

detailed_placement -max_displacement {500 200}
check_placement -verbose

write_db $::env(SCAN_BUILD)/stitched.odb
write_verilog $::env(SCAN_BUILD)/stitched.v
