# ==============================================================================
# eco_skew.tcl  Top setup ECO by useful skew on the extracted, routed database
# ==============================================================================
# In run T13 the extracted setup misses at SS ran from u_slice5.cell_full and
# the slices' queues into u_cell_out's output register and pool, and from
# u_slice1's bank pipeline into its own registers: -48.2 ps on the extracted
# database of 5_4_eco_shift. The worst path's launch clock arrived at
# 935.9 ps and its capture clock at 779.3 ps: most of that is the 5% derate
# on the roughly 900 ps of top clock tree that launch and capture do not
# share (clock reconvergence pessimism gave back 28.9 ps). A sizing round
# (sizing and pin swaps) took it to -14.0 ps before its new extraction, and
# then stopped on route violations. The capture registers have 150 ps or more of setup slack
# after them and 30 to 100 ps of hold slack before them, so this stage
# delays their clock: a chain of BUFx2 between the leaf net and each missing
# register's clock pin, enough to bring the miss to the target, as far as
# the register's hold slack at SS and FF (less a margin) and the setup slack
# of its own outputs allow. Hold at FF is read with the partitions' _min
# views, as sign-off reads it (see eco_hold.tcl). A register on a port path
# is not delayed past the latest clock arrival of the port registers, so the
# spread that sign-off's port skew check reads does not grow. Shift hold,
# which the later clock can shorten at the registers' scan inputs, is
# repaired by the shift pass that follows (5_5_shift_pass), which leaves
# alone the nets that this stage lists as near a setup miss after its
# extraction (setup_nets.tcl): a hold buffer that the shift pass puts on
# such a path takes up to 112 ps of setup in func.

source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/setup_nets.tcl
read_liberty -corner fast -min $::env(PARTITION_VIEWS)/gmp_port_fast_min.lib
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
open_stage $input
load_parasitics $input
# clock_arrival reads the arrivals as they stand: time the design first.
puts [format "eco_skew: extracted setup slack %.1f ps, hold slack %.1f ps in func" \
        [sta::worst_slack -max] [sta::worst_slack -min]]

set target_slack  8.0
set hold_keep     5.0
set q_keep       15.0
set max_buffers   4
set delay_master  BUFx2_ASAP7_75t_R
# Delay of one BUFx2 on a one-register clock net, in ps, as planned; the
# slacks that each delayed register has afterwards are printed.
set buffer_delay_slow 18.0
set buffer_delay_fast  9.0

proc pin_slack {pin min_max corner} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -corner $corner -to $pin -format end -digits 2
  set text [sta::redirect_string_end]
  if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

proc worst_output_slack {inst_name} {
  set worst ""
  foreach pin [get_pins -quiet [list $inst_name/QN $inst_name/Q]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers that drive an output port or take a data input: sign-off's port
# skew check reads their clock arrivals.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
# get_fanin over all outputs at once returns the ports themselves: one port
# at a time gives the registers' clock pins.
set port_pins [get_fanout -from $data_inputs -endpoints_only -flat]
foreach port [all_outputs] {
  lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat]
}
foreach pin $port_pins {
  set full [get_full_name $pin]
  set cut  [string last / $full]
  if {$cut > 0} {
    dict set port_registers [string range $full 0 [expr {$cut - 1}]] 1
  }
}
set port_arrivals {}
foreach name [dict keys $port_registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin]} {
    set arrival [clock_arrival [get_pins $name/CLK] cclk slow]
    if {$arrival ne ""} {
      lappend port_arrivals $arrival
    }
  }
}
if {![llength $port_arrivals]} {
  error "eco_skew: no port register on cclk was found"
}
set port_mean [mean $port_arrivals]
set port_last [tcl::mathfunc::max {*}$port_arrivals]
puts [format "eco_skew: %d port registers on cclk, clock arrival mean %.1f ps, latest %.1f ps at SS" \
        [llength $port_arrivals] $port_mean $port_last]

# The database keeps the netlist's escapes in instance names
# (cell_data\[497\]), the timer's names do not.
set db_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set db_insts [string map {\\ ""} [$inst getName]] $inst
}

# Endpoints that miss the target at SS: the data pins of registers, and the
# enable pins of clock gates. A gate's delay moves the registers it clocks
# too, so their hold slack and their outputs' setup slack bound it as well;
# a gate that drives anything but registers is left alone. Any other
# endpoint is listed as not handled.
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -slack_max $target_slack -format end -digits 2
set text [sta::redirect_string_end]
set plan {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)/(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> inst_name pin_name cell setup]} {
    continue
  }
  set is_register [expr {$pin_name eq "D" && [string match SDFH* $cell]}]
  set is_gate     [expr {$pin_name eq "ENA" && [string match ICG* $cell]}]
  if {!$is_register && !$is_gate} {
    puts [format "eco_skew: %-50s setup %7.2f not handled (%s of %s)" $inst_name/$pin_name $setup $pin_name $cell]
    continue
  }
  set need [expr {$target_slack - $setup}]
  set hold_slow [pin_slack $inst_name/$pin_name min slow]
  set hold_fast [pin_slack $inst_name/$pin_name min fast]
  set q_slack   ""
  set clocked   [list $inst_name]
  if {$is_gate} {
    # The registers behind the gate, through the tree's buffers.
    set clocked {}
    set nets [list [[[dict get $db_insts $inst_name] findITerm GCLK] getNet]]
    while {[llength $nets] && $clocked ne "none"} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink_inst [$iterm getInst]
        set sink      [string map {\\ ""} [$sink_inst getName]]
        set sink_cell [[$sink_inst getMaster] getName]
        if {[string match BUF* $sink_cell]} {
          # The tree's dummy loads (clkload*) drive no net and clock nothing
          set sink_net [[$sink_inst findITerm Y] getNet]
          if {$sink_net ne "NULL"} {
            lappend nets $sink_net
          }
        } elseif {[string match SDFH* $sink_cell] && ![dict exists $port_registers $sink]} {
          lappend clocked $sink
        } else {
          set clocked "none"
          break
        }
      }
    }
    if {$clocked eq "none"} {
      set clocked {}
    }
    if {![llength $clocked]} {
      puts [format "eco_skew: %-50s setup %7.2f not handled (a clock gate that drives other than internal registers)" $inst_name/$pin_name $setup]
      continue
    }
  }
  set readable 1
  foreach name $clocked {
    if {$is_gate} {
      set d_slow [pin_slack $name/D min slow]
      set d_fast [pin_slack $name/D min fast]
      if {$d_slow eq "" || $d_fast eq ""} {
        set readable 0
        break
      }
      set hold_slow [expr {min($hold_slow, $d_slow)}]
      set hold_fast [expr {min($hold_fast, $d_fast)}]
    }
    set out [worst_output_slack $name]
    if {$out eq ""} {
      set readable 0
      break
    }
    set q_slack [expr {$q_slack eq "" ? $out : min($q_slack, $out)}]
  }
  if {!$readable || $hold_slow eq "" || $hold_fast eq "" || $q_slack eq ""} {
    puts "eco_skew: $inst_name/$pin_name skipped, a slack could not be read"
    continue
  }
  set count [expr {int(ceil($need / $buffer_delay_slow))}]
  while {$count > 0 && (
         $count * $buffer_delay_fast > $hold_fast - $hold_keep
      || $count * $buffer_delay_slow > $hold_slow - $hold_keep
      || $count * $buffer_delay_slow > $q_slack - $q_keep)} {
    incr count -1
  }
  if {$is_register && [dict exists $port_registers $inst_name]} {
    set arrival [clock_arrival [get_pins $inst_name/CLK] cclk slow]
    while {$count > 0 && $arrival + $count * $buffer_delay_slow > $port_last} {
      incr count -1
    }
  }
  set count [expr {min($count, $max_buffers)}]
  puts [format "eco_skew: %-50s setup %7.2f hold SS %7.2f FF %7.2f outputs %7.2f (%d registers) -> %d buffers" \
          $inst_name/$pin_name $setup $hold_slow $hold_fast $q_slack [llength $clocked] $count]
  if {$count > 0} {
    lappend plan $inst_name $pin_name $count
  }
}

set master [[ord::get_db] findMaster $delay_master]
if {[llength $plan]} {
  begin_routed_change
  foreach {inst_name pin_name count} $plan {
    if {![dict exists $db_insts $inst_name]} {
      error "eco_skew: no instance $inst_name in the database"
    }
    set inst [dict get $db_insts $inst_name]
    insert_delay_chain [$inst findITerm CLK] $count $master useful_skew
  }
  legalize_routed_change
  # The new nets have no parasitics until the new extraction; the checks
  # below read them without wire.
  foreach {inst_name pin_name count} $plan {
    puts [format "eco_skew: %-50s now setup %7.2f, hold SS %7.2f FF %7.2f" \
            $inst_name/$pin_name [pin_slack $inst_name/$pin_name max slow] \
            [pin_slack $inst_name/$pin_name min slow] [pin_slack $inst_name/$pin_name min fast]]
  }
  end_routed_change_checked $output
  puts "eco_skew: [expr {[llength $plan] / 3}] registers and clock gates delayed"
} else {
  puts "eco_skew: no register to delay"
}

save_stage $output
write_extraction $output

# The stage summary above is timed before extraction; this is after it.
read_spef $build_dir/$output.spef
puts [format "eco_skew: after extraction, setup slack %.1f ps, hold slack %.1f ps in func" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco_skew: [write_setup_nets $output] nets within $kept_slack ps of a setup miss"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
