# ==============================================================================
# views.tcl  Liberty timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner  $::env(VIEW_CORNER)
set mode    func
set corners [list $corner]
source $::env(COMMON_DIR)/design.tcl

set final_dir        $build_dir/final
set ::env(SDC_FUNC)  $final_dir/$design.sdc
set ::clock_tree_built 1

read_db $build_dir/6_final.odb
read_parasitic_models
read_constraints
read_spef $final_dir/${design}_$corner.spef

report_checks -path_delay min_max -format end > $final_dir/${design}_$corner.checks
write_timing_model \
  -scene        $corner \
  -library_name ${design}_$corner \
  -cell_name    $design \
  $final_dir/${design}_$corner.lib
