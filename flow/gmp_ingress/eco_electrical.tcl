# ==============================================================================
# eco_electrical.tcl  Top slew and setup ECO on the routed database
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 5_3_eco
load_parasitics 5_3_eco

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

  # Sign-off read setup 19.5 ps worse than the ECO's own timing on the paths
  # into u_cell_out's pool (run T10), so these are sized with 25 ps to spare.
  repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization [expr {$max_utilization + 5}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  repair_hold [expr {$max_utilization + 5}]

  # A leaf net of run T10 stretched 122 um to one flop of u_ingress_regs,
  # whose clock slew was 75.8 ps at TT against 60 ps. Registers more than
  # 60 um from their clock buffer get a buffer of their own beside them.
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
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $x0) + abs($y - $y0) > 60 * $dbu} {
        lappend far_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

  legalize_routed_change
  end_routed_change 5_3_eco_electrical
}

# Nets near a setup miss, for the shift pass (as in eco.tcl)
set setup_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 60 -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set setup_nets [get_full_name $net] 1
    }
  }
}
set file [open $build_dir/5_3_eco_electrical.setup_nets w]
puts $file [join [dict keys $setup_nets] \n]
close $file
puts "eco_electrical: [dict size $setup_nets] nets within 60 ps of a setup miss"

save_stage 5_3_eco_electrical
write_extraction 5_3_eco_electrical
