# Setup sizing of the ECO, judged on the extraction.
#
# The resizer times each move with placement estimates of the nets that the move touches, and those miss the
# resistance of routed wires. On the release 1.3 candidate's second ECO it made _47007_ an AND3x4 and swapped its
# inputs; its late input comes over a net of 84 loads that brings a 256 ps slew to the pin. On the extraction of
# the routed database the size alone took the path from +11.4 to -15.6 ps, and the block signed at -16.1 ps. A
# resized cell keeps its wires, so the extraction can time it: each round's sizes are judged in a session of its
# own (flow/eco_judge.tcl), which reads the ECO's database, the SPEF and the functional SDC at the slow corner as
# sign-off does, times each resized cell with its old master and with its new one, and keeps the better.

set ::eco_flow_dir [file dirname [file normalize [info script]]]

# setup slack of a pin in ps, or an empty string where the pin is unconstrained
proc eco_pin_slack { pin } {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] } {
    return ""
  }
  return $slack
}

# worst setup slack of the paths that a cell's size moves: through its outputs, and through the drivers of its
# inputs, whose load it sets
proc eco_local_slack { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend pins $iterm
    } elseif { [$iterm isInputSignal] } {
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] } {
          lappend pins $driver
        }
      }
    }
  }
  set worst ""
  foreach iterm $pins {
    set name "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set slack [eco_pin_slack [get_pins $name]]
    if { $slack != "" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# master of every instance, by name
proc eco_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Judges the cells whose master differs from the one in masters (instance name to master name) in a session of
# its own, gives each the master chosen there and returns {kept reverted slack}: the counts and the worst setup
# slack on the extraction with the chosen masters, in ps. Reverted cells are set dont_touch, so that a later
# round does not size them again, and are listed in eco_reverted. Without masters, only the slack is judged.
set ::eco_reverted {}
proc eco_judge { block masters round } {
  set stem $::env(RESULTS_DIR)/5_2_eco_judge_$round
  set sizes [open $stem.sizes w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName] } {
      puts $sizes [list $name [dict get $masters $name] [[$inst getMaster] getName]]
    }
  }
  close $sizes
  write_db $stem.odb
  set ::env(ECO_JUDGE_ODB) $stem.odb
  set ::env(ECO_JUDGE_SIZES) $stem.sizes
  set ::env(ECO_JUDGE_OUT) $stem.out
  file delete $stem.out
  if { [catch { exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
                  [file join $::eco_flow_dir eco_judge.tcl] >& $stem.log } message] } {
    utl::error FLW 963 "the judging session of round $round failed ($message), see $stem.log"
  }
  set out [open $stem.out]
  set lines [split [string trim [read $out]] "\n"]
  close $out
  set slack ""
  set kept 0
  set reverted 0
  foreach line $lines {
    lassign $line key name master
    if { $key == "slack" } {
      set slack $name
    } elseif { $key == "keep" } {
      incr kept
    } elseif { $key == "revert" } {
      replace_cell [sta_name $name] $master
      set_dont_touch [get_cells [sta_name $name]]
      lappend ::eco_reverted $name
      incr reverted
    } else {
      utl::error FLW 964 "unparsed line of $stem.out: $line"
    }
  }
  if { $slack == "" } {
    utl::error FLW 965 "$stem.out gives no slack"
  }
  return [list $kept $reverted $slack]
}
