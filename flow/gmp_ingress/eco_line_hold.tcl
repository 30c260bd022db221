# ==============================================================================
# eco_line_hold.tcl  Shift hold of the line inputs, by delay cells at the top
# ==============================================================================
# In mode shift each partition clocks its line registers from its own tclk
# pin through its lclk multiplexer and tree, while the line inputs' budgets
# count from the mean tclk arrival over the whole block. In flat timing of
# run T17 with P11, 389 of the 512 line inputs missed shift hold at some
# corner (worst -48.2 ps at FF), and line_port_room.py found that 21.1 to
# 129.3 ps of delay at SS on each would bring it to +10 ps at every corner
# with at least 88.7 ps of func setup at SS left. Sign-off cannot time these
# paths against the flat mean (a 'tool:' row in signoff/pending), so their
# list comes from flat timing of the input stage: line_port_room.tcl, a
# session for each of shift at SS, TT and FF and func at SS, and
# line_port_room.py --need-table, which gives each input under +10 ps at
# some corner the delay at SS that brings it there (LINE_NEED).
#
# Each such input gets a chain of the kit's delay cells (HB1xp67 to
# HB4xp67) ahead of the partition pin that it feeds, placed in the strip of
# rows west of the partition column: the shortest chain whose early delay
# at SS, measured at the pin in this session, reaches the need, unless it
# would leave less than setup_room of the flat func setup at SS that the
# table gives, or less than setup_room at the pin in this session, or take
# the design's worst setup slack below wns_floor. Timed at SS alone in mode
# func. The need takes a cell's delay at TT and FF as the share of its delay
# at SS that HB4xp67 has (line_port_room.py); the hold that the chains give
# at each corner is judged by flat timing after the stage.

set corners {slow}
source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/eco_lib.tcl
set input     $::env(INPUT_STAGE)
set output    $::env(OUTPUT_STAGE)
set need_file $::env(LINE_NEED)

set setup_room 30.0

# ------------------------------------------------------------------------------
# Delay needed, by line input
# ------------------------------------------------------------------------------
# Read before the database, so that a bad table stops the stage at once.
if {![file exists $need_file]} {
  error "eco_line_hold: no table of needs ($need_file)"
}
set need [dict create]
set file [open $need_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(line\d_\S+)\t([0-9.]+)\t(-?[0-9.]+)$} $line -> port_name delay setup_after]} {
    error "eco_line_hold: unparsed line in $need_file: $line"
  }
  dict set need $port_name [list $delay [expr {$setup_after + $delay}]]
}
close $file
puts "eco_line_hold: [dict size $need] line inputs need delay"

eco_open_extracted $input
puts [format "eco_line_hold: %s at SS in func, setup slack %.2f ps, hold slack %.2f ps" \
        $input [sta::worst_slack -max] [sta::worst_slack -min]]
set wns_floor [expr {min([sta::worst_slack -max], 3.0)}]

# The flow's SDC leaves hold at the line ports to the partitions
# (func_flow.sdc), so no early arrival is propagated from them. The stage
# measures its cells' early delay at the partition pins, so the exception is
# lifted while it does, and set again before the stage's database and
# summary are written.
set line_ports [get_ports {line0_* line1_* line2_* line3_* line4_* line5_* line6_* line7_*}]
unset_path_exceptions -hold -from $line_ports

# ------------------------------------------------------------------------------
# The partition pin behind each line input
# ------------------------------------------------------------------------------
# The net from the port runs through the port's buffer (and any hold buffer
# of the flow) to one pin of one partition.
proc partition_load {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_line_hold: no connected port $port_name"
  }
  set nets [list [$bterm getNet]]
  set found {}
  set seen 0
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[incr seen] > 20} {
      error "eco_line_hold: $port_name fans out through more than 20 nets"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "gmp_port"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        error "eco_line_hold: $port_name reaches $master [$inst getName] before a partition"
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco_line_hold: $port_name reaches [llength $found] partition pins"
  }
  return [lindex $found 0]
}

proc early_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------
# Chains of the kit's delay cells, in the order of their delay: one cell of
# HB1 to HB4, then HB4 with one of them, then two HB4 with one. Each input
# takes the first chain whose early delay at SS at the pin reaches its need
# and whose late delay keeps, of the flat func setup at SS in the table, at
# least setup_room (a trial on 5_3_eco bounded the early delay instead, and
# flat setup came out at 22.1 ps where it expected 45.7);
# where none does, the longest chain that keeps it (short of the need).
# One HB4 gave about 117 ps at SS on a line pin in a trial on 5_3_eco, so a
# single cell overshoots a small need by up to 100 ps, which the finer
# cells avoid.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set hb [dict create]
foreach size {1 2 3 4} {
  set master [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco_line_hold: no master HB${size}xp67_ASAP7_75t_R"
  }
  dict set hb $size $master
}
set chains {{1} {2} {3} {4} {4 1} {4 2} {4 3} {4 4} {4 4 1} {4 4 2} {4 4 3} {4 4 4}}

set count 0
# A chain of delay cells ahead of a partition pin's iterm; returns the cells,
# the one next to the pin last.
proc insert_chain {iterm sizes at} {
  global hb count
  set cells {}
  foreach size $sizes {
    lappend cells [eco_insert_cell $iterm [dict get $hb $size] line_hold_[incr count] $at]
  }
  return $cells
}
proc remove_chain {cells} {
  foreach cell [lreverse $cells] {
    eco_remove_cell $cell
  }
}

set short  0
set delays {}
begin_routed_change
foreach port_name [lsort -dictionary [dict keys $need]] {
  lassign [dict get $need $port_name] target flat_setup
  # The most delay that keeps setup_room of flat func setup at SS
  set allowed   [expr {$flat_setup - $setup_room}]
  set iterm     [partition_load $port_name]
  set inst_name [[$iterm getInst] getName]
  set pin_name  [[$iterm getMTerm] getName]
  set pin       [get_pins $inst_name/$pin_name]
  set before    [early_arrival $pin]
  if {![string is double -strict $before] || $before > 1e6} {
    error "eco_line_hold: no early arrival at $inst_name/$pin_name from $port_name"
  }
  set late_before [late_arrival $pin]
  set setup_before [get_property $pin slack_max]
  lassign [$iterm getAvgXY] ok x y
  # Half the strip's width west of the pin
  set at [list [expr {$x - int(2.16 * $dbu)}] $y]

  set best       {}
  set best_delay 0.0
  set reached    0
  foreach sizes $chains {
    set cells [insert_chain $iterm $sizes $at]
    set delay [expr {[early_arrival $pin] - $before}]
    set late  [expr {[late_arrival $pin] - $late_before}]
    set fits  [expr {$late <= $allowed && [get_property $pin slack_max] >= $setup_room
                     && [sta::worst_slack -max] >= $wns_floor}]
    remove_chain $cells
    if {!$fits} {
      break
    }
    if {$delay > $best_delay} {
      set best $sizes
      set best_delay $delay
    }
    if {$delay >= $target} {
      set reached 1
      break
    }
  }
  set cells {}
  set delay 0.0
  if {[llength $best]} {
    set cells [insert_chain $iterm $best $at]
    set delay [expr {[early_arrival $pin] - $before}]
  }
  if {!$reached} {
    incr short
    puts [format "eco_line_hold: %-22s short of %.1f ps by %.1f ps, flat setup at SS %.1f ps" \
            $port_name $target [expr {$target - $delay}] $flat_setup]
  }
  lappend delays $delay
  puts [format "eco_line_hold: %-22s %s/%s need %6.1f ps, HB %-7s %6.1f ps at SS, flat setup %6.1f, session setup %7.1f to %7.1f ps" \
          $port_name $inst_name $pin_name $target [join $best +] $delay $flat_setup $setup_before [get_property $pin slack_max]]
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match line_hold_* [$inst getName]]} {
    incr cells
  }
}
if {[llength $delays]} {
  puts [format "eco_line_hold: %d inputs, %d cells, %.1f to %.1f ps at SS, %d short of their need" \
          [dict size $need] $cells [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $short]
} else {
  puts "eco_line_hold: no line input needs delay"
}

set_false_path -hold -from $line_ports

# ECO_DRY_RUN=1 stops here, with the cells sized and nothing written.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts [format "eco_line_hold: dry run ends, setup slack %.2f ps, hold slack %.2f ps at SS" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 2
  exit
}
legalize_routed_change
end_routed_change_checked $output
eco_finish $output eco_line_hold
