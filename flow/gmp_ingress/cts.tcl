# ==============================================================================
# cts.tcl  Top clock trees, memory clocks and partition balance
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------
# The tree builder puts memories on a macro tree of their own, which clocks
# them well ahead of the flops that feed them. Their clock pins leave the net
# while the tree is built and are hung on the register tree afterwards.
set memory_masters {fakeram_256x64 fakeregfile_32x46}
set memory_clocks  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend memory_clocks [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------
# u_cclk_mux and u_pclk_mux come out of synthesis as the weakest AO21 and
# drive the roots of the top's trees. As in the partition, every gate on a
# clock port is raised to its x2 LVT form.
foreach port [get_ports {cclk pclk tclk}] {
  set net [$block findNet [get_name $port]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(AO|OA|AND|OR)(\w*)x1_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> family inputs]} {
      $inst swapMaster [[ord::get_db] findMaster ${family}${inputs}x2_ASAP7_75t_L]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The partitions' clock pins stay on the nets. The builder reads their
# internal latency from the partition's Liberty view and starts them early by
# that much, so the flops on both sides of the boundary see the edge together.
# LVT buffers as in the partition, since the top's gated trees run deep.
# As in the partition (flow/common/cts.tcl), the trees route on the default
# rule: the builder's double spacing on every gated root slowed the partition's
# detailed router.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf               BUFx16f_ASAP7_75t_L \
  -buf_list               {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr              none \
  -repair_clock_nets
detailed_placement

# The SDC is read again with the tree built in the next stage's session. Here
# the built tree is only measured.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# The builder balances a clock gate's branch against the free registers only
# coarsely. In run T5 the pool and output registers of u_cell_out, behind
# their three clock gates, saw cclk at 640 ps (SS) and the turn register that
# steers them at 814 ps, and setup repair stopped at -79.6 ps on those paths.
# A clock gate whose registers see the edge more than 40 ps before the mean of
# the registers on the ungated tree gets a chain of buffers ahead of its clock
# pin, and the branches are measured again after each round.
set delay_cell     BUFx2_ASAP7_75t_R
set early_limit    40.0
set delay_estimate 20.0

# Registers' clock pins below a net, through buffers but not through gates.
proc register_pins_below {net} {
  set pins  {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins clock corner} {
  set times {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [mean $times]
}

set ungated_pins [register_pins_below [$block findNet cclk_int]]
set clock_gates  {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      dict set clock_gates $inst [register_pins_below $gclk]
    }
  }
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set reference [mean_arrival $ungated_pins cclk slow]
  set delayed 0
  dict for {gate pins} $clock_gates {
    set arrival [mean_arrival $pins cclk slow]
    if {$arrival eq "" || $arrival > $reference - $early_limit} {
      continue
    }
    set count [expr {max(1, int(($reference - $arrival) / $delay_estimate / 2.0 + 0.5))}]
    insert_delay_chain [$gate findITerm CLK] $count [[ord::get_db] findMaster $delay_cell] clock_delay
    puts [format "cts: round %d %s %.1f ps before %.1f ps, %d buffers" $round [$gate getName] $arrival $reference $count]
    incr delayed
  }
  if {!$delayed} {
    break
  }
  detailed_placement
}
set delay_total [expr {[info exists delay_chain_count(clock_delay)] ? $delay_chain_count(clock_delay) : 0}]
puts "cts: $delay_total delay buffers ahead of clock gates"

# ------------------------------------------------------------------------------
# Memory clocks on the register tree
# ------------------------------------------------------------------------------
# A memory must see the clock at least 45 ps (FF) before the registers that
# launch into it, so that its 50 ps hold is met by the tree and not by delay
# cells. Each memory gets a BUFx4 beside its clock pins, fed from the nearest
# net of the ungated tree whose arrival lies far enough ahead. The buffer and
# its wire eat into that lead by an amount that depends on the distance, so
# the leads are measured and short ones move to an earlier net, for up to six
# rounds. Required leads are 85 ps at SS and 50 ps at FF.
set required   {slow 85.0 fast 50.0}
set tap_buffer BUFx4_ASAP7_75t_L

# Earliest launching register of a memory, less its own clock arrival.
proc memory_lead {name corner} {
  global launch_pins
  set launchers {}
  foreach start [dict get $launch_pins $name] {
    set arrival [clock_arrival $start cclk $corner]
    if {$arrival ne ""} {
      lappend launchers $arrival
    }
  }
  set clock [clock_arrival [lindex [get_pins $name/*clk] 0] cclk $corner]
  return [expr {[tcl::mathfunc::min {*}$launchers] - $clock}]
}

# Nearest tap within 40 ps before the target arrival (SS).
proc nearest_tap {target x0 y0} {
  global tree_taps
  set best ""
  set best_distance 1e30
  foreach tap $tree_taps {
    lassign $tap net arrival x y
    if {$arrival > $target || $arrival < $target - 40.0} {
      continue
    }
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no cclk tree net within 40 ps before $target ps"
  }
  return $best
}

# Taps are the nets of the ungated cclk tree: from the clock mux's output
# through buffers only, never behind a clock gate.
sta::worst_slack -max
set tree_taps {}
set queue     [list [$block findNet cclk_int]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] cclk slow]
      if {$arrival ne ""} {
        lappend tree_taps [list $net $arrival {*}[lrange [$iterm getAvgXY] 1 2]]
      }
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}
puts "cts: [llength $tree_taps] cclk tree nets to hang memories on"

# First hang
set launch_pins [dict create]
set targets     [dict create]
set buffers     [dict create]
dict for {name pins} $memory_clocks {
  set inst   [$block findInst $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $name/[$mterm getName]]
    }
  }
  dict set launch_pins $name [get_fanin -to $inputs -startpoints_only -flat]
  set launchers {}
  foreach start [dict get $launch_pins $name] {
    set arrival [clock_arrival $start cclk slow]
    if {$arrival ne ""} {
      lappend launchers $arrival
    }
  }
  set target [expr {[tcl::mathfunc::min {*}$launchers] - [dict get $required slow] - 30.0}]
  dict set targets $name $target

  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  regexp {u_slice([0-7]).u_([a-z_]+)} $name -> port memory
  set buffer_name memory_clock_slice${port}_$memory
  set buffer      [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $buffer_name]
  set clock_net   [odb::dbNet_create $block $buffer_name]
  $clock_net setSigType CLOCK
  set box  [$inst getBBox]
  set side [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? -2 : 2}]
  $buffer setLocation [expr {$pin_x + $side * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [nearest_tap $target $pin_x $pin_y]
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  dict set buffers $name $buffer
}
detailed_placement

# Corrections
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set moved 0
  dict for {name buffer} $buffers {
    set slow_short [expr {[dict get $required slow] - [memory_lead $name slow]}]
    set fast_short [expr {1.8 * ([dict get $required fast] - [memory_lead $name fast])}]
    set short      [expr {max($slow_short, $fast_short)}]
    if {$short <= 0} {
      continue
    }
    set target [expr {[dict get $targets $name] - $short - 10.0}]
    dict set targets $name $target
    lassign [[$buffer findITerm A] getAvgXY] ok x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [nearest_tap $target $x $y]
    incr moved
  }
  puts "cts: round $round moved $moved memory clocks"
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack -max

# ------------------------------------------------------------------------------
# Clock balance report
# ------------------------------------------------------------------------------
# For each corner: mean arrival at the top's cclk flops, at the partitions'
# flops (pin arrival plus the view's internal latency) and the lead of each
# memory clock over its earliest launching register.
set report [open $build_dir/reports/4_1_cts_balance.rpt w]
foreach corner $corners {
  set flop_times {}
  foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin cclk $corner]
    if {$arrival ne ""} {
      lappend flop_times $arrival
    }
  }
  puts $report [format "%-6s %-28s %8.1f ps  %d flops" $corner "top cclk flops" [mean $flop_times] [llength $flop_times]]

  set internal [view_clock_path $corner cclk max_clock_tree_path]
  foreach port {0 1 2 3 4 5 6 7} {
    set arrival [expr {[clock_arrival [get_pins u_port$port/cclk] cclk $corner] + $internal}]
    puts $report [format "%-6s %-28s %8.1f ps" $corner "u_port$port cclk flops" $arrival]
  }

  dict for {name buffer} $buffers {
    puts $report [format "%-6s %-28s %8.1f ps lead" $corner $name [memory_lead $name $corner]]
  }
}
close $report
puts [exec cat $build_dir/reports/4_1_cts_balance.rpt]

check_placement -verbose
save_stage 4_1_cts
