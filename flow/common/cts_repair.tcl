# ==============================================================================
# cts_repair.tcl  Timing repair on propagated clocks
# ==============================================================================

# A fresh session reads the SDC with the tree built. Reading it a second time
# in the tree's own session crashed the timer on its reference pins.
source $::env(COMMON_DIR)/design.tcl
open_stage 4_1_cts

# A level may bound the repair in its level.tcl (repair_limit_args).
if {![info exists repair_limit_args]} {
  set repair_limit_args {}
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization {*}$repair_limit_args -verbose
repair_hold $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup > $build_dir/reports/4_2_cts_skew.rpt
save_stage 4_2_cts_repair
