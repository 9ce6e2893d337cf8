source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
# load_design sets no don't-use list, and every repair below must keep to the flow's
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

# Nets that the ECO changes get placement estimates, the rest keep their extracted parasitics. The SPEF was
# written by flow/extract.tcl in a session of its own.
proc read_extraction { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
  }
}
estimate_parasitics -placement
read_extraction

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read.
# It is read on extracted parasitics, as sign-off reads it, and the SPEF again after its loads.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Flow only: a chip that times the block flat reads hold from clk to reg_clk up to 29 ps worse than the block
# alone, even with both pins' edges coinciding (runs/flat_hold.rst), so the repair adds that class's margin to the
# constraints' 8 ps.
set_clock_uncertainty -hold [expr { 8 + $::env(ECO_CLK_TO_REG_CLK_HOLD_MARGIN) }] -from [get_clocks clk] -to [get_clocks reg_clk]
read_extraction
utl::info FLW 950 "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# connectivity and placement of every routed signal net, to find the nets that the ECO touches
proc net_state { net } {
  set state {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend state "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend state [$bterm getName]
  }
  return [lsort $state]
}

# Global routing in this session rewrites the guides of unchanged nets, which then get their own back before
# routing, so that the route keeps their topology.
proc net_guides { net } {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets [dict create]
set routed_guides [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set routed_nets [$net getName] [net_state $net]
    dict set routed_guides [$net getName] [net_guides $net]
  }
}

global_route -start_incremental

# reg_clk against clk
# The delay stages behind the reg_clk port were set on placement estimates, where the clk tree came out slower
# than once extracted. A stage is taken off only while reg_clk stays at or after clk at the fast corner, where
# the crossings' hold is decided, and one is added while reg_clk is early there. The reg_clk to clk crossings
# (the u_cfg_active registers) far outnumber the clk to reg_clk ones, and their setup has over 30 ps at SS.
set registers [register_clock_pins]
lassign [crossing_registers $registers] clk_pins reg_clk_pins
if { [llength $clk_pins] == 0 || [llength $reg_clk_pins] == 0 } {
  utl::error FLW 951 "no register found between clk and reg_clk"
}
set port_net [[$block findBTerm reg_clk] getNet]

# mean gap at one corner, positive where reg_clk is late
proc reg_clk_gap { clk_pins reg_clk_pins corner } {
  return [expr { [mean_corner_arrival $reg_clk_pins $corner max] - [mean_corner_arrival $clk_pins $corner max] }]
}
set slow_before [reg_clk_gap $clk_pins $reg_clk_pins slow]
set fast_before [reg_clk_gap $clk_pins $reg_clk_pins fast]

# first stage behind the port
proc first_stage { port_net } {
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { [string match reg_clk_delay_* [$inst getName]] } {
      return $inst
    }
  }
  return "NULL"
}

set removed 0
set gap $fast_before
while { [set stage [first_stage $port_net]] != "NULL" } {
  set name [sta_name [$stage getName]]
  set stage_delay [expr { [corner_arrival $name/Y fast max] - [corner_arrival $name/A fast max] }]
  if { $gap - $stage_delay < 0 } {
    break
  }
  set output_net [[$stage findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  [$stage findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  utl::info FLW 952 [format "removed %s (%.1f ps at FF)" $name $stage_delay]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
  incr removed
  estimate_parasitics -placement
  read_extraction
  set gap [reg_clk_gap $clk_pins $reg_clk_pins fast]
}

# an added stage sits at the port, as the tree step's do, and is legalized with the repair's cells
set added 0
set location [list [lindex [db_location [$block findBTerm reg_clk]] 0] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]
while { $removed == 0 && $added < 3 && $gap < 0 } {
  add_stage reg_clk_delay_eco_$added $port_net $location
  incr added
  estimate_parasitics -placement
  read_extraction
  set gap [reg_clk_gap $clk_pins $reg_clk_pins fast]
}
utl::info FLW 953 [format "crossing registers, reg_clk mean less clk mean: fast %.1f ps, slow %.1f ps, after %d stages removed and %d added (fast %.1f ps, slow %.1f ps before)" \
  $gap [reg_clk_gap $clk_pins $reg_clk_pins slow] $removed $added $fast_before $slow_before]

# timing repair on extracted parasitics
# The router holds only partial routes of a loaded routed database, on which rebuffering fails (RSZ-0074), so
# setup is repaired by sizing alone, to the ECO's own margin, because the route that follows takes back part of
# what the sizing gains. Each round's sizes are judged on the extraction in a session of its own
# (flow/eco_sizing.tcl), cells that lose there get their old master back and stay out of later rounds, and the
# rounds end once the extraction meets the margin. Pin swaps are left out, since they are not judged so.
source [file join [file dirname [info script]] eco_sizing.tcl]
set ::env(ECO_JUDGE_SPEF) $::env(RESULTS_DIR)/5_2_route_drt.spef
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
for { set round 1 } { $round <= $::env(ECO_SETUP_ROUNDS) } { incr round } {
  set masters [eco_masters $block]
  repair_timing_helper -setup -sequence sizedown,sizeup
  lassign [eco_judge $block $masters $round] kept reverted slack
  estimate_parasitics -placement
  read_extraction
  utl::info FLW 961 [format "setup round %d: %d sizes kept and %d taken back, worst %.2f ps on the extraction" \
    $round $kept $reverted $slack]
  if { $slack >= $::env(ECO_SETUP_SLACK_MARGIN) || $kept + $reverted == 0 } {
    break
  }
}
foreach name $::eco_reverted {
  unset_dont_touch [get_cells [sta_name $name]]
}
# hold to the ECO's own margin, which allows for the route that follows and for flat timing in a chip
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing_helper -hold

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $placed $name]
       && [dict get $placed $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# a site of padding keeps new cells off the pins of their locked neighbours
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {500 200}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 962 [format "worst setup %.2f ps on the extraction of the unchanged nets, before the route" \
  [lindex [eco_judge $block [eco_masters $block] placed] 2]]
global_connect
global_route -end_incremental

# nets whose pins changed or moved lose their wires and are routed again
set changed {}
dict for {name state} $routed_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && [net_state $net] != $state } {
    lappend changed $net
  }
}
set new_insts 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    incr new_insts
  } elseif { [lindex [dict get $placed $name] 0] != [[$inst getMaster] getName] } {
    incr resized
  }
}

# changed nets keep the new guides, the others get their own back
set touched 0
set kept 0
dict for {name state} $routed_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [net_state $net] != $state } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
    continue
  }
  $net clearGuides
  foreach guide [dict get $routed_guides $name] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new_guide setIsJumper $jumper
    $new_guide setIsConnectedToTerm $term
  }
  incr kept
}
utl::info FLW 954 "$new_insts new and $resized resized cells, [llength $changed] routed nets changed, $kept unchanged nets keep their guides"

# The detailed router stops with DRT-1231 (a pin without access point) when, mending the violations around the
# change, it rips up a net that kept its wires next to one of that net's pins. Three rules for the nets to take up
# (changed nets with their small neighbours, changed nets alone with a restart, and every net on a cell within
# 1 um of the change) all stopped so, on pins of untouched nets up to the router's second iteration. So every
# signal and clock net is routed again, each within the guides it kept, and only the changed nets have new ones.
set count 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
utl::info FLW 957 "all $count routed nets are routed again within their guides"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
detailed_route {*}$route_args

# antennas, as the stock stage repairs them
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 955 "the ECO left unrouted nets"
}

utl::info FLW 956 [format "crossing registers, estimated on the changed nets: clk %.1f ps, reg_clk %.1f ps" \
  [mean_late_arrival $clk_pins] [mean_late_arrival $reg_clk_pins]]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
