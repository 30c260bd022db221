# ==============================================================================
# func_flow.sdc  Mode func for the top's flow on partition views
# ==============================================================================

source constraints/gmp_ingress/func.sdc

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# A clock-tree path of a partition clock pin from its view, in ps: kind is
# min_clock_tree_path or max_clock_tree_path, the value that of a rising edge.
proc view_clock_path {corner pin_name kind} {
  set file [open $::env(PARTITION_VIEWS)/gmp_port_$corner.lib]
  set text [read $file]
  close $file
  set pattern "pin\\(\"$pin_name\"\\).*?$kind;.*?values\\(\"(\[-0-9.\]+)\""
  if {![regexp $pattern $text -> value]} {
    error "func_flow.sdc: no $kind for $pin_name in the $corner view"
  }
  return $value
}

# ------------------------------------------------------------------------------
# Line ports
# ------------------------------------------------------------------------------
# No register of lclk<p> lies outside the partitions, so at_mean_arrival finds
# none on the views and the line ports count from the clock port. Sign-off
# reads the layout flat and counts them from the mean arrival at the
# partition's lclk flops, which the partition's own flow already met hold
# against. The flow adds that mean at the fast corner to the ports' minimum
# delay, or hold repair strings delay cells from the west pins around the
# partition column and breaks setup by 650 ps.
set line_latency [expr {([view_clock_path fast lclk min_clock_tree_path]
                         + [view_clock_path fast lclk max_clock_tree_path]) / 2.0}]
foreach port {0 1 2 3 4 5 6 7} {
  set_input_delay -min $line_latency -clock lclk$port \
    [get_ports line${port}_*]
}
