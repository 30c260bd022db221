# ==============================================================================
# shift_balance.tcl  tclk into the partition's three trees
# ==============================================================================

# In shift the tclk pin drives the lclk, cclk and pclk muxes. The lclk
# tree clocks most of the flops and is the deepest, about 270 ps (SS) behind
# the other two in run P9, so paths between the trees missed hold by that
# much. The cclk and pclk muxes get a chain of buffers on their tclk input
# that brings their trees' mean tclk arrival at SS to the lclk tree's. The
# chains sit in front of the test input alone, so func is unchanged.
# Sourced by shift_hold.tcl in mode shift, before hold repair.

set block      [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Ports a net comes from, back through at most a few gates
proc source_ports {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set ports {}
  if {$depth == 0} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[source_ports [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $ports
}

# Each tree's root net is a clock mux output. Synthesis shares the term of
# tclk and test_mode between the three muxes, so each mux's input from it is
# found by tracing the inputs back to the ports, and the chain goes between
# that shared gate and the one mux.
set mux_inputs [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[dict exists $mux_inputs [$root getName]]} {
    continue
  }
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && "tclk" in [source_ports [$input getNet] 3]} {
        dict set mux_inputs [$root getName] $input
      }
    }
  }
}
if {[dict size $mux_inputs] != 3} {
  error "shift_balance: found [dict size $mux_inputs] trees behind a tclk mux input, expected 3"
}

# Mean tclk arrival at SS of each tree's flops, in ps
proc tree_means {} {
  set times [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root    [[clock_root [[$inst findITerm CLK] getNet]] getName]
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] tclk slow]
    if {$arrival ne ""} {
      dict lappend times $root $arrival
    }
  }
  set means [dict create]
  dict for {root values} $times {
    dict set means $root [mean $values]
  }
  return $means
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------
# A chain takes 70% of the shortfall at the delay per buffer last measured
# on that mux (30 ps to begin with), and the trees are measured again after
# each round, so that none overshoots.
set per_buffer [dict create]
set last       [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -min
  set means  [tree_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added  0
  dict for {root iterm} $mux_inputs {
    if {![dict exists $means $root]} {
      error "shift_balance: no flop below $root sees tclk"
    }
    set arrival [dict get $means $root]
    puts [format "shift_balance: round %d %s mean %.1f ps, latest tree %.1f ps" $round $root $arrival $target]
    if {[dict exists $last $root]} {
      lassign [dict get $last $root] before count
      if {$arrival - $before > 1.0} {
        dict set per_buffer $root [expr {($arrival - $before) / $count}]
      }
      dict unset last $root
    }
    if {$target - $arrival < 10.0} {
      continue
    }
    if {![dict exists $per_buffer $root]} {
      dict set per_buffer $root 30.0
    }
    set count [expr {max(1, int(0.7 * ($target - $arrival) / [dict get $per_buffer $root]))}]
    dict set last $root [list $arrival $count]
    insert_delay_chain $iterm $count $delay_cell tclk_balance
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
}
set chain_total [expr {[info exists delay_chain_count(tclk_balance)] ? $delay_chain_count(tclk_balance) : 0}]
puts "shift_balance: $chain_total buffers ahead of the cclk and pclk muxes"
estimate_parasitics -placement
