# ==============================================================================
# shift_hold.tcl  Hold repair in scan shift
# ==============================================================================

# Under tclk every tree meets every other, so the chains' lockup latches and
# the functional crossings need hold at fast and slow alike.
source $::env(COMMON_DIR)/design.tcl
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
open_stage $input
load_parasitics $input

# A level whose trees see tclk apart (level.tcl sets shift_trees_apart)
# leaves the functional paths between trees out of this repair. The delay
# cells that mended them in the partition of run P8 cost the same paths up to
# 650 ps of functional setup. The chains cross trees only through lockup
# latches, which stay checked.
if {[info exists shift_trees_apart] && $shift_trees_apart} {
  set flops_by_tree [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops_by_tree [[clock_root [[$inst findITerm CLK] getNet]] getName] [sta::find_instance [$inst getName]]
    }
  }
  dict for {launch_tree launch_flops} $flops_by_tree {
    dict for {capture_tree capture_flops} $flops_by_tree {
      if {$launch_tree ne $capture_tree} {
        set_false_path -hold -from $launch_flops -to $capture_flops
      }
    }
  }
}

set routed     [file exists $build_dir/$input.spef]

# The top first brings tclk on the partitions' pins into line.
if {!$routed && [file exists $::env(LEVEL_DIR)/shift_balance.tcl]} {
  source $::env(LEVEL_DIR)/shift_balance.tcl
}

# Nets that the functional stage before found near a setup miss keep their
# delay (eco.tcl).
set kept_nets {}
if {[file exists $build_dir/$input.setup_nets]} {
  set file  [open $build_dir/$input.setup_nets]
  set names [split [string trim [read $file]] \n]
  close $file
  if {[llength $names] > 0 && [lindex $names 0] ne ""} {
    set kept_nets [get_nets -quiet $names]
    set_dont_touch $kept_nets
  }
  puts "shift_hold: [llength $kept_nets] of [llength $names] nets near a functional setup miss left alone"
}

set hold_slack [sta::worst_slack -min]
puts "shift_hold: hold slack $hold_slack ps"

# A route stopped after a set pass is taken as it is, as in the ECO stage.
set stopped_route [expr {$routed && [info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""}]
if {$stopped_route} {
  puts "shift_hold: the route was stopped after pass $::env(DRT_END_ITER), so no repair is made"
}

# On the routed database only the endpoints below zero are mended. In run
# P10 this pass found 344 endpoints under the 8 ps margin and one below zero
# (-4.6 ps), and the 300 buffers that it put in for the margin left the
# incremental global route congested (GRT-0116).
if {$routed} {
  set hold_margin 2
}

if {$hold_slack < 0 && !$stopped_route} {
  if {$routed} {
    begin_routed_change
  }
  repair_hold [expr {$max_utilization + 5}]
  if {$routed} {
    legalize_routed_change
  } else {
    detailed_placement
  }
  check_placement -verbose
  if {$routed} {
    end_routed_change $output
  }
}

if {[llength $kept_nets] > 0} {
  unset_dont_touch $kept_nets
}

save_stage $output
if {$routed} {
  write_extraction $output
}
