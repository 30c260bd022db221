# ==============================================================================
# shift_ports.tcl  Top output ports' shift hold on the routed database
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
open_stage 5_4_shift_pass
load_parasitics 5_4_shift_pass

# ------------------------------------------------------------------------------
# Output ports near a hold miss
# ------------------------------------------------------------------------------
# The shift pass mends hold below zero with 2 ps to spare, by its own timing.
# Sign-off of run T11b then read prdata[4] at -0.2 ps in shift at FF. Each
# output port with less than 5 ps of shift hold gets a buffer after its
# driver, unless its net is near a functional setup miss.
set file [open $build_dir/5_3_eco_electrical.setup_nets]
set setup_nets [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set setup_nets $name 1
}
close $file

sta::worst_slack -min
set block [ord::get_db_block]
set nets  {}
foreach port [all_outputs] {
  set slack [get_property [sta::find_pin [get_name $port]] slack_min]
  if {![string is double -strict $slack] || $slack >= 5.0} {
    continue
  }
  set net [[$block findBTerm [get_name $port]] getNet]
  if {[dict exists $setup_nets [get_full_name [sta::find_net [$net getName]]]]} {
    puts "shift_ports: [get_name $port] at [format %.1f $slack] ps left alone, near a setup miss"
    continue
  }
  lappend nets $net
  puts "shift_ports: [get_name $port] at [format %.1f $slack] ps"
}

if {[llength $nets] > 0} {
  begin_routed_change
  set count 0
  foreach net $nets {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::find_net [$net getName]] \
      -buffer_name shift_port_$count -net_name shift_port_$count
  }
  legalize_routed_change
  end_routed_change_checked 5_4_eco_shift
}
puts "shift_ports: [llength $nets] output ports buffered"

sta::worst_slack -min
report_worst_slack -min -digits 1
save_stage 5_4_eco_shift
write_extraction 5_4_eco_shift
