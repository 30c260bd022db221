# ==============================================================================
# floorplan.tcl  Partition outline sized from measured cell area
# ==============================================================================

# The partitions stack in one column at the top, so the outline is about four
# times as wide as tall. The die snaps to 2.16 um in height (eight rows, a
# multiple of the M4 pitch) and 0.432 um in width (eight sites).
set target_utilization 0.58
set growth             1.15
set aspect_ratio       3.75
set margin_x           1.08
set margin_y           0.54
set height_step        2.16
set width_step         0.432

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The clock tree, timing repair and hold buffers added 17% to the synthesized
# area in the first full run, which left 68% at global route and a detailed
# route that did not converge. The core is sized for the final area.
set core_area   [expr {$cell_area * $growth / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set die_height  [expr {ceil(($core_height + 2 * $margin_y) / $height_step) * $height_step}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width  [expr {$core_area / $core_height}]
set die_width   [expr {ceil(($core_width + 2 * $margin_x) / $width_step) * $width_step}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set outline [open $build_dir/reports/outline.txt w]
puts $outline [format "%-20s %10.1f um2" cell_area $cell_area]
puts $outline [format "%-20s %10.3f um" die_width $die_width]
puts $outline [format "%-20s %10.3f um" die_height $die_height]
puts $outline [format "%-20s %10.2f %%" utilization \
  [expr {100.0 * $cell_area / (($die_width - 2 * $margin_x) * $core_height)}]]
close $outline
puts [exec cat $build_dir/reports/outline.txt]
