# ==============================================================================
# eco_electrical.tcl  Top slew and setup ECO on the routed database
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
open_stage 5_3_eco
load_parasitics 5_3_eco

# Nets near a setup miss are left alone by the shift pass. Near means under
# 130 ps of setup slack at SS, since one HB4 cell of that pass adds up to
# 112 ps there (run T11b).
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

# Sign-off of run T10 found 37 pins over the 320 ps slew limit at SS. Five are
# the clock muxes' select and test-clock inputs (up to 0.90 ns), whose gates
# stand by the north pins 255 um away and which repair leaves alone while
# test_mode is held at 0. The rest are routed nets up to 33 ps over, which the
# ECO's 5% margin did not catch. The case is lifted for this repair, and the
# margin raised to 15%.
set routed_clean [expr {![info exists ::env(DRT_END_ITER)] || $::env(DRT_END_ITER) eq ""}]
if {$routed_clean} {
  begin_routed_change
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports test_mode]

  # Hold buffers that hold more than hold needs. Sign-off of run T10b read
  # -31.6 ps at SS on paths from cell_ready into u_cell_out's pool, each
  # through HB4 hold buffers of 105 to 113 ps at SS, whose hold slack at the
  # pin after them was 39 to 48 ps: earlier stages put them in, and the
  # sizing below may not touch them, since the HB cells are barred outside
  # hold repair. Each hold buffer on a path within 40 ps of a setup miss at
  # SS becomes the smallest of BUFx2 and the HB cells that leaves it at least
  # hold_margin plus the port gap of hold slack after it.
  # The port gap: the flow counts port budgets from one reference register
  # for both corners, sign-off from the register nearest each corner's own
  # mean, so a port path reads better here than there by up to the largest
  # distance of a reference from its corner's mean (21.5 ps at SS on T10b).
  sta::worst_slack -max
  set port_gap 0.0
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    foreach corner $corners {
      set offset [expr {abs([clock_arrival $::clock_arrival::chosen($key) $clock $corner]
                            - [mean_clock_arrival $clock $corner])}]
      set port_gap [expr {max($port_gap, $offset)}]
    }
  }
  set hold_required [expr {$hold_margin + $port_gap}]
  puts [format "eco_electrical: port gap %.1f ps, hold kept at %.1f ps after a trimmed buffer" $port_gap $hold_required]

  set trim_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set hold_buffers [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 40 -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {[$pin is_driver] && [string match HB* [get_property $inst ref_name]]} {
        dict set hold_buffers [get_full_name $inst] 1
      }
    }
  }
  set trimmed 0
  foreach name [dict keys $hold_buffers] {
    set inst     [get_cells $name]
    set original [get_property $inst ref_name]
    set output   [get_pins $name/Y]
    set kept     $original
    foreach cell $trim_cells {
      if {$cell eq $original} {
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      # Incremental timing after replace_cell left stale required times
      # (a slack of -1,713 ps on a path that met by 49 ps), so arrivals and
      # requireds are found afresh for each trial.
      sta::arrivals_invalid
      if {[get_property $output slack_min] >= $hold_required} {
        set kept $cell
        break
      }
    }
    if {$kept eq $original} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      sta::arrivals_invalid
    } else {
      incr trimmed
      puts "eco_electrical: $name $original to $kept"
    }
  }
  puts "eco_electrical: $trimmed of [dict size $hold_buffers] hold buffers near a setup miss made smaller"

  # Sign-off read setup 19.5 ps worse than the ECO's own timing on the paths
  # into u_cell_out's pool (run T10), so these are sized with 25 ps to spare.
  repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization [expr {$max_utilization + 5}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  repair_hold [expr {$max_utilization + 5}]

  # A leaf net of run T10 stretched 122 um to one flop of u_ingress_regs,
  # whose clock slew was 75.8 ps at TT against 60 ps. Registers more than
  # 60 um from their clock buffer get a buffer of their own beside them.
  # Port registers stay on their leaf nets: the buffer of run T10b put
  # u_cell_out.pool_read_q 67.2 ps after the mean arrival at the port
  # registers at SS, which sign-off holds within 50 ps of it.
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set full [get_full_name $pin]
    set cut  [string last / $full]
    if {$cut > 0} {
      dict set port_registers [string range $full 0 [expr {$cut - 1}]] 1
    }
  }
  puts "eco_electrical: [dict size $port_registers] instances on port paths keep their clock buffer"

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set far_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    set far_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || !([string match SDFH* $master] || [string match ICG* $master])} {
        continue
      }
      set clock_pin [iterm_pin $iterm]
      if {[dict exists $port_registers [get_full_name [$clock_pin instance]]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $x0) + abs($y - $y0) > 60 * $dbu} {
        lappend far_pins $clock_pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far_pins] > 0} {
      set count [llength $far_pins]
      incr far_nets
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [sta::find_net [$net getName]] -load_pins $far_pins \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
        -buffer_name clock_far_$far_nets -net_name clock_far_$far_nets
    }
  }
  puts "eco_electrical: $far_nets clock nets with registers over 60 um from their buffer"

  # Scan inputs on nets near a setup miss get a buffer of their own. The
  # shift pass leaves those nets alone (see the list below), and in run T11
  # it could not mend the hold of such chain links (-9.0 ps at FF).
  set scan_branches 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set scan_pins {}
    set loads     0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_pins [iterm_pin $iterm]
      }
    }
    if {![llength $scan_pins] || [llength $scan_pins] == $loads} {
      continue
    }
    if {[near_setup_miss $net]} {
      incr scan_branches
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::find_net [$net getName]] -load_pins $scan_pins \
        -buffer_name scan_branch_$scan_branches -net_name scan_branch_$scan_branches
    }
  }
  puts "eco_electrical: $scan_branches scan inputs on nets near a setup miss buffered apart"

  legalize_routed_change
  end_routed_change_checked 5_3_eco_electrical
}

# Nets near a setup miss, for the shift pass. Every path through a net
# counts here, not only each endpoint's worst path as in eco.tcl: in run T11
# the shift pass put a 111 ps hold buffer on the second path from cell_ready
# into u_cell_out.pool_count_q[0], which that list had left out, and sign-off
# read the endpoint at -76.6 ps. With 60 ps as the bound (run T11b) it put
# one of 112 ps on a path into pool_count_q[1] that had about 80 ps, so a net
# is kept when its driver's setup slack is under kept_slack.
set setup_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [near_setup_miss $net]} {
    dict set setup_nets [get_full_name [sta::find_net [$net getName]]] 1
  }
}
# The memory clock buffers that cts.tcl adds carry their output net's name.
# The SPEF reader cannot resolve their pins (STA-1652 on each memory clock
# net), so those nets went without parasitics in the timing of every stage
# that reads an extraction of this level, this one included. They take the
# suffix that final.tcl gives such instances, before this stage's database
# and extraction are written, so that the shift passes and the setup ECO
# read the memory clock nets' parasitics.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "eco_electrical: $renamed instances named like a net take the suffix _cell"

set file [open $build_dir/5_3_eco_electrical.setup_nets w]
puts $file [join [dict keys $setup_nets] \n]
close $file
puts "eco_electrical: [dict size $setup_nets] nets within $kept_slack ps of a setup miss"

save_stage 5_3_eco_electrical
write_extraction 5_3_eco_electrical
