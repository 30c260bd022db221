# ==============================================================================
# views.tcl  Liberty timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The shift view gives the
# top the partition's tclk latency, to which it balances the tclk pins.
set corner  $::env(VIEW_CORNER)
set mode    [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set suffix  [expr {$mode eq "func" ? "" : "_$mode"}]
set corners [list $corner]
source $::env(COMMON_DIR)/design.tcl

set final_dir         $build_dir/final
set ::env(SDC_FUNC)   $final_dir/$design.sdc
set ::env(SDC_SHIFT)  $final_dir/${design}_shift.sdc
set ::clock_tree_built 1

read_db $build_dir/6_final.odb
read_parasitic_models
read_constraints
read_spef $final_dir/${design}_$corner.spef

report_checks -path_delay min_max -format end > $final_dir/${design}_$corner$suffix.checks
write_timing_model \
  -scene        $corner \
  -library_name ${design}_$corner$suffix \
  -cell_name    $design \
  $final_dir/${design}_$corner$suffix.lib
