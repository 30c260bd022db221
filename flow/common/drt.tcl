# ==============================================================================
# drt.tcl  Detailed routing and extraction
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 5_1_grt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# A first pass of the router on the partition takes an hour on 8 threads and
# leaves about 14,000 violations. DRT_END_ITER stops the router after that
# pass, so that a first full run reaches GDS and sign-off with its violations
# counted. Left empty, the router runs until it converges.
set end_iteration [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : ""}]
set iteration_args {}
if {$end_iteration ne ""} {
  set iteration_args [list -droute_end_iter $end_iteration]
}

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
detailed_route \
  -output_drc           $build_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose              1 \
  {*}$iteration_args

set violations [detailed_route_num_drvs]
puts "drt: $violations violations left"
set summary [open $build_dir/reports/5_2_route_violations.txt w]
puts $summary [format "%-20s %s" end_iteration [expr {$end_iteration eq "" ? "none" : $end_iteration}]]
puts $summary [format "%-20s %d" violations $violations]
close $summary

# Violations left are counted (design.tcl), and the database keeps them.
count_route_violations 5_2_route
save_stage 5_2_route
write_extraction 5_2_route
