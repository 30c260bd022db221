# ==============================================================================
# shift_balance.tcl  tclk on the partitions' clock pins in shift
# ==============================================================================

# In shift all three trees of a partition hang on its tclk pin, balanced
# behind it, while the top's cclk and pclk trees get tclk through the top's
# clock muxes. The top balances its own trees to the partitions in func, so
# a partition's tclk pin must see the edge when the top's trees would bring
# it to the partition's cclk and pclk flops. Each tclk pin gets a chain of
# buffers that brings it to that arrival at SS, from the clock-tree paths of
# the partition's slow views (tclk from the shift view).
# Sourced by shift_hold.tcl in mode shift, before hold repair.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Mid clock-tree path of a partition clock pin at SS
proc view_latency {pin_name {mode func}} {
  set early [view_clock_path slow $pin_name min_clock_tree_path $mode]
  set late  [view_clock_path slow $pin_name max_clock_tree_path $mode]
  return [expr {0.5 * ($early + $late)}]
}
set tclk_latency [view_latency tclk shift]
set cclk_latency [view_latency cclk]
set pclk_latency [view_latency pclk]
puts [format "shift_balance: partition tclk %.1f ps (shift), cclk %.1f ps, pclk %.1f ps (SS views)" \
  $tclk_latency $cclk_latency $pclk_latency]

# tclk at a pin at SS, midway between early and late, in ps
proc tclk_arrival {pin_name} {
  set arrival [clock_arrival [get_pins $pin_name] tclk slow]
  if {$arrival eq ""} {
    error "shift_balance: no tclk arrival at $pin_name"
  }
  return $arrival
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gmp_port"} {
    lappend partitions $inst
  }
}

# ------------------------------------------------------------------------------
# Direct feeds
# ------------------------------------------------------------------------------
# The tclk and scan_en nets leave synthesis as signal nets, which repair
# buffers as one chain down the partition column. The partitions' tclk pins
# saw tclk between 234 and 968 ps at SS (run T8a), and scan_en reached the
# pin of u_port0 4.8 ns after the port through a chain of about 40 buffers
# (run T9, flat), so shift setup missed by 2.2 ns there.
# Each partition pin of the two gets a feed of its own from the port instead:
# a strong buffer beside the port, repeaters along the column's east side,
# and for tclk the delay chain below.
# On tclk, RVT BUFx8 repeaters every 60 um took 55 to 65 ps a stage at SS in
# the routed run T10b, nearly all of it cell delay, so the pin of u_port0,
# 510 um from the port, saw tclk at 574 ps against a target of 449 ps, and
# u_port1 at 512 against 431; no chain can take delay out. Its feeds use SLVT
# BUFx12f repeaters every 100 um, which leave every pin short of its target
# for the chains to make up. scan_en keeps the repeaters of run T10b.
set core [$block getCoreArea]

proc feed_partition_pins {port_name repeater_name pitch_um} {
  global block partitions core dbu
  set repeater     [[ord::get_db] findMaster $repeater_name]
  set repeat_pitch [expr {round($pitch_um * $dbu)}]
  set port_term [$block findBTerm $port_name]
  set port_box  [[lindex [$port_term getBPins] 0] getBBox]
  set x0        [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y0        [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set type      [expr {$port_name eq "tclk" ? "CLOCK" : "SIGNAL"}]
  set count     0

  # One strong buffer beside the port drives the eight feeds.
  set port_net [$port_term getNet]
  set root     [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${port_name}_feed_root]
  set root_net [odb::dbNet_create $block ${port_name}_feed_root_net]
  $root_net setSigType $type
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation $x0 $y0
  $root setPlacementStatus PLACED
  foreach inst $partitions {
    set iterm [$inst findITerm $port_name]
    $iterm disconnect
    lassign [$iterm getAvgXY] ok x1 y1
    set x1 [expr {$x1 + 2 * $dbu}]

    # Points along the way: west or east along the port's row, then along
    # the partition column to the pin.
    set points {}
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set step $repeat_pitch} {$step < $length} {incr step $repeat_pitch} {
      if {$step <= abs($x1 - $x0)} {
        lappend points [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y0
      } else {
        set down [expr {$step - abs($x1 - $x0)}]
        lappend points $x1 [expr {$y0 + ($y1 > $y0 ? $down : -$down)}]
      }
    }
    set net $root_net
    foreach {x y} $points {
      set buffer_name ${port_name}_feed_[incr count]
      set buffer [odb::dbInst_create $block $repeater $buffer_name]
      set buffer_output [odb::dbNet_create $block ${buffer_name}_net]
      $buffer_output setSigType $type
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $buffer_output
    }
    $iterm connect $net
  }

  # Buffers of the old chain that now drive nothing are removed.
  set removed 1
  while {$removed} {
    set removed 0
    set queue [list $port_net]
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [string match ${port_name}_feed* [$inst getName]]} {
          continue
        }
        set buffer_output [[$inst findITerm Y] getNet]
        if {$buffer_output eq "NULL"} {
          continue
        }
        if {[llength [$buffer_output getITerms]] == 1 && [llength [$buffer_output getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $buffer_output
          incr removed
        } else {
          lappend queue $buffer_output
        }
      }
    }
  }
  puts "shift_balance: $count repeaters on the partitions' own $port_name feeds"
}

feed_partition_pins tclk    BUFx12f_ASAP7_75t_SL 100
feed_partition_pins scan_en BUFx8_ASAP7_75t_R    60
detailed_placement

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------
# A chain takes 70% of the shortfall at the delay per buffer last measured
# on that pin (35 ps to begin with), and the pins are measured again after
# each round, so that no pin overshoots.
set tolerance   10.0
set per_buffer  [dict create]
set last        [dict create]
foreach inst $partitions {
  dict set per_buffer [$inst getName] 35.0
}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -min
  set added 0
  foreach inst $partitions {
    set name   [$inst getName]
    set tclk   [tclk_arrival $name/tclk]
    set cclk   [tclk_arrival $name/cclk]
    set pclk   [tclk_arrival $name/pclk]
    set target [expr {0.5 * ($cclk + $cclk_latency + $pclk + $pclk_latency) - $tclk_latency}]
    puts [format "shift_balance: round %d %s tclk %.1f cclk %.1f pclk %.1f target %.1f ps" \
      $round $name $tclk $cclk $pclk $target]
    if {[dict exists $last $name]} {
      lassign [dict get $last $name] before count
      if {$tclk - $before > 1.0} {
        dict set per_buffer $name [expr {($tclk - $before) / $count}]
      }
      dict unset last $name
    }
    if {$target - $tclk < $tolerance} {
      continue
    }
    set count [expr {max(1, int(0.7 * ($target - $tclk) / [dict get $per_buffer $name]))}]
    dict set last $name [list $tclk $count]

    # The chain stands just east of the pin, outside the partition.
    insert_delay_chain [$inst findITerm tclk] $count $delay_cell tclk_balance [expr {2 * $dbu}]
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
}
set chain_total [expr {[info exists delay_chain_count(tclk_balance)] ? $delay_chain_count(tclk_balance) : 0}]
puts "shift_balance: $chain_total buffers ahead of the partitions' tclk pins"
estimate_parasitics -placement
