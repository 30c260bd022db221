# ==============================================================================
# grt.tcl  Global routing and repair on routed estimates
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 4_3_cts_shift

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

# With a flat 0.25 the global router filled M2 to 60% and left M5 at 4%, and
# the detailed router still had 17,000 violations after its first pass, most
# of them end-of-line and shorts on M2. Reserving more of M2 and M3 moves the
# longer wires up.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) 0.15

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
# Routed wires come out slower than these estimates: in run P12 the slot
# map's long nets reached 427 ps of slew at SS against the 320 ps limit, and
# the 28 buffers that the routed ECO then put on them left 32 violations on
# V5 that two detailed routes could not clear. The margins buffer those nets
# here, before detailed routing.
repair_design -slew_margin 30 -cap_margin 20
# In run P4 the repair reached +1.9 ps within 90 iterations and then spent
# more than 600 on the remaining endpoints' TNS without a gain; the bound
# keeps that tail out of the run.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300 -max_utilization $max_utilization -verbose
repair_hold $max_utilization

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
save_stage 5_1_grt
