# ==============================================================================
# eco_scan_hold.tcl  Shift hold at scan inputs that hold repair left
# ==============================================================================
# In run T13 the useful-skew ECO delayed the clock of 44 of u_slice1's queue
# gates, and two scan inputs behind them (u_slice1.g_queue[13].entry_q[5] and
# g_queue[43].entry_q[2]) then missed shift hold by 15.2 ps at SS and
# 16.9 ps at FF. The shift pass and the hold ECO both ended on them with
# RSZ-0064 (repair_timing -hold found no buffer it could place). A scan
# input's path is timed in shift alone, where setup has over 500 ps to
# spare, so each scan input that still misses hold in shift gets one delay
# cell of its own in front of it (HB4xp67, about 105 ps at SS), on a net of
# its own. The changed nets are rerouted and extracted again.
#
# The first stage of a synchronizer (sync_cell) misses hold at its data
# input in shift where its launch and capture registers sit on different
# trees, which the shift passes leave out (shift_trees_apart): in run T26,
# u_ingress_regs.u_ack_sync.stage1_q read -111.5 ps at SS and -71.6 ps at
# FF from 5_4_eco_shift on. In func that input is a crossing between cclk
# and pclk, bounded by a set_max_delay of one cclk period without clock
# latency, so it can take delay: each such input that misses hold in shift
# gets HB4xp67 cells in front of it, one at a time, until its hold in shift
# reaches sync_hold_target at both corners (at most sync_max_cells).

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
open_stage $input
load_parasitics $input

puts [format "eco_scan_hold: extracted setup slack %.1f ps, hold slack %.1f ps in shift" \
        [sta::worst_slack -max] [sta::worst_slack -min]]

set db_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set db_insts [string map {\\ ""} [$inst getName]] $inst
}

set sync_hold_target 5.0
set sync_max_cells   4

set pins      [dict create]
set sync_pins [dict create]
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> inst_name pin_name cell slack]} {
      continue
    }
    if {$pin_name eq "D" && [regexp {_sync\.stage1_q} $inst_name]} {
      puts [format "eco_scan_hold: %-50s hold %7.2f at %s (a synchronizer's first stage)" $inst_name/$pin_name $slack $corner]
      dict set sync_pins $inst_name 1
      continue
    }
    if {$pin_name ne "SI"} {
      puts [format "eco_scan_hold: %-50s hold %7.2f at %s not handled (not a scan input)" $inst_name/$pin_name $slack $corner]
      continue
    }
    puts [format "eco_scan_hold: %-50s hold %7.2f at %s" $inst_name/$pin_name $slack $corner]
    dict set pins $inst_name 1
  }
}

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set block  [ord::get_db_block]

# One delay cell in front of an input pin, on a net of its own, placed at
# the pin, named PREFIX_N with the smallest N that neither an instance nor
# a net (PREFIX_N_net) holds: the stage runs as 5_7, 5_9 and 5_13 on one
# database's successors, and the database refuses a name that is taken.
proc delay_cell_ahead {iterm prefix} {
  global block master
  set number 0
  while {[$block findInst ${prefix}_[incr number]] ne "NULL"
         || [$block findNet ${prefix}_${number}_net] ne "NULL"} {}
  set name ${prefix}_$number
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set cell       [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output_net
  $iterm connect $output_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

if {[dict size $pins] || [dict size $sync_pins]} {
  begin_routed_change
  set count 0
  foreach inst_name [dict keys $pins] {
    delay_cell_ahead [[dict get $db_insts $inst_name] findITerm SI] scan_hold
    incr count
  }
  set sync_count 0
  foreach inst_name [dict keys $sync_pins] {
    set cells 0
    while {$cells < $sync_max_cells
           && [get_property [get_pins $inst_name/D] slack_min] < $sync_hold_target} {
      delay_cell_ahead [[dict get $db_insts $inst_name] findITerm D] sync_hold
      incr sync_count
      incr cells
    }
    puts [format "eco_scan_hold: %-50s %d delay cells, hold %7.2f ps before extraction" \
            $inst_name/D $cells [get_property [get_pins $inst_name/D] slack_min]]
  }
  legalize_routed_change
  foreach inst_name [dict keys $pins] {
    puts [format "eco_scan_hold: %-50s now hold %7.2f" $inst_name/SI [get_property [get_pins $inst_name/SI] slack_min]]
  }
  end_routed_change_checked $output
  puts "eco_scan_hold: $count scan inputs given a delay cell, $sync_count delay cells at synchronizers' first stages"
} else {
  puts "eco_scan_hold: no scan input or synchronizer's first stage misses hold in shift"
}

save_stage $output
write_extraction $output

read_spef $build_dir/$output.spef
puts [format "eco_scan_hold: after extraction, setup slack %.1f ps, hold slack %.1f ps in shift" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end -digits 1
