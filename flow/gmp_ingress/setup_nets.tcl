# ==============================================================================
# setup_nets.tcl  The list of nets near a setup miss, for the next shift pass
# ==============================================================================
# A functional ECO stage that a shift pass follows writes <stage>.setup_nets;
# shift_hold.tcl sets those nets dont_touch, so that hold repair in shift
# puts no delay on a path that setup in func cannot spare. Sourced after
# design.tcl by eco_skew.tcl; eco_electrical.tcl keeps its own copy of these
# procedures, since changing it would change its stage's inputs and rerun it.
#
# Near means under kept_slack of setup slack at SS at one of the net's
# drivers, every path through the net counted: one HB4 cell of a shift pass
# adds up to 112 ps there (run T11b).

set kept_slack 130

# The timer's pin of a database terminal.
proc iterm_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The timer's pins that drive a net: cell outputs and the block's inputs.
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [iterm_pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [sta::find_pin [$bterm getName]]
    }
  }
  return [lsearch -all -inline -not -regexp $drivers {^(NULL)?$}]
}

# A net is near a setup miss when one of its drivers has less than
# kept_slack of setup slack.
proc near_setup_miss {net} {
  foreach pin [net_drivers $net] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $::kept_slack} {
      return 1
    }
  }
  return 0
}

# Writes the list of the stage's signal nets near a setup miss, as timed
# now, and returns its length.
proc write_setup_nets {stage} {
  global build_dir
  set setup_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [near_setup_miss $net]} {
      dict set setup_nets [get_full_name [sta::find_net [$net getName]]] 1
    }
  }
  set file [open $build_dir/$stage.setup_nets w]
  puts $file [join [dict keys $setup_nets] \n]
  close $file
  return [dict size $setup_nets]
}
