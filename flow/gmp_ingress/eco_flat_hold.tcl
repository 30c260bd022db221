# ==============================================================================
# eco_flat_hold.tcl  Shift hold that only flat timing sees, by delay cells at the top
# ==============================================================================
# After 5_17_eco_line_hold, flat timing of run T18 with P11 still missed
# shift hold on 31, 7 and 5 endpoints at SS, TT and FF: two scan inputs at
# SS, capture paths from u_port0's and u_port1's wd_* outputs into slices 0
# and 1, and four line inputs of u_port3 at FF. The top's own sessions and
# sign-off time none of them against the partitions' real tclk arrival, so
# their list comes from flat timing of the input stage: flat_hold_table.tcl,
# a session for each of shift at SS, TT and FF and func at SS, and
# flat_hold_need.py, which traces each endpoint under +10 ps at some corner
# to one pin at the top (an endpoint's own data pin, or the partition input
# pin that its path enters by) and gives that pin the delay at SS that
# brings it to +10 ps at every corner (FLAT_NEED).
#
# Each such pin gets a chain of the kit's delay cells (HB1xp67 to
# HB4xp67) ahead of it: the shortest chain whose early delay at SS reaches
# the need, unless its late delay would leave less than setup_room of the
# flat func setup at SS that the table gives, or leave less than setup_room
# at the pin in this session, or take the design's worst setup slack below
# wns_floor. Where none fits at a top endpoint reached from a partition, the
# chain goes to the branch instead: the first top pin on the path after it
# leaves the partition, bounded by the flat setup there. Where none reaches
# the need, the longest chain that fits stays.
#
# Timed at SS alone in mode func. A chain's delay is the change of the
# early (and late) arrival at the pin, as eco_line_hold.tcl measures it: it
# takes in the driver ahead, which a large partition pin had slowed (in a
# trial on 5_17, HB1xp67 ahead of u_port3/line_data[9] added 15.6 ps at the
# pin, though its own arc read 72 ps). The pin's old wire loses its
# extraction once the chain takes its place, so the change reads up to
# about 20 ps low until the route (18 ps on a scan input in that trial):
# more hold than the need, and setup_room against the late side. The hold
# that the chains give at each corner is judged by flat timing after the
# stage.

set corners {slow}
source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/eco_lib.tcl
set input     $::env(INPUT_STAGE)
set output    $::env(OUTPUT_STAGE)
set need_file $::env(FLAT_NEED)

set setup_room 30.0

# ------------------------------------------------------------------------------
# Delay needed, by pin
# ------------------------------------------------------------------------------
# Read before the database, so that a bad table stops the stage at once.
if {![file exists $need_file]} {
  error "eco_flat_hold: no table of needs ($need_file)"
}
set need [dict create]
set file [open $need_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\t(top|partition)\t([0-9.]+)\t(-?[0-9.]+|none)\t(\S+)\t(-?[0-9.]+|none|-)$} $line \
          -> key kind delay setup branch branch_setup]
      || (($branch eq "-") != ($branch_setup eq "-"))} {
    error "eco_flat_hold: unparsed line in $need_file: $line"
  }
  dict set need $key [list $kind $delay $setup $branch $branch_setup]
}
close $file
puts "eco_flat_hold: [dict size $need] pins need delay"

eco_open_extracted $input
puts [format "eco_flat_hold: %s at SS in func, setup slack %.2f ps, hold slack %.2f ps" \
        $input [sta::worst_slack -max] [sta::worst_slack -min]]
set wns_floor [expr {min([sta::worst_slack -max], 3.0)}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db_insts [eco_db_insts]

# The flow's constraints leave hold at the line and scan inputs aside
# (func_flow.sdc, func.sdc), so no early arrival comes from them. The
# exceptions are lifted while the stage measures, and set again before its
# database and summary are written.
set held_ports [get_ports {line0_* line1_* line2_* line3_* line4_* line5_* line6_* line7_* scan_in*}]
unset_path_exceptions -hold -from $held_ports

# ------------------------------------------------------------------------------
# The database pin behind each key
# ------------------------------------------------------------------------------
# Flat timing names the top's instances as the netlist of capture_netlist.tcl
# does, where an instance that shares a net's name takes the suffix _cell.
proc key_iterm {key kind} {
  global block db_insts
  set slash [string last / $key]
  set inst_name [string range $key 0 [expr {$slash - 1}]]
  set pin_name  [string range $key [expr {$slash + 1}] end]
  if {[dict exists $db_insts $inst_name]} {
    set inst [dict get $db_insts $inst_name]
  } elseif {[regexp {^(.*)_cell$} $inst_name -> base] && [dict exists $db_insts $base]} {
    set inst [dict get $db_insts $base]
  } else {
    error "eco_flat_hold: no instance $inst_name for $key"
  }
  set master [[$inst getMaster] getName]
  if {($kind eq "partition") != ($master eq "gmp_port")} {
    error "eco_flat_hold: $key is a $kind pin, but its instance is a $master"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    error "eco_flat_hold: $key is no connected input pin"
  }
  return $iterm
}

# Where a chain goes: beside a top cell's pin, or half the strip's width
# outside a partition's edge, on the side of the pin.
proc chain_place {iterm kind} {
  global dbu
  lassign [$iterm getAvgXY] ok x y
  if {$kind eq "top"} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set step [expr {int(2.16 * $dbu)}]
  if {$x < $middle} {
    return [list [expr {[$box xMin] - $step}] $y]
  }
  return [list [expr {[$box xMax] + $step}] $y]
}

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------
# Chains of the kit's delay cells, in the order of their delay: one cell of
# HB1 to HB4, then HB4 with one of them, then two HB4 with one.
set hb [dict create]
foreach size {1 2 3 4} {
  set master [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco_flat_hold: no master HB${size}xp67_ASAP7_75t_R"
  }
  dict set hb $size $master
}
set chains {{1} {2} {3} {4} {4 1} {4 2} {4 3} {4 4} {4 4 1} {4 4 2} {4 4 3} {4 4 4}}

set count 0
proc insert_chain {iterm sizes at} {
  global hb count
  set cells {}
  foreach size $sizes {
    lappend cells [eco_insert_cell $iterm [dict get $hb $size] flat_hold_[incr count] $at]
  }
  return $cells
}
proc remove_chain {cells} {
  foreach cell [lreverse $cells] {
    eco_remove_cell $cell
  }
}

# Early and late arrival at a pin, in ps
proc early_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc iterm_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_flat_hold: no timing pin $name"
  }
  return $pin
}
# The setup slack in this session at a pin; "none" where no constrained
# path passes it.
proc pin_setup {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return $slack
}

# The shortest chain at an iterm that reaches the target and fits, or else
# the longest that fits (none where not even one cell does). Returns the
# cells kept, their early delay at the pin and the session's setup there.
proc chain_at {iterm kind target allowed} {
  global chains setup_room wns_floor
  set pin    [iterm_pin $iterm]
  set at     [chain_place $iterm $kind]
  set before [early_arrival $pin]
  set late_before [late_arrival $pin]
  if {![string is double -strict $before] || abs($before) > 1e6} {
    error "eco_flat_hold: no early arrival at [get_full_name $pin]"
  }
  set best       {}
  set best_delay 0.0
  foreach sizes $chains {
    set cells [insert_chain $iterm $sizes $at]
    set early [expr {[early_arrival $pin] - $before}]
    set late  [expr {[late_arrival $pin] - $late_before}]
    set setup [pin_setup $pin]
    set fits  [expr {$late <= $allowed && ($setup eq "none" || $setup >= $setup_room)
                     && [sta::worst_slack -max] >= $wns_floor}]
    if {!$fits} {
      remove_chain $cells
      break
    }
    if {$early >= $target} {
      return [list $cells $early $setup]
    }
    remove_chain $cells
    if {$early > $best_delay} {
      set best $sizes
      set best_delay $early
    }
  }
  if {![llength $best]} {
    return [list {} 0.0 [pin_setup $pin]]
  }
  set cells [insert_chain $iterm $best $at]
  return [list $cells [expr {[early_arrival $pin] - $before}] [pin_setup $pin]]
}

proc allowed_delay {flat_setup} {
  global setup_room
  return [expr {$flat_setup eq "none" ? 1e9 : $flat_setup - $setup_room}]
}

set short  0
set delays {}
set branched [dict create]
begin_routed_change
foreach key [lsort -dictionary [dict keys $need]] {
  lassign [dict get $need $key] kind target flat_setup branch branch_setup
  set where $key
  lassign [chain_at [key_iterm $key $kind] $kind $target [allowed_delay $flat_setup]] kept delay session
  if {![llength $kept] && $branch ne "-"} {
    if {[dict exists $branched $branch]} {
      puts "eco_flat_hold: $key: its branch $branch has a chain already"
    } else {
      set where $branch
      lassign [chain_at [key_iterm $branch top] top $target [allowed_delay $branch_setup]] kept delay session
      set flat_setup $branch_setup
      if {[llength $kept]} {
        dict set branched $branch $key
      }
    }
  }
  if {$delay < $target} {
    incr short
    puts [format "eco_flat_hold: %-50s short of %.1f ps by %.1f ps, flat setup at SS %s" \
            $key $target [expr {$target - $delay}] $flat_setup]
  }
  lappend delays $delay
  set sizes [lmap cell $kept {regsub {^HB(\d)xp67.*$} [[$cell getMaster] getName] {\1}}]
  puts [format "eco_flat_hold: %-50s %-9s need %6.1f ps, HB %-7s %6.1f ps at SS at %s, flat setup %s, session setup %s" \
          $key $kind $target [join $sizes +] $delay $where $flat_setup $session]
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match flat_hold_* [$inst getName]]} {
    incr cells
  }
}
if {[llength $delays]} {
  puts [format "eco_flat_hold: %d pins, %d cells, %.1f to %.1f ps at SS, %d short of their need" \
          [dict size $need] $cells [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $short]
} else {
  puts "eco_flat_hold: no pin needs delay"
}

set_false_path -hold -from [get_ports {line0_* line1_* line2_* line3_* line4_* line5_* line6_* line7_*}]
set_false_path -hold -from [get_ports scan_in*]

# ECO_DRY_RUN=1 stops here, with the cells sized and nothing written.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts [format "eco_flat_hold: dry run ends, setup slack %.2f ps, hold slack %.2f ps at SS" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 2
  exit
}
legalize_routed_change
end_routed_change_checked $output
eco_finish $output eco_flat_hold
