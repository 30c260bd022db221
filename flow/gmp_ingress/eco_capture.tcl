# ==============================================================================
# eco_capture.tcl  Capture hold in shift on the partitions' word outputs
# ==============================================================================
# In shift a partition's cclk flops take tclk from its own tclk pin, through
# its clock multiplexer, and the slices take it through the top's cclk
# multiplexer and tree. The shift balance sets each partition's tclk pin
# between the top's cclk and pclk trees, so in flat timing of run T14 with
# P11 the partitions' cclk flops saw tclk 0 to 87 ps at FF (30 to 78 ps at
# SS) before the slices' flops, and the capture paths from the wd_* outputs
# into the slice queues missed hold by up to 91.4 ps at FF (1,956
# endpoints). The partitions' timing views are written in func, so neither
# this flow nor sign-off times these paths in shift: their list comes from
# flat timing of the input stage (capture_hold_table.tcl, a table a corner).
#
# Only endpoints that miss hold at some corner in the tables are mended, to
# hold_target at every corner. Where setup at SS in func leaves room on
# every path through a partition output pin, one delay chain beside the pin
# delays its whole net: HB4xp67 cells and a BUFx2 that drives the net's
# loads. Otherwise the endpoints that one net drives move to such a chain
# that taps the net beside them, and the net's other loads keep their
# timing: some of them, such as the cell-index bits into the slices' address
# logic, have under 100 ps of setup to spare at SS in func. A chain's delay
# is timed here at SS and taken at TT and FF as a share of it; it stops
# short where setup at SS in func would keep less than setup_room at one of
# its loads or the design's worst setup slack would fall below wns_floor.
# Timed at SS alone in mode func, as sign-off times it.

set corners {slow}
source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/eco_lib.tcl
set input     $::env(INPUT_STAGE)
set output    $::env(OUTPUT_STAGE)
set table_dir $::env(CAPTURE_DIR)

set hold_target 10.0
set setup_room  30.0

# A delay cell's delay at TT and FF as a share of its delay at SS: the kit's
# HB4xp67_ASAP7_75t_R at 10 ps input slew and 2.88 fF gives 0.68 and 0.51
# on the rising edge, 0.65 and 0.45 on the falling one; the smaller of each.
set corner_share {slow 1.0 typical 0.64 fast 0.45}

eco_open_extracted $input
puts [format "eco_capture: %s at SS in func, setup slack %.2f ps, hold slack %.2f ps" \
        $input [sta::worst_slack -max] [sta::worst_slack -min]]
# No chain may take the design's worst setup slack below this, in ps.
set wns_floor [expr {min([sta::worst_slack -max], 3.0)}]

# ------------------------------------------------------------------------------
# Shortfalls from flat timing
# ------------------------------------------------------------------------------
# need: the delay at SS that brings each endpoint's worst capture path to the
# target at every corner; worst: its slack by corner.
set need   [dict create]
set worst  [dict create]
set pin_of [dict create]
foreach corner [dict keys $corner_share] {
  set path $table_dir/capture_$corner.table
  if {![file exists $path]} {
    error "eco_capture: no table for $corner ($path)"
  }
  set file [open $path]
  set rows 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\t(u_port\d)\t(\S+)\t(-?[0-9.]+)$} $line -> end_name inst_name pin_name slack]} {
      error "eco_capture: unparsed line in $path: $line"
    }
    set delay [expr {($hold_target - $slack) / [dict get $corner_share $corner]}]
    if {![dict exists $need $end_name] || $delay > [dict get $need $end_name]} {
      dict set need $end_name $delay
    }
    dict lappend worst $end_name $corner $slack
    dict set pin_of $end_name [list $inst_name $pin_name]
    incr rows
  }
  close $file
  puts "eco_capture: $rows endpoints under $hold_target ps at $corner"
}

# Only endpoints that miss hold at some corner are mended; the target then
# holds at every corner in the tables.
set missing 0
foreach end_name [dict keys $need] {
  set slacks [dict values [dict get $worst $end_name]]
  if {[tcl::mathfunc::min {*}$slacks] >= 0.0} {
    dict unset need $end_name
  } else {
    incr missing
  }
}
puts "eco_capture: $missing endpoints miss hold at one corner or more"

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set db_insts  [eco_db_insts]
set hb4       [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set driver    [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set short     0
set cell_count 0

# Earliest arrival at a pin at SS, over both edges, in ps
proc early_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Worst setup slack at SS over pins, in ps
proc worst_setup {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
}

# A chain is a list of cells from its end (the driver of the moved loads)
# to its head (the cell that reads the tapped net). A new head goes between
# the tapped net and the old head.
proc add_head {chain master name} {
  set block [ord::get_db_block]
  set head  [lindex $chain end]
  set input [$head findITerm A]
  set net   [$input getNet]
  set cell  [odb::dbInst_create $block $master $name]
  set link  [odb::dbNet_create $block ${name}_net]
  $input disconnect
  $input connect $link
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $link
  $cell setLocation [lindex [$head getLocation] 0] [lindex [$head getLocation] 1]
  $cell setPlacementStatus PLACED
  return [linsert $chain end $cell]
}

# The chain's delay at SS from the tapped net to the moved loads' net
proc chain_delay {chain} {
  set head_pin [get_pins [[lindex $chain end] getName]/A]
  set end_pin  [get_pins [[lindex $chain 0] getName]/Y]
  return [expr {[early_arrival $end_pin] - [early_arrival $head_pin]}]
}

proc remove_head {chain} {
  set cell  [lindex $chain end]
  set net   [[$cell findITerm A] getNet]
  set link  [[$cell findITerm Y] getNet]
  set next  [[lindex $chain end-1] findITerm A]
  odb::dbInst_destroy $cell
  $next disconnect
  $next connect $net
  odb::dbNet_destroy $link
  return [lrange $chain 0 end-1]
}

# A chain that takes the loads iterms off a net and drives them, placed at
# x y, long enough for target ps at SS unless setup at SS would keep less
# than setup_room at one of the loads. Returns its cell count and delay.
proc build_chain {net iterms target x y label} {
  global block hb4 driver cell_count setup_room short wns_floor
  set pins {}
  foreach iterm $iterms {
    set inst_name [string map {\\ ""} [[$iterm getInst] getName]]
    lappend pins [get_pins $inst_name/[[$iterm getMTerm] getName]]
  }
  set setup_before [worst_setup $pins]

  # The end cell takes the loads; delay cells then go in at the head as the
  # kit's tables promise them (about 70 ps each at SS), then one more at a
  # time while the chain is short of its target, and one fewer at a time
  # while setup has too little room. The timer follows each edit.
  set end_cell [odb::dbInst_create $block $driver capture_hold_[incr cell_count]]
  set end_net  [odb::dbNet_create $block capture_hold_${cell_count}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $end_net
  }
  [$end_cell findITerm A] connect $net
  [$end_cell findITerm Y] connect $end_net
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
  set chain [list $end_cell]
  for {set i 0} {$i < int(ceil(($target - 30.0) / 70.0))} {incr i} {
    set chain [add_head $chain $hb4 capture_hold_[incr cell_count]]
  }
  while {[set delay [chain_delay $chain]] < $target} {
    if {[llength $chain] > 12} {
      error "eco_capture: the chain for $label has $delay ps after [llength $chain] cells"
    }
    set chain [add_head $chain $hb4 capture_hold_[incr cell_count]]
  }
  # Setup is judged at the loads and over the whole design, where the
  # tapped net's other loads may lose a little to the chain's input.
  set setup [worst_setup $pins]
  set cut 0
  while {($setup < $setup_room || [sta::worst_slack -max] < $wns_floor) && [llength $chain] > 1} {
    set chain [remove_head $chain]
    set delay [chain_delay $chain]
    set setup [worst_setup $pins]
    set cut 1
  }
  if {$setup < $setup_room || [sta::worst_slack -max] < $wns_floor} {
    # Even the end cell alone leaves too little: the loads go back.
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $end_cell
    odb::dbNet_destroy $end_net
    incr short
    puts [format "eco_capture: %-40s not mended: setup at SS %.1f ps at the loads with the end cell alone" \
            $label $setup]
    return [list 0 0.0]
  }
  if {$cut} {
    incr short
    puts [format "eco_capture: %-40s short of its target by %.1f ps at SS, setup room ends" \
            $label [expr {$target - $delay}]]
  }
  puts [format "eco_capture: %-40s %3d loads, target %6.1f ps, chain %d cells %6.1f ps at SS, setup %7.1f to %7.1f ps" \
          $label [llength $iterms] $target [llength $chain] $delay $setup_before $setup]
  return [list [llength $chain] $delay]
}

# Endpoints by the partition output pin that their worst path leaves by
set by_pin [dict create]
foreach end_name [dict keys $need] {
  dict lappend by_pin [dict get $pin_of $end_name] $end_name
}
puts "eco_capture: [dict size $need] endpoints behind [dict size $by_pin] partition output pins"

# Where setup at SS in func leaves room on every path through the pin, one
# chain beside the pin delays the whole net. Otherwise, the endpoints move
# to chains that tap the nets that drive them, and the net's other loads,
# such as the cell-index bits into the slices' address logic, keep their
# timing. A chain's delay on the longest path is taken as 1.5 times its
# delay on the shortest.
begin_routed_change
set pin_chains 0
set tap_chains 0
dict for {key ends} $by_pin {
  lassign $key inst_name pin_name
  set target [tcl::mathfunc::max {*}[lmap end_name $ends {dict get $need $end_name}]]
  set pin    [get_pins $inst_name/$pin_name]
  set iterm  [[dict get $db_insts $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "eco_capture: $inst_name/$pin_name is not an output of the partition"
  }
  set worst_end [lindex [lsort -real -decreasing -index 1 [lmap end_name $ends {
    list $end_name [dict get $need $end_name]}]] 0 0]
  puts "eco_capture: $inst_name/$pin_name, [llength $ends] endpoints, worst $worst_end ([dict get $worst $worst_end])"
  if {[get_property $pin slack_max] - 1.5 * $target >= $setup_room} {
    set net   [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    lassign [$iterm getAvgXY] ok x y
    build_chain $net $loads $target [expr {$x + 2 * $dbu}] $y $inst_name/$pin_name
    incr pin_chains
    continue
  }

  # Taps, one for each net that drives endpoints
  set loads [dict create]
  foreach end_name $ends {
    if {![regexp {^(.*)/([^/]+)$} $end_name -> end_inst end_pin] || ![dict exists $db_insts $end_inst]} {
      error "eco_capture: no instance for the endpoint $end_name"
    }
    set end_iterm [[dict get $db_insts $end_inst] findITerm $end_pin]
    if {$end_iterm eq "NULL" || [$end_iterm getNet] eq "NULL"} {
      error "eco_capture: $end_name is not a connected pin"
    }
    dict lappend loads [[$end_iterm getNet] getName] [list $end_name $end_iterm]
  }
  dict for {net_name members} $loads {
    set xs {}
    set ys {}
    foreach member $members {
      lassign [[lindex $member 1] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set net_target [tcl::mathfunc::max {*}[lmap member $members {dict get $need [lindex $member 0]}]]
    build_chain [$block findNet $net_name] [lmap member $members {lindex $member 1}] $net_target \
      [expr {int([mean $xs])}] [expr {int([mean $ys])}] $net_name
    incr tap_chains
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match capture_hold_* [$inst getName]]} {
    incr cells
  }
}
puts "eco_capture: $pin_chains chains at partition pins and $tap_chains taps, $cells cells, $short chains short of their target"

# ECO_DRY_RUN=1 stops here, with the chains sized and nothing written.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts [format "eco_capture: dry run ends, setup slack %.2f ps, hold slack %.2f ps at SS" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 2
  exit
}
legalize_routed_change
end_routed_change_checked $output
eco_finish $output eco_capture
