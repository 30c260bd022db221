# ==============================================================================
# eco_tclk.tcl  tclk of the partitions and of the top's pclk tree in shift
# ==============================================================================
# In shift each partition takes tclk for its three trees through its own
# tclk pin, and the top's cclk and pclk trees take it through the top's
# clock multiplexers. Flat timing of run T15 (with P11) read the 26 trees'
# mean tclk arrivals 217.6, 163.9 and 154.0 ps apart at SS, TT and FF: the
# top's pclk tree led every other by 130 to 180 ps, and the partitions' cclk
# trees stood 33 to 80 ps ahead of the top's cclk tree at SS but -2 to 80 ps
# at FF, so capture paths from u_port4, u_port6 and u_port7 into the slices
# missed hold by up to 70.2 ps at FF.
#
# The shift balance at placement (shift_balance.tcl) sets each partition's
# tclk pin at SS alone with chains of RVT BUFx2, whose delay is about twice
# as long at SS as at FF (28.0 against 13.9 ps a buffer on 5_13 of T15). A
# partition near the tclk port, fed by such a chain, is therefore balanced at
# SS and early at FF, and one fed through long wires is late at FF. This
# stage sets every tree at SS, TT and FF at once. It measures each corner in
# a session of its own (TCLK_MEASURE_CORNER), since with three corners loaded
# the arrivals at TT and FF came out 5 to 14 ps off their one-corner values
# on 5_13 of T15:
#
# * Each partition's tclk pin: buffers of its balance chain are removed, RVT
#   BUFx2 added, or detour pairs added: SLVT BUFx12f cells that take the
#   clock 50 um up or down the column and back, behind one SLVT BUFx12f
#   beside the chain's first buffer. Their delay is mostly wire and so
#   changes less between corners than a buffer's (a 100 um stage of the tclk
#   feed: 53.0, 45.9 and 42.2 ps at SS, TT and FF on 5_13 of T15). The mix
#   is the one whose predicted arrival of the partition's cclk tree comes
#   nearest to the goal below at the three corners.
# * No detour hangs on a net that other branches share: the first attempt
#   hung one on the net that feeds the top's cclk and pclk multiplexers and
#   one on the net of the feed root, and made the top's cclk tree 78 ps and
#   every partition 8 ps later at SS.
# * The top's pclk tree: the same kinds of delay ahead of the tclk input of
#   the pclk multiplexer, which carries a clock in shift alone (test_mode = 1
#   selects it).
#
# Every changed net carries tclk in shift only: in func test_mode = 0 holds
# the multiplexers' tclk inputs and the partitions' tclk pins idle.
#
# A partition's own delay from its tclk pin to its cclk tree is not in its
# views at TT and FF (the shift view is written at SS alone), so the stage
# takes it from flat timing (TCLK_PARTITION_LATENCY, in ps at SS, TT and FF):
# flat timing's mean arrival at a partition's cclk tree less this stage's
# arrival at the partition's tclk pin, corrected by the difference between
# this stage's and flat timing's mean arrival at the top's cclk registers
# (the top-level session reads the whole tclk network 9 to 23 ps later than
# flat timing, at the top's registers and the partitions' pins alike), so that
# a partition's offset here equals flat timing's. On 5_13 of T15 the eight
# partitions gave values within 4.5 ps of each other at each corner.
# Run on its own output, the stage measures again and trims.

set label eco_tclk
set measure_corner [expr {[info exists ::env(TCLK_MEASURE_CORNER)] ? $::env(TCLK_MEASURE_CORNER) : ""}]
set mode shift
if {$measure_corner ne ""} {
  set corners [list $measure_corner]
}
source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/eco_lib.tcl
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
set all_corners {slow typical fast}

set partition_latency [dict create]
foreach corner $all_corners value $::env(TCLK_PARTITION_LATENCY) {
  if {$value eq ""} {
    error "$label: TCLK_PARTITION_LATENCY needs three values (SS TT FF)"
  }
  dict set partition_latency $corner $value
}

# The goal, against the top's cclk tree: each partition's cclk tree and the
# top's pclk tree level with it at FF, where the capture paths from the
# partitions into the slices have the least room (10 ps on the worst of T15
# with the trees level), and 5 and 10 ps ahead of it at TT and SS, where a
# partition's line registers (its lclk tree, 15 and 6 ps behind its cclk
# tree) hold against the mean arrival. SS weighs half, since hold there has
# the most room.
set goals   {slow -10.0 typical -5.0 fast 0.0}
# The top's pclk tree stays 50 ps ahead of its cclk tree: the cclk registers
# feed the first stages of the pclk synchronizers directly, and level trees
# left them 40.5 ps short of hold at FF (second run of T16, in the flow's
# two-corner session); the APB ports reach the partitions' pclk pins, which
# the timing views clock from the top's pclk tree, and missed hold by
# 34.5 ps. Its branch is built again from nothing in each run, of RVT
# buffers alone, whose delay changes between corners as the 50 ps lead does.
set pclk_goals {slow -50.0 typical -50.0 fast -50.0}
set weights {slow 0.5 typical 1.0 fast 1.0}
set detour_um 50
set max_added 8
# TCLK_MAX_PAIRS=0 limits a trimming run to buffers.
set max_pairs [expr {[info exists ::env(TCLK_MAX_PAIRS)] ? $::env(TCLK_MAX_PAIRS) : 4}]


# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------
proc pin_of {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm corner} {
  set value [clock_arrival [pin_of $iterm] tclk $corner]
  if {$value eq ""} {
    error "eco_tclk: no tclk arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $corner"
  }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The cells of a chain ahead of an input pin whose names match one of the
# patterns, nearest the pin last.
proc chain_ahead {iterm patterns} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [[$driver getInst] getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# The two multiplexer gates that take tclk: forward from the tclk port
# through buffers to the AND gate with test_mode, then through buffers to the
# AO21 gates of the cclk and pclk multiplexers, each named by the clock port
# behind its other inputs.
proc port_behind {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc tclk_mux_inputs {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [list [[$block findBTerm tclk] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match AO21* $master]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && ![$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set port [port_behind $other]
            if {$port in {cclk pclk}} {
              dict set found $port $iterm
            }
          }
        }
      } elseif {[string match BUF* $master] || [string match AND2* $master]} {
        if {[string match tclk_feed* [$inst getName]]} {
          continue
        }
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  foreach port {cclk pclk} {
    if {![dict exists $found $port]} {
      error "eco_tclk: no tclk input of the $port multiplexer found"
    }
  }
  return $found
}

# Mean tclk arrival at the top's registers whose clock comes from one
# multiplexer gate.
proc top_tree_mean {mux_inst corner} {
  global top_registers
  set values {}
  foreach iterm [dict get $top_registers $mux_inst] {
    lappend values [arrival $iterm $corner]
  }
  return [mean $values]
}

proc find_top_registers {mux_insts} {
  set found [dict create]
  foreach inst $mux_insts {
    dict set found $inst {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set root  [clock_root [$clock getNet]]
    set driver [driver_of $root]
    if {$driver ne "" && [dict exists $found [$driver getInst]]} {
      dict lappend found [$driver getInst] $clock
    }
  }
  return $found
}

# Delay of one stage of a chain: from each cell's input to the next one's,
# averaged over the chains, per corner.
proc stage_delay {cells corner} {
  set values {}
  foreach cell $cells {
    set out_net [[$cell findITerm Y] getNet]
    set loads [loads_of $out_net]
    if {[llength $loads] != 1} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {[lsearch -exact $cells $next] < 0} {
      continue
    }
    lappend values [expr {[arrival [lindex $loads 0] $corner] - [arrival [$cell findITerm A] $corner]}]
  }
  if {![llength $values]} {
    error "eco_tclk: no chain stage to measure at $corner"
  }
  return [mean $values]
}

# One corner's figures for a stage, written to a file: the mean arrival of
# the top's two trees, each partition's tclk pin, and the delay of a chain
# buffer and of a feed stage.
proc measure_here {stage corner file_name} {
  global label
  eco_open_extracted $stage
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gmp_port"} {
      lappend partitions $inst
    }
  }
  set mux_inputs    [tclk_mux_inputs]
  set ::top_registers [find_top_registers [list [[dict get $mux_inputs cclk] getInst] [[dict get $mux_inputs pclk] getInst]]]
  sta::worst_slack -min
  set balance_cells {}
  set feed_cells    {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match tclk_balance_* $name] || [string match tclk_trim_* $name]
        || [string match tclk_pclk_delay_* $name]} {
      lappend balance_cells $inst
    } elseif {[string match tclk_feed_* $name] || [string match tclk_detour_* $name]} {
      lappend feed_cells $inst
    }
  }
  set file [open $file_name.tmp w]
  foreach port {cclk pclk} {
    set mux_inst [[dict get $mux_inputs $port] getInst]
    puts $file [list tree $port [top_tree_mean $mux_inst $corner] [llength [dict get $::top_registers $mux_inst]]]
  }
  foreach inst $partitions {
    puts $file [list pin [$inst getName] [arrival [$inst findITerm tclk] $corner]]
  }
  set pclk_pin [dict get $mux_inputs pclk]
  set branch   [chain_ahead $pclk_pin {tclk_pclk_delay_* tclk_detour_* tclk_trim_*}]
  set branch_delay [expr {[llength $branch] ? [arrival $pclk_pin $corner] - [arrival [[lindex $branch 0] findITerm A] $corner] : 0.0}]
  puts $file [list branch $branch_delay]
  puts $file [list buffer [stage_delay $balance_cells $corner]]
  puts $file [list detour [stage_delay $feed_cells $corner]]
  close $file
  file rename -force $file_name.tmp $file_name
}

# The three corners of a stage, each in a session of its own, side by side.
proc measure {stage} {
  global all_corners build_dir label tree_mean pin_arrival delay_buffer delay_detour pclk_branch
  set sessions {}
  foreach corner $all_corners {
    set file_name $build_dir/$stage.tclk_$corner
    file delete -force $file_name
    lappend sessions "env TCLK_MEASURE_CORNER=$corner INPUT_STAGE=$stage TCLK_MEASURE_FILE=$file_name THREADS=2 openroad -no_init -exit $::env(LEVEL_DIR)/eco_tclk.tcl > $build_dir/$stage.tclk_$corner.log 2>&1 &"
  }
  exec sh -c "[join $sessions { }] wait"
  set tree_mean    [dict create]
  set pin_arrival  [dict create]
  set delay_buffer [dict create]
  set delay_detour [dict create]
  set pclk_branch  [dict create]
  foreach corner $all_corners {
    set file_name $build_dir/$stage.tclk_$corner
    if {![file exists $file_name]} {
      error "$label: the $corner session on $stage wrote no figures (see $file_name.log)"
    }
    set file [open $file_name]
    foreach row [split [string trim [read $file]] \n] {
      switch [lindex $row 0] {
        tree   { dict set tree_mean [lindex $row 1] $corner [lindex $row 2] }
        pin    { dict set pin_arrival [lindex $row 1] $corner [lindex $row 2] }
        buffer { dict set delay_buffer $corner [lindex $row 1] }
        detour { dict set delay_detour $corner [lindex $row 1] }
        branch { dict set pclk_branch $corner [lindex $row 1] }
        default { error "$label: unknown row in $file_name: $row" }
      }
    }
    close $file
    foreach {key path} {tree_mean {cclk} tree_mean {pclk} delay_buffer {} delay_detour {} pclk_branch {}} {
      if {![dict exists [set $key] {*}$path $corner]} {
        error "$label: $file_name lacks $key $path"
      }
    }
  }
}

proc report_balance {title} {
  global all_corners partition_latency tree_mean pin_arrival label
  puts "$label: $title (ps; a partition's cclk tree and the top's pclk tree against the top's cclk tree)"
  foreach corner $all_corners {
    set top_cclk [dict get $tree_mean cclk $corner]
    set line [format "$label:   %-8s top cclk %7.1f  pclk %+6.1f" $corner $top_cclk \
                [expr {[dict get $tree_mean pclk $corner] - $top_cclk}]]
    foreach name [lsort [dict keys $pin_arrival]] {
      set cclk [expr {[dict get $pin_arrival $name $corner] + [dict get $partition_latency $corner]}]
      append line [format "  %s %+6.1f" [string map {u_port p} $name] [expr {$cclk - $top_cclk}]]
    }
    puts $line
  }
}

# A measuring session ends here.
if {$measure_corner ne ""} {
  measure_here $input $measure_corner $::env(TCLK_MEASURE_FILE)
  exit
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
measure $input
report_balance "before"
foreach corner $all_corners {
  puts [format "$label: %-8s a chain buffer %.1f ps, a feed or detour stage %.1f ps" $corner \
          [dict get $delay_buffer $corner] [dict get $delay_detour $corner]]
}
eco_open_extracted $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set buffer_master   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach master {repeater_master buffer_master} {
  if {[set $master] eq "NULL"} {
    error "$label: no library cell for $master"
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gmp_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set mux_inputs [tclk_mux_inputs]

# ------------------------------------------------------------------------------
# The mix for each pin
# ------------------------------------------------------------------------------
# For a pin now at offset(corner) from its goal with `removable` chain
# buffers: remove k of them or add a buffers, and add m detour stages, for
# the least weighted square error; fewer changes win a tie.
# A detour pair (two nets of 50 um) is taken as 1.1 feed stages and the
# SLVT buffer ahead of the pairs as 0.6 chain buffers (the kit's BUFx12f_SL
# against BUFx2_R at light load); a second run of the stage on its output
# measures what they gave. A pin without a chain gets a buffer before any
# pair, so that the pairs hang on a net of their own.
proc choose_mix {offsets removable chain_length {pin_goals ""} {pairs_limit ""}} {
  global all_corners weights delay_buffer delay_detour max_added max_pairs goals
  if {$pin_goals eq ""} {
    set pin_goals $goals
  }
  if {$pairs_limit eq ""} {
    set pairs_limit $max_pairs
  }
  set best ""
  for {set buffers [expr {-$removable}]} {$buffers <= $max_added} {incr buffers} {
    for {set detours 0} {$detours <= $pairs_limit} {incr detours} {
      if {$detours && $chain_length + $buffers == 0} {
        continue
      }
      set cost 0.0
      set after {}
      foreach corner $all_corners {
        set value [expr {[dict get $offsets $corner] + $buffers * [dict get $delay_buffer $corner]
                         + $detours * 1.1 * [dict get $delay_detour $corner]
                         + ($detours ? 0.6 * [dict get $delay_buffer $corner] : 0.0)}]
        lappend after $value
        set cost [expr {$cost + [dict get $weights $corner] * ($value - [dict get $pin_goals $corner]) ** 2}]
      }
      set changes [expr {abs($buffers) + $detours}]
      if {$best eq "" || $cost < [lindex $best 0] - 1e-6
          || (abs($cost - [lindex $best 0]) <= 1e-6 && $changes < [lindex $best 3])} {
        set best [list $cost $buffers $detours $changes $after]
      }
    }
  }
  return $best
}

set plans {}
foreach inst $partitions {
  set name    [$inst getName]
  set pin     [$inst findITerm tclk]
  set chain   [chain_ahead $pin {tclk_balance_* tclk_trim_*}]
  set offsets [dict create]
  foreach corner $all_corners {
    dict set offsets $corner [expr {[dict get $pin_arrival $name $corner] + [dict get $partition_latency $corner]
                                    - [dict get $tree_mean cclk $corner]}]
  }
  # The chain's first buffer (beside the pin, where detours hang) and the
  # buffer that drives the pin stay.
  set best [choose_mix $offsets [expr {max(0, [llength $chain] - 2)}] [llength $chain]]
  lappend plans [list $name $pin $chain {*}[lrange $best 1 2] [lindex $best 4]]
}
set pclk_pin   [dict get $mux_inputs pclk]
# The whole branch ahead of the pclk multiplexer is removed and built again.
set pclk_chain [chain_ahead $pclk_pin {tclk_pclk_delay_* tclk_detour_* tclk_trim_*}]
set offsets [dict create]
foreach corner $all_corners {
  dict set offsets $corner [expr {[dict get $tree_mean pclk $corner] - [dict get $tree_mean cclk $corner]
                                  - [dict get $pclk_branch $corner]}]
}
set best [choose_mix $offsets 0 0 $pclk_goals 0]
lappend plans [list top_pclk $pclk_pin $pclk_chain {*}[lrange $best 1 2] [lindex $best 4]]

foreach plan $plans {
  lassign $plan name pin chain buffers detours after
  puts [format "$label: %-9s chain of %2d: %+d buffers, %d detour pairs; predicted %s ps" \
          $name [llength $chain] $buffers $detours \
          [join [lmap value $after {format %+.1f $value}] " / "]]
}

# ECO_DRY_RUN=1 stops here, with the mixes chosen and nothing written.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "$label: dry run, nothing changed"
  exit
}

# ------------------------------------------------------------------------------
# The change
# ------------------------------------------------------------------------------
# New cells take the first free number of their prefix, so that a second run
# on this stage's output names none twice.
proc free_name {prefix} {
  global block
  set number 0
  while {[$block findInst ${prefix}_[incr number]] ne "NULL"} {}
  return ${prefix}_$number
}

begin_routed_change
set count 0
foreach plan $plans {
  lassign $plan name pin chain buffers detours after
  # Removed buffers are taken from the chain's second on, so that the first
  # (where detours hang) and the one that drives the pin stay; the pclk
  # branch goes whole.
  if {$name eq "top_pclk"} {
    foreach cell $chain {
      eco_remove_cell $cell
      incr count
    }
  }
  for {set i 1} {$i <= -$buffers} {incr i} {
    eco_remove_cell [lindex $chain $i]
    incr count
  }
  set prefix [expr {$name eq "top_pclk" ? "tclk_pclk_delay" : "tclk_trim"}]
  lassign [$pin getAvgXY] ok x y
  set x  [expr {$x + 2 * $dbu}]
  for {set i 0} {$i < $buffers} {incr i} {
    set cell [eco_insert_cell $pin $buffer_master [free_name $prefix] [list $x $y]]
    [[$cell findITerm Y] getNet] setSigType CLOCK
    incr count
  }
  if {$detours} {
    # Behind the chain's first buffer: one SLVT buffer beside it, then each
    # pair 50 um up or down the column (towards the core's middle) and back.
    set anchor [lindex [chain_ahead $pin [list tclk_balance_* tclk_trim_* tclk_pclk_delay_*]] 0]
    set loads  [loads_of [[$anchor findITerm Y] getNet]]
    if {[llength $loads] != 1} {
      error "$label: $name: the chain's first buffer [$anchor getName] drives [llength $loads] pins"
    }
    set load [lindex $loads 0]
    set dy [expr {$detour_um * $dbu * ($y > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 ? -1 : 1)}]
    set points [list [list $x $y]]
    for {set i 0} {$i < $detours} {incr i} {
      lappend points [list $x [expr {$y + $dy}]] [list $x $y]
    }
    foreach at $points {
      set cell [eco_insert_cell $load $repeater_master [free_name tclk_detour] $at]
      [[$cell findITerm Y] getNet] setSigType CLOCK
      incr count
    }
  }
}

if {$count} {
  legalize_routed_change
  end_routed_change_checked $output
  puts "$label: $count cells removed or added"
} else {
  puts "$label: every tree within its best mix already"
}

eco_finish $output $label
measure $output
report_balance "after extraction"
