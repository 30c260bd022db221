# ==============================================================================
# eco_hold.tcl  Top hold ECO against the partitions' earliest outputs
# ==============================================================================
# The flow times the partitions by their models, whose clock-to-output arcs
# hold the latest arrival of all paths to each output; sign-off reads the
# _min views, which hold the earliest, at TT and FF. Since the views are
# written in a session of their own, the _min views' arcs lie 13.9 to
# 20.5 ps before the model's at FF (26.3 to 42.6 ps at SS), so paths from
# the partitions' outputs into the top's registers can meet hold in the flow
# and miss it at sign-off. This stage reads, at FF, the _min view for min
# analysis over the model (a later read_liberty -min of a cell takes over its
# min analysis; it must come before any timing query, or the arrivals read
# afterwards are stale), times the routed database with its extraction, and
# repairs hold with the flow's usual margin, setup kept. At SS the model
# stays, as in sign-off. The changed nets are rerouted and extracted again.
# On the extracted database of 5_3_eco, the read moved u_port0/wd_data[31]
# at FF from 208.2 to 194.1 ps after the partition's cclk pin.

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
read_liberty -corner fast -min $::env(PARTITION_VIEWS)/gmp_port_fast_min.lib
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
open_stage $input
load_parasitics $input

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "eco_hold: with the _min views, extracted setup slack %.1f ps, hold slack %.1f ps in func" \
        $setup_slack $hold_slack]
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# The stages before leave hold at FF between 0 and the flow's 8 ps margin
# on paths that sign-off passed (T12b: +2.1 ps), and a repair of those
# sped up the scan branches beside the new buffers in run T11c (-9.0 ps at
# an SI pin). This stage acts only on a miss, and repairs to 3 ps.
set hold_margin 3
if {$hold_slack < 0} {
  begin_routed_change
  repair_hold [expr {$max_utilization + 5}]
  legalize_routed_change
  end_routed_change_checked $output
} else {
  puts "eco_hold: no hold miss, no change"
}

save_stage $output
write_extraction $output

# The stage summary above is timed before extraction; this is after it.
read_spef $build_dir/$output.spef
puts [format "eco_hold: after extraction, setup slack %.1f ps, hold slack %.1f ps in func" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end -digits 1
