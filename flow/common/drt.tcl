# ==============================================================================
# drt.tcl  Detailed routing and extraction
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 5_1_grt

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
detailed_route \
  -output_drc           $build_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose              1

# A database with violations is kept under its own name for diagnosis.
set violations [detailed_route_num_drvs]
puts "drt: $violations violations left"
if {$violations > 0} {
  write_db $build_dir/5_2_route_violations.odb
  error "drt: the routed design has $violations violations"
}
save_stage 5_2_route
write_extraction 5_2_route
