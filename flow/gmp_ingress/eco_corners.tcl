# ==============================================================================
# eco_corners.tcl  Setup at SS and hold at FF, each timed as sign-off times it
# ==============================================================================
# Sign-off times one corner a session, and at_mean_arrival then counts the
# port budgets from the register nearest that corner's mean clock arrival.
# The flow's sessions load SS and FF together, and its reference register is
# the one nearest both means, 24 ps before the SS mean for cclk on run T13
# (u_slice5.g_queue[32].entry_q[0] at 839.8 ps against a mean of 864.2, both
# midway between early and late). The flow therefore read cell_ready's paths
# at +12.2 ps where sign-off read -15.4 ps, and hold at FF, with the slow
# corner beside it, about 6 ps better than sign-off on the partitions'
# outputs into the slices (+0.99 against -5.3 ps at
# u_slice5.bank_write_data_q[41]).
#
# This stage times SS alone, with the SDC as sign-off reads it, and gets FF
# alone from a session of its own (eco_corners_fast.tcl), run before and
# after its changes:
#   1. hold at FF: each data input that misses HOLD_TARGET at FF gets one
#      delay cell in front of it (HB1xp67, or BUFx2 where setup at SS has
#      no room for it); scan inputs are left to the shift stages;
#   2. setup at SS: on the worst path into each endpoint under SETUP_TARGET,
#      worst endpoint first, each cell not tried for an earlier endpoint:
#      a delay cell is made smaller and any other cell is tried in the
#      other sizes and thresholds of its function, a change kept only if it
#      raises the endpoint's slack, leaves no endpoint worse than before, and
#      keeps hold at the cell's output pin at SS and, by the FF table less
#      the whole setup gain (a delay lost at FF is smaller than at SS), at FF;
#      a clock gate's enable still short is tried with the gate in its
#      other threshold flavours, and a data net with one load and a slow
#      slew gets a buffer beside its driver;
#   3. slew at SS: the driver of each pin over its limit is tried in the
#      other sizes of its function, smallest first.
# New and resized cells are legalized and their nets rerouted and extracted.
#
# The timer follows a replace_cell incrementally: on the extracted database
# of 5_4_eco_shift, the slacks after it read the same to the last digit as
# after a full retiming (sta::arrivals_invalid), at 30 to 290 ms a trial
# against 4.2 to 9.4 s. Cells that the database adds, removes or swaps
# (eco_insert_cell, eco_remove_cell, swapMaster) are followed by a full
# retiming: without it, the timer stopped on its levels after 136 inserted
# cells (STA-2300). A trial that inserts a cell and removes it again leaves
# the net that it cut without its extracted wire (cell_data[92]'s D net
# read -51.6 ps after such a trial, -92.3 ps before it), so the gain of a
# buffer trial, and the timing of that net after it, are read without wire
# until the stage's own extraction.

set corners {slow}
source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/eco_lib.tcl
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)

set setup_target 3.0
set hold_target  4.0
set hold_keep    4.0
# Slew at an endpoint, in ps at SS, above which a one-load net may get a
# buffer for setup.
set buffer_slew 60.0

eco_open_extracted $input
foreach key [array names ::clock_arrival::chosen] { puts "eco_corners: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]" }
puts [format "eco_corners: %s at SS alone, setup slack %.2f ps, hold slack %.2f ps" \
        $input [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end -digits 2

# Runs eco_corners_fast.tcl on a stage and reads its table into two dicts.
proc fast_table {stage table pins} {
  global env
  set env(INPUT_STAGE) $stage
  set env(FAST_TABLE)  $table
  set env(FAST_PINS)   $pins
  exec openroad -no_init -exit $env(LEVEL_DIR)/eco_corners_fast.tcl >@ stdout 2>@ stderr
  set file [open $table]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    error "eco_corners: the FF table $table is cut short"
  }
  set endpoints [dict create]
  set outputs   [dict create]
  foreach line [lrange $lines 1 end-1] {
    lassign $line kind pin slack
    if {$kind eq "endpoint"} {
      dict set endpoints $pin $slack
    } elseif {$kind eq "output"} {
      dict set outputs $pin $slack
    } else {
      error "eco_corners: unreadable line in $table: $line"
    }
  }
  return [list $endpoints $outputs]
}

# ------------------------------------------------------------------------------
# The cells on the worst paths that miss setup, for the FF table
# ------------------------------------------------------------------------------
set setup_misses [eco_endpoints max $setup_target]
set path_cells [dict create]
foreach entry $setup_misses {
  lassign $entry pin slack
  puts [format "eco_corners: setup %-60s %7.2f ps at SS" $pin $slack]
  foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1] {
    foreach path_pin [[$path_end path] pins] {
      if {[$path_pin is_driver] && ![$path_pin is_top_level_port]} {
        dict set path_cells [get_full_name [$path_pin instance]] 1
      }
    }
  }
}
# Pins over the slew limit at SS, and their drivers, for the FF table too.
proc slew_misses {{pin ""}} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend found $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_corners: unread slew report line: $line"
    }
  }
  if {$pin ne ""} {
    return [expr {[lsearch -exact $found $pin] >= 0}]
  }
  return $found
}
set slew_pins [slew_misses]
set slew_drivers [dict create]
foreach pin $slew_pins {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set name   [get_full_name [get_cells -of_objects $driver]]
  dict set slew_drivers $pin $name
  dict set path_cells $name 1
  puts "eco_corners: slew over the limit at SS at $pin, driven by $name"
}

set pin_file [open $build_dir/$output.path_cells w]
puts $pin_file [join [dict keys $path_cells] \n]
close $pin_file

lassign [fast_table $input $build_dir/$output.fast_before $build_dir/$output.path_cells] \
  fast_endpoints fast_outputs

set db_insts [eco_db_insts]
set block    [ord::get_db_block]
begin_routed_change

# ------------------------------------------------------------------------------
# 1. Hold at FF
# ------------------------------------------------------------------------------
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set small_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inserted 0
set left {}
dict for {pin slack} $fast_endpoints {
  if {$slack >= $hold_target} {
    continue
  }
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name] || ![dict exists $db_insts $inst_name]} {
    lappend left "$pin ([format %.2f $slack] ps, not a cell pin)"
    continue
  }
  if {$pin_name ne "D"} {
    lappend left "$pin ([format %.2f $slack] ps, not a data input)"
    continue
  }
  set setup_before [get_property [get_pins $pin] slack_max]
  set iterm [[dict get $db_insts $inst_name] findITerm $pin_name]
  set cell  [eco_insert_cell $iterm $delay_master [eco_free_name eco_hold_ff]]
  incr inserted
  sta::arrivals_invalid
  set setup_after [get_property [get_pins $pin] slack_max]
  if {$setup_after < $setup_target} {
    $cell swapMaster $small_master
    sta::arrivals_invalid
    set setup_after [get_property [get_pins $pin] slack_max]
  }
  if {$setup_after < $setup_target && $setup_after < $setup_before} {
    eco_remove_cell $cell
    sta::arrivals_invalid
    incr inserted -1
    lappend left "$pin ([format %.2f $slack] ps, setup at SS [format %.2f $setup_before] ps leaves no room)"
    continue
  }
  puts [format "eco_corners: hold %-60s %7.2f ps at FF, %s added, setup at SS %.2f to %.2f ps" \
          $pin $slack [[$cell getMaster] getName] $setup_before $setup_after]
}
puts "eco_corners: $inserted delay cells added for hold at FF"
foreach line $left {
  puts "eco_corners: hold at FF not handled: $line"
}

# ------------------------------------------------------------------------------
# 2. Setup at SS
# ------------------------------------------------------------------------------
set delay_order {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Hold at a cell's output after a change that gained GAIN ps of setup: at SS
# as timed here, at FF as the table had it less the gain.
proc hold_kept {out_pin gain} {
  global fast_outputs hold_keep
  if {[get_property [get_pins $out_pin] slack_min] < $hold_keep} {
    return 0
  }
  if {![dict exists $fast_outputs $out_pin]} {
    return 0
  }
  return [expr {[dict get $fast_outputs $out_pin] - $gain >= $hold_keep}]
}

# A cell is tried once, on the worst path that holds it: the 281 endpoints
# of T27's first full start share most of their cells (the fan-out of
# u_slice0.cell_full, the register tree's buffers), and trying each cell
# again for every endpoint took minutes an endpoint.
set tried    [dict create]
# The setup gain at an output pin between two readings of its slack, 0
# where either reading is not a finite number (a pin on no timed path, such
# as the scan enable's buffers in func, reads INF, and INF - INF fails).
proc slack_gain {after before} {
  if {![string is double -strict $after] || ![string is double -strict $before]
      || [string match -nocase *inf* $after] || [string match -nocase *inf* $before]
      || [string match -nocase *nan* $after] || [string match -nocase *nan* $before]} {
    return 0.0
  }
  return [expr {$after - $before}]
}

set resized  0
set buffered 0
foreach entry $setup_misses {
  lassign $entry endpoint slack
  set end_pin [get_pins $endpoint]
  set names {}
  foreach path_end [find_timing_paths -to $end_pin -path_delay max -group_path_count 1] {
    foreach path_pin [[$path_end path] pins] {
      if {[$path_pin is_driver] && ![$path_pin is_top_level_port]} {
        lappend names [get_full_name [$path_pin instance]]
      }
    }
  }
  foreach name $names {
    set now [get_property $end_pin slack_max]
    if {$now >= $setup_target} {
      break
    }
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst     [get_cells $name]
    set original [get_property $inst ref_name]
    if {[string match HB* $original]} {
      set choices [lrange $delay_order [expr {[lsearch $delay_order $original] + 1}] end]
    } else {
      set choices [eco_alternatives $original]
    }
    if {![llength $choices]} {
      continue
    }
    set out_pins [get_pins -of_objects $inst -filter "direction == output"]
    set worst_before [sta::worst_slack -max]
    set before [dict create]
    foreach out_pin $out_pins {
      dict set before [get_full_name $out_pin] [get_property $out_pin slack_max]
    }
    set best $original
    set best_slack $now
    foreach choice $choices {
      replace_cell $inst [lindex [get_lib_cells */$choice] 0]
      set trial [get_property $end_pin slack_max]
      set gain  [expr {$trial - $now}]
      set kept  [expr {$trial > $best_slack + 0.05
                       && [sta::worst_slack -max] >= min($worst_before, $trial)}]
      foreach out_pin $out_pins {
        set out_name [get_full_name $out_pin]
        set out_gain [expr {max($gain, [slack_gain [get_property $out_pin slack_max] [dict get $before $out_name]])}]
        if {$kept && ![hold_kept $out_name $out_gain]} {
          set kept 0
        }
      }
      if {$kept} {
        set best $choice
        set best_slack $trial
      }
    }
    replace_cell $inst [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      incr resized
      puts [format "eco_corners: %-50s %s to %s, %s %.2f to %.2f ps" \
              $name $original $best $endpoint $now $best_slack]
    }
  }
  # A clock gate's enable that is still short: the gate in its other
  # threshold flavours, whose enable setup is 13 (LVT) and 23 ps (SLVT)
  # shorter than RVT's at SS. Its clock-to-output is shorter too, so its
  # registers are clocked a few ps earlier: the change is kept only if no
  # endpoint newly misses setup, the worst setup stays where it was, and the
  # worst hold at SS stays where it was or above its target; hold at FF is
  # read again after the stage.
  set now [get_property $end_pin slack_max]
  set gate [get_cells -of_objects $end_pin]
  set gate_cell [get_property $gate ref_name]
  if {$now < $setup_target && [regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L|SL)$} $gate_cell -> gate_stem]} {
    set worst_before  [sta::worst_slack -max]
    set hold_before   [sta::worst_slack -min]
    set misses_before [llength [eco_endpoints max 0]]
    set best $gate_cell
    set best_slack $now
    foreach flavour {L SL} {
      set choice ${gate_stem}_ASAP7_75t_$flavour
      if {$choice eq $gate_cell} {
        continue
      }
      replace_cell $gate [lindex [get_lib_cells */$choice] 0]
      set trial  [get_property $end_pin slack_max]
      set worst  [sta::worst_slack -max]
      set misses [llength [eco_endpoints max 0]]
      set hold   [sta::worst_slack -min]
      puts [format "eco_corners: %s as %s: enable %.2f ps, worst setup %.2f ps (%d under 0, %d before), worst hold %.2f ps at SS" \
              [get_full_name $gate] $choice $trial $worst $misses $misses_before $hold]
      if {$trial > $best_slack + 0.05 && $worst >= min($worst_before, $trial)
          && $misses <= $misses_before && $hold >= min($hold_before, $hold_keep)} {
        set best $choice
        set best_slack $trial
      }
    }
    replace_cell $gate [lindex [get_lib_cells */$best] 0]
    if {$best ne $gate_cell} {
      incr resized
      puts [format "eco_corners: %-50s %s to %s, %s %.2f to %.2f ps" \
              [get_full_name $gate] $gate_cell $best $endpoint $now $best_slack]
    }
  }

  # An endpoint still short whose net has no other load and a slow slew
  # gets a buffer beside its driver, which then drives only the buffer's
  # input, and the buffer the wire (run T13: a NOR2x2 drove 10.7 fF to a
  # clock gate's enable, with a 72.7 ps slew there and a setup time of
  # 75.1 ps). The trial reads both new nets without wire, so one size is
  # tried (a choice among sizes would rest on that reading), and only where
  # the endpoint's slew at SS is over buffer_slew: a short net gains nothing
  # real from a buffer.
  set now [get_property $end_pin slack_max]
  set net [get_nets -of_objects $end_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set end_slew [get_property $end_pin slew_max]
  if {$now < $setup_target && [llength $driver] == 1 && ![$driver is_top_level_port]
      && [string is double -strict $end_slew] && $end_slew > $buffer_slew
      && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    set driver_name [get_full_name $driver]
    set driver_iterm [[dict get $db_insts [get_full_name [$driver instance]]] findITerm [get_property $driver lib_pin_name]]
    lassign [$driver_iterm getAvgXY] ok x y
    regexp {^(.*)/([^/]+)$} $endpoint -> end_inst end_pin_name
    set end_iterm [[dict get $db_insts $end_inst] findITerm $end_pin_name]
    set driver_before [get_property $driver slack_max]
    set best ""
    set best_slack $now
    foreach choice {BUFx4f_ASAP7_75t_SL} {
      set cell [eco_insert_cell $end_iterm [[ord::get_db] findMaster $choice] eco_setup_ss_trial [list $x $y]]
      sta::arrivals_invalid
      set trial [get_property $end_pin slack_max]
      set gain  [expr {max(0.0, [slack_gain [get_property $driver slack_max] $driver_before])}]
      if {$trial > $best_slack + 0.05 && [hold_kept $driver_name $gain]} {
        set best $choice
        set best_slack $trial
      }
      eco_remove_cell $cell
      sta::arrivals_invalid
    }
    if {$best ne ""} {
      set name [eco_free_name eco_setup_ss]
      incr buffered
      eco_insert_cell $end_iterm [[ord::get_db] findMaster $best] $name [list $x $y]
      sta::arrivals_invalid
      puts [format "eco_corners: %-50s %s added after %s, %s %.2f to %.2f ps" \
              $name $best $driver_name $endpoint $now [get_property $end_pin slack_max]]
    }
  }
  puts [format "eco_corners: setup %-60s now %7.2f ps at SS" $endpoint [get_property $end_pin slack_max]]
}
puts "eco_corners: $resized cells resized and $buffered buffers added for setup at SS"

# ------------------------------------------------------------------------------
# 3. Slew at SS
# ------------------------------------------------------------------------------
foreach pin $slew_pins {
  set inst     [get_cells [dict get $slew_drivers $pin]]
  set original [get_property $inst ref_name]
  set out_pins [get_pins -of_objects $inst -filter "direction == output"]
  set worst_before [sta::worst_slack -max]
  set before [dict create]
  foreach out_pin $out_pins {
    dict set before [get_full_name $out_pin] [get_property $out_pin slack_max]
  }
  set choices [lsort -command {apply {{a b} {
      set area_a [get_property [lindex [get_lib_cells */$a] 0] area]
      set area_b [get_property [lindex [get_lib_cells */$b] 0] area]
      expr {$area_a < $area_b ? -1 : ($area_a > $area_b ? 1 : 0)}
    }}} [eco_alternatives $original]]
  set fixed ""
  foreach choice $choices {
    replace_cell $inst [lindex [get_lib_cells */$choice] 0]
    if {[slew_misses $pin] || [sta::worst_slack -max] < min($worst_before, $setup_target)} {
      continue
    }
    set kept 1
    foreach out_pin $out_pins {
      set name [get_full_name $out_pin]
      set gain [expr {max(0.0, [slack_gain [get_property $out_pin slack_max] [dict get $before $name]])}]
      if {![hold_kept $name $gain]} {
        set kept 0
      }
    }
    if {$kept} {
      set fixed $choice
      break
    }
  }
  if {$fixed eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    puts "eco_corners: slew at $pin not mended (driver [get_full_name $inst], $original)"
  } else {
    incr resized
    puts "eco_corners: slew at $pin, driver [get_full_name $inst] $original to $fixed"
  }
}

# ECO_DRY_RUN=1 stops here, with the changes judged and nothing written.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts [format "eco_corners: dry run ends, setup slack %.2f ps, hold slack %.2f ps at SS" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  exit
}
legalize_routed_change
end_routed_change_checked $output
eco_finish $output eco_corners

lassign [fast_table $output $build_dir/$output.fast_after ""] after_endpoints after_outputs
set misses 0
dict for {pin slack} $after_endpoints {
  if {$slack < 0} {
    incr misses
    puts [format "eco_corners: after the stage, hold at FF %-60s %7.2f ps" $pin $slack]
  }
}
puts "eco_corners: after the stage, $misses endpoints miss hold at FF"
