# ==============================================================================
# eco_setup.tcl  Top setup ECO on the extracted, routed database
# ==============================================================================
# The routed ECOs before this stage judge their changes before the rerouted
# nets are extracted. In run T11c eco_electrical read +22.3 ps of setup at SS
# after its repair, and the final route then read -16.2 ps on seven paths
# from u_port1 into u_slice1: one NAND2 after the output's buffer tree drove
# a detoured net in 124 ps. This stage times a routed database with its
# extracted parasitics, sizes the cells of the paths that miss setup (Vt
# swaps, larger cells and pin swaps only: buffering on the routed database
# stopped on the router's guides, RSZ-0074, run P6), reroutes the changed
# nets and reads the new extraction. Rerouting moves other paths by a few
# ps, so the stage runs three times (INPUT_STAGE, OUTPUT_STAGE). On the
# database of run T11c the first round took setup at SS from -16.2 to
# -5.4 ps after extraction (two cells sized, eleven pin swaps), the worst
# then on u_cell_out's output register, and the second to -1.4 ps (ten pin
# swaps); in run T12b the second round left -1.4 ps on two endpoints into
# u_cell_out.cell_data, hence the third round (5_7_eco_setup). A round with
# no miss within its margin changes nothing and writes the database again.

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
open_stage $input
load_parasitics $input

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "eco_setup: extracted setup slack %.1f ps, hold slack %.1f ps in func" $setup_slack $hold_slack]

# On T11c each round's own timing read +10 ps at a margin of 10, and the
# new extraction 12 to 15 ps less (-5.4, then -1.4 ps), partly because the
# memory clock nets were then read without parasitics (see eco_electrical);
# the margin is 15.
set setup_margin 15
if {$setup_slack < $setup_margin} {
  begin_routed_change
  # Hold buffers keep their size: the HB cells are barred outside hold
  # repair, so sizing would turn them into fast buffers.
  set hold_cells [get_cells -quiet hold*]
  set_dont_touch $hold_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {$max_utilization + 5}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  unset_dont_touch $hold_cells

  # Hold is repaired only where the sizing made it worse. On T11c the hold
  # misses under the repair margin were there before, and repairing them
  # sped up the scan branches beside the new buffers (-9.0 ps at an SI pin).
  set hold_after [sta::worst_slack -min]
  puts [format "eco_setup: hold slack %.1f ps after the sizing" $hold_after]
  if {$hold_after < min($hold_slack, $hold_margin)} {
    repair_hold [expr {$max_utilization + 5}]
  }
  legalize_routed_change
  end_routed_change_checked $output
} else {
  puts "eco_setup: no setup miss within $setup_margin ps, no change"
}

save_stage $output
write_extraction $output

# The stage summary above is timed before extraction; this is after it.
read_spef $build_dir/$output.spef
puts [format "eco_setup: after extraction, setup slack %.1f ps, hold slack %.1f ps in func" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
