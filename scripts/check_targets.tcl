# ==============================================================================
# check_targets.tcl  Floorplan, pin, layer and scan targets of a placed stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set utilization_target    58.0
set utilization_floor     48.0
set aspect_range           {3.0 5.0}
set west_patterns          {lclk lrst_n line_*}
set chain_count            4
set chain_limit            2000

# The routing limit comes from the locked limits file, not from the flow.
set limits [open $::env(LIMITS_FILE)]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits

set stage    $::env(STAGE)
set failures {}
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A miss listed in signoff/pending under its key stays open, not failed.
proc fail {message {key ""}} {
  global failures
  lappend failures [list $message $key]
}

set pending_keys {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^([A-Za-z0-9_:*./\[\]-]+)\s+\S} $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "keep-out: [$inst getName] lies in the core margin"
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set aspect      [expr {double([$die dx]) / [$die dy]}]
puts [format "check_targets: utilization %.2f %% (target %.0f), outline %.3f x %.3f um, aspect %.2f" \
  $utilization $utilization_target [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# Placed cells must leave the tree and repair buffers room below the final
# target, yet fill the core enough that the outline is not oversized.
if {$utilization > $utilization_target || $utilization < $utilization_floor} {
  fail [format "utilization %.2f %% is outside %.0f to %.0f %%" \
    $utilization $utilization_floor $utilization_target]
}
lassign $aspect_range aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "aspect ratio %.2f outside %s" $aspect $aspect_range]
}

# ------------------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set west 0
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      set west 1
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name on [$layer getName], above $top_layer"
      }
      if {$west && [$box xMin] != [$die xMin]} {
        fail "pin $name is not on the west edge"
      }
      if {!$west && [$box xMax] != [$die xMax]} {
        fail "pin $name is not on the east edge"
      }
    }
  }
}

# Nothing of the partition may reach above its top layer, where the top runs
# its own straps.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply [$net getName] has a wire on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
if {$::env(TOP_ROUTING_LAYER) ne $top_layer} {
  fail "the flow routes up to $::env(TOP_ROUTING_LAYER), the limit is $top_layer"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is followed in the database from its scan_in port through SI
# pins and lockup latches to its scan_out port. Buffers that repair put on
# the way are passed through.
proc next_element {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin    [[$iterm getMTerm] getName]
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) ||
          ($pin eq "D" && [string match DLL* $master])} {
        return $iterm
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    fail "flop [$inst getName] ($master) has no scan"
  }
}

set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
if {$ports != $chain_count} {
  fail "$ports scan inputs, $chain_count chains expected"
}
set chained 0
for {set i 0} {$i < $ports} {incr i} {
  set net    [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set ended  0
  while {$net ne "NULL"} {
    set iterm [next_element $net "scan_out\[$i\]"]
    if {$iterm eq "port"} {
      set ended 1
      break
    }
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  puts "check_targets: chain $i has $length flops"
  if {!$ended} {
    fail "chain $i does not reach scan_out\[$i\]"
  }
  if {$length > $chain_limit} {
    fail "chain $i has $length flops, over $chain_limit" partition_scan_chains
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set failed 0
foreach failure $failures {
  lassign $failure message key
  if {$key ne "" && $key in $pending_keys} {
    puts "check_targets: OPEN $message (signoff/pending: $key)"
  } else {
    puts "check_targets: FAIL $message"
    incr failed
  }
}
if {$failed > 0} {
  error "check_targets: $failed failures on $stage"
}
if {[llength $failures] > 0} {
  puts "check_targets: $stage meets the floorplan, pin, layer and scan targets but for the open items above"
} else {
  puts "check_targets: $stage meets the floorplan, pin, layer and scan targets"
}
