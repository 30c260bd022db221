# ==============================================================================
# density_map.tcl  Cell area per bin of a level's core
# ==============================================================================

# Usage: DB=build/gmp_port/3_place.odb openroad -no_init -exit scripts/density_map.tcl
# Prints the percentage of each bin's area taken by cells, north row first.
read_db $::env(DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set columns 12
set rows    4
set bin_width  [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set area($i,$j) 0.0
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $bin_width}]
  set y   [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $bin_height}]
  set i   [expr {min($columns - 1, max(0, int($x)))}]
  set j   [expr {min($rows - 1, max(0, int($y)))}]
  set area($i,$j) [expr {$area($i,$j) + double([$master getWidth]) * [$master getHeight]}]
}

for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line ""
  for {set i 0} {$i < $columns} {incr i} {
    append line [format "%4.0f" [expr {100.0 * $area($i,$j) / ($bin_width * $bin_height)}]]
  }
  puts $line
}
