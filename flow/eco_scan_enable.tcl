source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Flow only: the flow times scan_en's setup in no stage, so placement repair builds its tree as a chain of
# buffers, and the chain to the scan_out gates can miss the shift mode's 10 ns. The stages before each scan_out
# port are made SLVT, whose cells have the same footprint and pins, so the route stays as it is. The walk stops at
# the port's input buffer and at hold buffers, which keep their Vt so that the loads nearest the port keep their
# hold slack.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set swapped 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  for { set stage 0 } { $stage < $::env(ECO_SCAN_ENABLE_STAGES) } { incr stage } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      utl::error FLW 975 "no driver on [$net getName], stage $stage before [$bterm getName]"
    }
    set inst [$driver getInst]
    if { [regexp {^(input|hold)[0-9]+$} [$inst getName]] } {
      break
    }
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(.+_ASAP7_75t_)(L|R)$} $master_name -> stem] } {
      $inst swapMaster [$db findMaster ${stem}SL]
      incr swapped
    }
    # the scan_out gate is followed on its scan_en input, every buffer on its only input
    set pin [expr { [string match scan_out_gate_* [$inst getName]] ? "B" : "A" }]
    set net [[$inst findITerm $pin] getNet]
  }
}
utl::info FLW 976 "$swapped cells on the scan enable's way to scan_out made SLVT"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
