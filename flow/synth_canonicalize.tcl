# clock gate map
set icg_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set map_file $::env(OBJECTS_DIR)/clock_gate_map.v
set map [open $map_file w]
puts $map "module clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $map "  $icg_cell gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $map "endmodule"
close $map

# map before flattening, so the latch of the RTL model never reaches generic synthesis.
# slang gives each instance a module of its own (clock_gate$malchin_kct.u_est_gate).
chtype -set clock_gate {t:clock_gate$*}
techmap -map $map_file

if { [llength [tee -q -s result.string select -list t:clock_gate]] != 0 } {
  error "clock_gate instances left after mapping"
}
