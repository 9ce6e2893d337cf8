# The platform's Liberty of each cell group and threshold flavour at one corner, with the issue dates that the
# platform's lists (BC_, TC_ and WC_NLDM_LIB_FILES) name, and the SRAM's view.
proc corner_liberty { corner label } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach {group issued} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issued}.lib*]
      if { [llength $found] != 1 } {
        error "$label: [llength $found] Liberty files for $group $vt at $corner, not one"
      }
      lappend libs [lindex $found 0]
    }
  }
  lappend libs $lib_dir/fakeram_256x64.lib
  foreach lib $libs {
    if { ![file readable $lib] } {
      error "$label: $lib cannot be read"
    }
  }
  return $libs
}
