# ==============================================================================
# pins.tcl  Top pins, line ports beside their partitions
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# West edge: line ports
# ------------------------------------------------------------------------------
# Each line port sits on the M4 track of the partition pin it feeds, so its
# net runs straight across the 2.16 um margin.
set west_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gmp_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || !([string match line_* $pin] || $pin in {lclk lrst_n})} {
      continue
    }
    set box [$iterm getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    foreach bterm [$net getBTerms] {
      place_pin \
        -pin_name [$bterm getName] \
        -layer    M4 \
        -location [list 0 $y] \
        -pin_size $size \
        -force_to_die_boundary
      lappend west_names [$bterm getName]
    }
  }
}

# ------------------------------------------------------------------------------
# North and east edges
# ------------------------------------------------------------------------------
# The cell bus leaves on the east edge beside the output strip. APB, clocks,
# resets and test ports enter on the north edge east of the partition column,
# where the logic they serve lies.
set die         [$block getDieArea]
set die_x1      [expr {[$die xMax] / double($dbu)}]
set east_names  {}
set north_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $west_names || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match cell_* $name]} {
    lappend east_names $name
  } else {
    lappend north_names $name
  }
}

set north_x0 $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set north_x0 [expr {min($north_x0, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set north_x1 [expr {$die_x1 - 2.0}]

set_io_pin_constraint -pin_names $east_names  -region right:*
set_io_pin_constraint -pin_names $north_names -region top:$north_x0-$north_x1

place_pins \
  -hor_layers       M4 \
  -ver_layers       M5 \
  -corner_avoidance 2.0 \
  -min_distance     2 \
  -min_distance_in_tracks
