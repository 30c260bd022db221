# ==============================================================================
# scan_stitch.tcl  Scan chains by clock tree and location
# ==============================================================================

set block       [ord::get_db_block]
# Chains start at the scan inputs that nothing reads yet. At a top the other
# scan ports belong to the hardened blocks' own chains.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
set column      [expr {5.0 * [$block getDbUnitsPerMicron]}]
set lockup_cell [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
  dict lappend flops_by_root $root $inst
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Trees follow each other from the largest, so a chain changes tree at most a
# few times. Inside a tree the order snakes through 5 um columns from west to
# east.
proc snake_key {inst} {
  global column
  lassign [$inst getLocation] x y
  set index [expr {int($x / $column)}]
  if {$index % 2} {
    set y [expr {-$y}]
  }
  return [list $index $y]
}

proc compare_snake {a b} {
  lassign [snake_key $a] column_a y_a
  lassign [snake_key $b] column_b y_b
  if {$column_a != $column_b} {
    return [expr {$column_a - $column_b}]
  }
  return [expr {$y_a < $y_b ? -1 : ($y_a > $y_b ? 1 : 0)}]
}

set roots [lsort -command {apply {{a b} {
  global flops_by_root
  expr {[llength [dict get $flops_by_root $b]] - [llength [dict get $flops_by_root $a]]}
}}} [dict keys $flops_by_root]]

set order {}
foreach root $roots {
  foreach inst [lsort -command compare_snake [dict get $flops_by_root $root]] {
    lappend order [list $inst $root]
  }
}

set flop_count   [llength $order]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lrange $order [expr {$i * $chain_length}] [expr {($i + 1) * $chain_length - 1}]]

  # The first stage of a synchronizer must feed nothing but its second stage
  # and the next flop's scan input. So no chain ends on one, and none stands
  # last in its tree's run, where a lockup latch follows (run P4's sign-off
  # found a reset synchronizer's first stage feeding a lockup latch). Such a
  # flop trades places with the nearest earlier flop of its tree that is not.
  set last [expr {[llength $chain] - 1}]
  for {set j 0} {$j <= $last} {incr j} {
    lassign [lindex $chain $j] end_inst end_root
    if {$j < $last && [lindex $chain [expr {$j + 1}] 1] eq $end_root} {
      continue
    }
    if {![string match *stage1_q* [$end_inst getName]]} {
      continue
    }
    for {set k [expr {$j - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $chain $k] inst root
      if {$root ne $end_root} {
        break
      }
      if {![string match *stage1_q* [$inst getName]]} {
        set element [lindex $chain $k]
        lset chain $k [lindex $chain $j]
        lset chain $j $element
        break
      }
    }
  }
  lappend chains $chain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set description {}
set lockups     0
for {set i 0} {$i < $chain_count} {incr i} {
  set port_index   [lindex $chain_ports $i]
  set previous_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in_$port_index]
    [$block findBTerm "scan_in\[$port_index\]"] connect $previous_net
  }
  set previous_root ""
  set previous_inst ""
  set position      0
  set elements      {}

  foreach element [lindex $chains $i] {
    lassign $element inst root

    # A DLLx1 on the launching flop's clock holds the bit for half a cycle
    # where the chain passes from one tree to the next.
    if {$previous_root ne "" && $root ne $previous_root} {
      set name   scan_lockup_${i}_$position
      set latch  [odb::dbInst_create $block $lockup_cell $name]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [output_net [$latch findITerm Q] ${name}_q]
      lappend elements [list $name lockup $previous_root [expr {$position % 2}]]
      incr lockups
    }

    [$inst findITerm SI] connect $previous_net
    lappend elements [list [$inst getName] flop $root [expr {$position % 2}]]
    set previous_net  [output_net [$inst findITerm QN] scan_chain_${i}_$position]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  # The RTL ties scan_out low. The port moves to the last flop's output, and
  # the tie cells and buffers left driving nothing are removed.
  # Sign-off wants a buffer at each port that switches; in run P4 three of
  # the four scan outputs met the last flop's output directly.
  set port       [$block findBTerm "scan_out\[$port_index\]"]
  set tied_net   [$port getNet]
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$port_index]
  set out_net    [odb::dbNet_create $block scan_out_buffered_$port_index]
  $out_buffer setLocation {*}[$previous_inst getLocation]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $out_net
  $port disconnect
  $port connect $out_net
  while {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads   0
    set drivers {}
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied_net
    set tied_net $input_net
  }

  lappend description [list $port_index $position $elements]
  puts "scan_stitch: chain $port_index has $position flops"
}
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------
# SDFH has only QN, so every flop inverts: a flop at an odd position holds the
# complement of the bit that entered the chain. Instance names are written as
# in the netlist, without the database's escapes before brackets.
set json [open $build_dir/scan_chains.json w]
puts $json "\{"
puts $json "  \"design\": \"$design\","
puts $json "  \"shift_clock\": \"tclk\","
puts $json "  \"scan_enable\": \"scan_en\","
puts $json "  \"test_mode\": \"test_mode\","
puts $json "  \"chains\": \["
set chain_index 0
foreach chain $description {
  lassign $chain i length elements
  puts $json "    \{"
  puts $json "      \"index\": $i,"
  puts $json "      \"scan_in\": \"scan_in\[$i\]\","
  puts $json "      \"scan_out\": \"scan_out\[$i\]\","
  puts $json "      \"length\": $length,"
  puts $json "      \"output_inverted\": [expr {$length % 2 ? "true" : "false"}],"
  puts $json "      \"elements\": \["
  set count [llength $elements]
  set k 0
  foreach element $elements {
    lassign $element name kind root inverted
    set name      [string map {\\\[ \[ \\\] \] \" \\\"} $name]
    set separator [expr {[incr k] < $count ? "," : ""}]
    puts $json [format {        {"instance": "%s", "kind": "%s", "tree": "%s", "inverted": %s}%s} \
      $name $kind $root [expr {$inverted ? "true" : "false"}] $separator]
  }
  set separator [expr {[incr chain_index] < [llength $description] ? "," : ""}]
  puts $json "      \]"
  puts $json "    \}$separator"
}
puts $json "  \]"
puts $json "\}"
close $json
