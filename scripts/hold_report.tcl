# ==============================================================================
# hold_report.tcl  Hold-buffer area and hold slack at typical
# ==============================================================================

set corners {slow typical fast}
source $::env(COMMON_DIR)/design.tcl
set stage $::env(STAGE)
set limit $::env(HOLD_AREA_LIMIT)
# The SDC's port budgets count from the registers' mean clock arrival at the
# time the SDC is read (at_mean_arrival), so the extraction is read before
# the SDC, as the ECO stages read it; open_stage reads the SDC first, and on
# run T16 a session opened that way read shift hold 21.1 ps worse at SS
# (-12.9 ps against +8.2 ps) on the budgets of the estimated tree.
set spef $build_dir/$stage.spef
if {![file exists $spef]} {
  error "hold_report: $stage has no extraction ($spef)"
}
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_parasitic_models
read_spef $spef
read_constraints
apply_dont_use
read_spef $spef

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# The resizer names every buffer of its hold repair hold<n>; the top's ECO
# stages name theirs scan_hold_<n> (eco_scan_hold.tcl), eco_hold_ff_<n>
# (eco_corners.tcl), capture_hold_<n> (eco_capture.tcl, whose chains
# each end on a BUFx2 that drives the loads it delays), line_hold_<n>
# (eco_line_hold.tcl) and flat_hold_<n> (eco_flat_hold.tcl). The useful-skew
# ECO's clock buffers are not hold buffers and are not counted.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set hold_area   0.0
set hold_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold[0-9]+|scan_hold_[0-9]+|eco_hold_ff_[0-9]+|capture_hold_[0-9]+|line_hold_[0-9]+|flat_hold_[0-9]+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "%-24s %s"          stage             $stage]
puts [format "%-24s %10d"        hold_buffers      $hold_count]
puts [format "%-24s %10.1f um2"  hold_buffer_area  $hold_area]
puts [format "%-24s %10.1f um2"  cell_area         $cell_area]
puts [format "%-24s %10.2f %%  (limit %s %%)" hold_buffer_share $share $limit]

# ------------------------------------------------------------------------------
# Hold slack at typical
# ------------------------------------------------------------------------------
set failed [expr {$share > $limit}]
foreach corner $corners {
  set slack [sta::worst_slack -corner $corner -min]
  puts [format "%-24s %10.1f ps" hold_slack_${mode}_$corner $slack]
  if {$slack < 0} {
    set failed 1
  }
}
if {$failed} {
  error "hold_report: hold buffers over $limit % of cell area or hold missed"
}
