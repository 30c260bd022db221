# ==============================================================================
# pins.tcl  Partition pins, line side west and the rest east
# ==============================================================================

# The framer sits west of the column of partitions. The top's slices, clocks,
# APB and test signals all arrive from the east.
set west_ports {}
set east_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match line_* $name] || $name in {lclk lrst_n}} {
    lappend west_ports $name
  } else {
    lappend east_ports $name
  }
}

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*

place_pins \
  -hor_layers       M4 \
  -ver_layers       M5 \
  -corner_avoidance 2.0 \
  -min_distance     2 \
  -min_distance_in_tracks
