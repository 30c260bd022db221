# ==============================================================================
# eco.tcl  Functional repair on extracted timing
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
open_stage 5_2_route
load_parasitics 5_2_route

# Only a miss changes the routed layout.
set setup_slack     [sta::worst_slack -max]
set hold_slack      [sta::worst_slack -min]
set slew_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: routed setup slack $setup_slack ps, hold slack $hold_slack ps, $slew_violations slew and load violations"

# A route stopped after a set pass still has violations, and any change would
# send the router through all of them again, so it is taken as it is.
set routed_clean [expr {![info exists ::env(DRT_END_ITER)] || $::env(DRT_END_ITER) eq ""}]
if {!$routed_clean} {
  puts "eco: the route was stopped after pass $::env(DRT_END_ITER), so no repair is made"
}

if {$routed_clean && ($setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0)} {
  # On the routed database setup is repaired by sizing, Vt swaps and pin
  # swaps only. Buffering builds its trees from the global routes, and the
  # detailed router's saved guide updates no longer form a tree for every
  # net, on which repair stopped (RSZ-0074, run P6).
  begin_routed_change

  # The routed wires of a few long nets from the slot map's registers drove
  # their pins to 403 ps of slew at SS, over the 320 ps limit (run P7).
  repair_design -slew_margin 5 -cap_margin 5

  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization [expr {$max_utilization + 5}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  repair_hold [expr {$max_utilization + 5}]
  legalize_routed_change
  end_routed_change_checked 5_3_eco
}

# ------------------------------------------------------------------------------
# Nets near a setup miss
# ------------------------------------------------------------------------------
# The shift pass that follows cannot see func setup. In run T9 it put a 115 ps
# delay cell on a path into u_cell_out's output register, which then missed
# setup by 54 ps at sign-off. Nets on paths within 60 ps of a setup miss are
# listed for that pass, which leaves them alone.
set setup_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 60 -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set setup_nets [get_full_name $net] 1
    }
  }
}
set file [open $build_dir/5_3_eco.setup_nets w]
puts $file [join [dict keys $setup_nets] \n]
close $file
puts "eco: [dict size $setup_nets] nets within 60 ps of a setup miss"

save_stage 5_3_eco
write_extraction 5_3_eco
