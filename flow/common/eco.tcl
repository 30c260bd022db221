# ==============================================================================
# eco.tcl  Functional repair on extracted timing
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 5_2_route
load_parasitics 5_2_route

# Only a miss changes the routed layout.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts "eco: routed setup slack $setup_slack ps, hold slack $hold_slack ps"

if {$setup_slack < 0 || $hold_slack < 0} {
  begin_routed_change
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization [expr {$max_utilization + 5}] -verbose
  repair_hold [expr {$max_utilization + 5}]
  detailed_placement
  end_routed_change 5_3_eco
}

save_stage 5_3_eco
write_extraction 5_3_eco
