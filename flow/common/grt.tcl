# ==============================================================================
# grt.tcl  Global routing and repair on routed estimates
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 4_3_cts_shift

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
pin_access
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80 -verbose
repair_hold 80

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
save_stage 5_1_grt
