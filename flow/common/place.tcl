# ==============================================================================
# place.tcl  Placement, scan stitching and electrical repair
# ==============================================================================

# Placement repairs setup only, at slow.
set corners {slow}
source $::env(COMMON_DIR)/design.tcl
open_stage 2_2_pdn

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The initial placement alone gives the pin placer the cells' positions, and
# the full run then places the cells against the final pins. The timing-driven
# mode rebuffers every net on each of its passes and took over 20 minutes
# here, so setup is left to the repair below.
#
# The target density follows the free area. A fixed 0.66 in the partition's
# core of 50% packed the cells into its middle and left the corners empty, so
# the tree and repair took the middle to about 75% and the detailed router
# spent an hour on its first pass. Seven points over the utilization of the
# free area leave the spreading to the placer, up to the old 0.66.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set free_area  [expr {double([$core dx]) * [$core dy]}]
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$inst isFixed]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set padded [expr {double([$master getWidth]) + $cell_padding * $site_width}]
    set cell_area [expr {$cell_area + $padded * [$master getHeight]}]
  }
}
set placement_density [expr {min(0.66, $cell_area / $free_area + 0.07)}]
puts [format "place: density %.3f for %.1f %% of the free area" $placement_density [expr {100.0 * $cell_area / $free_area}]]

global_placement -skip_io -skip_nesterov_place -density $placement_density -pad_right $cell_padding
source $level_dir/pins.tcl
global_placement -density $placement_density -routability_driven -pad_right $cell_padding

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $common_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# The functional mode holds scan_en and test_mode constant, so repair_design
# would leave their nets unbuffered: scan_en's several thousand SE pins, and
# at the top test_mode's clock mux selects, at 1.9 ns of slew in run T9. The
# case is lifted for both.
#
# Sign-off wants a buffer at every port that switches, and buffer_ports skips
# inputs under case analysis. In run T9, 16 prdata outputs came straight from
# the read mux.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_R/L

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Setup repair before the tree
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 3_place
