# Hold margin by endpoint: counts the endpoints of the signed database whose hold slack lies under a bound, by clock
# and by unit, at one corner, with the functional mode in its sign-off form (scan_en held at 0) and the clock tree
# propagated (::clock_tree_built, which the SDC's port budgets read; without it the clocks stay ideal).
#
#   HOLD_MARGIN_ODB=... HOLD_MARGIN_SPEF=... [HOLD_MARGIN_CORNER=FF] [HOLD_MARGIN_BOUND_PS=10] \
#     [HOLD_MARGIN_OUT=build/hold_margin] openroad -no_splash -exit -threads 4 scripts/hold_margin.tcl
#
# It is a report, not a check: it passes nothing and fails nothing about the design. It stops with an error on a
# missing input, on a corner without exactly one Liberty file for each cell group, and on an endpoint line it
# cannot parse.
set project [file normalize [file join [file dirname [info script]] ..]]

proc required { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "hold margin: $name is not set"
  }
  if { ![file readable $::env($name)] } {
    error "hold margin: $name names $::env($name), which cannot be read"
  }
  return $::env($name)
}

proc optional { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set odb [required HOLD_MARGIN_ODB]
set spef [required HOLD_MARGIN_SPEF]
set corner [optional HOLD_MARGIN_CORNER FF]
set bound [optional HOLD_MARGIN_BOUND_PS 10]
set out_dir [optional HOLD_MARGIN_OUT $project/build/hold_margin]
if { $corner ni {SS TT FF} } {
  error "hold margin: corner $corner is not SS, TT or FF"
}
if { ![string is double -strict $bound] || $bound <= 0 } {
  error "hold margin: bound $bound ps is not a positive number"
}
file mkdir $out_dir

# the platform's Liberty of each cell group and threshold flavour at the corner, with the issue dates that the
# platform's lists (BC_, TC_ and WC_NLDM_LIB_FILES) name
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {group issued} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issued}.lib*]
    if { [llength $found] != 1 } {
      error "hold margin: [llength $found] Liberty files for $group $vt at $corner, not one"
    }
    lappend libs [lindex $found 0]
  }
}
if { ![file readable $lib_dir/fakeram_256x64.lib] } {
  error "hold margin: $lib_dir/fakeram_256x64.lib cannot be read"
}
lappend libs $lib_dir/fakeram_256x64.lib

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

set report $out_dir/hold_${corner}.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound -format end \
  > $report

# endpoints by clock group, by 2 ps bin and by unit
set counts {}
set units {}
set group ""
set worst ""
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^min_delay/hold group (\S+)$} $line -> group] } {
    continue
  }
  if { [regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] } {
    if { $slack >= $bound } {
      continue
    }
    regexp {^(\S+)} $line -> endpoint
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    set bin [expr { $slack < 0 ? "negative" : [expr { int($slack / 2) * 2 }] }]
    dict incr counts [list $group $bin]
    regexp {^([^./\[]+)} $endpoint -> unit
    dict incr units $unit
    continue
  }
  if { [regexp {\((MET|VIOLATED)\)} $line] } {
    error "hold margin: endpoint line not understood: $line"
  }
}
close $stream

set summary [open $out_dir/hold_${corner}.txt w]
proc say { stream text } {
  puts $text
  puts $stream $text
}
set none_found [regexp -line {^No paths found\.$} [exec cat $report]]
if { $worst eq "" && !$none_found } {
  error "hold margin: no endpoint and no 'No paths found' in $report"
}
say $summary "hold slack under $bound ps at $corner, func mode with scan_en at 0, [file tail $odb] with [file tail $spef]"
say $summary "worst hold slack under the bound: [expr { $worst eq "" ? "none" : "$worst ps" }]"
set total 0
foreach key [lsort -dictionary [dict keys $counts]] {
  lassign $key clock bin
  set label [expr { $bin eq "negative" ? "below 0" : "$bin to [expr { $bin + 2 }] ps" }]
  say $summary "  $clock $label: [dict get $counts $key]"
  incr total [dict get $counts $key]
}
say $summary "endpoints under $bound ps: $total"
foreach unit [lsort [dict keys $units]] {
  say $summary "  $unit: [dict get $units $unit]"
}
close $summary
