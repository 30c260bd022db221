# ==============================================================================
# utilization.tcl  Utilization of a level as the floorplan defines it
# ==============================================================================

# A partition counts its standard cells over its core. The top counts its own
# standard cells and SRAMs over the core east of the partition column.
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set column_edge [$core xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    set column_edge [expr {max($column_edge, [[$inst getBBox] xMax])}]
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set region_area [expr {double([$core xMax] - $column_edge) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $region_area}]

puts [format "%-20s %s"           stage        $::env(STAGE)]
puts [format "%-20s %12.1f um2"   cell_area    $cell_area]
puts [format "%-20s %12.1f um2"   macro_area   $macro_area]
puts [format "%-20s %12.1f um2"   region_area  $region_area]
puts [format "%-20s %12.2f %%"    utilization  $utilization]
