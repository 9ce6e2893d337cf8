# The tree builder would put the macros on a macro tree of their own, far ahead of the registers.
# Their clock pins are taken off here and hung on the register tree after it is built.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::macro_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::info FLW 941 "[expr { [llength $::macro_clock_nets] / 2 }] macro clock pins taken off before the tree"

# spare flops
source [file join [file dirname [info script]] spares.tcl]
set ::spare_clock_ports [take_spare_clocks]
