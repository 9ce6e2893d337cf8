set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twin of the same edge, drive and Vt
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(.+)$} $master_name -> edge drive vt] } {
    if { [regexp {^(DFF|ASYNC_DFF)} $master_name] } {
      utl::error FLW 921 "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  # SI loops back to the flop's own QN until the chains are stitched.
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 922 "$swapped flops swapped for scan flops"
