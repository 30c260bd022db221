# ==============================================================================
# early_views.tcl  Partition views from the globally routed database
# ==============================================================================

# The top can start before the partition is routed. Its LEF comes from the
# 5_1_grt database and each corner's Liberty from a session of its own, on
# estimated parasitics.
set corner  $::env(VIEW_CORNER)
set mode    [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set suffix  [expr {$mode eq "func" ? "" : "_$mode"}]
set corners [list $corner]
source $::env(COMMON_DIR)/design.tcl

set early_dir $build_dir/early
file mkdir $early_dir
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints without the driving cell
# ------------------------------------------------------------------------------
set variable SDC_[string toupper $mode]
set source [open $::env($variable)]
set target [open $early_dir/$design$suffix.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::env($variable) $early_dir/$design$suffix.sdc

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
read_db $build_dir/5_1_grt.odb
read_parasitic_models
read_constraints
load_parasitics 5_1_grt

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $early_dir/$design.lef
}
write_timing_model \
  -scene        $corner \
  -library_name ${design}_$corner$suffix \
  -cell_name    $design \
  $early_dir/${design}_$corner$suffix.lib
