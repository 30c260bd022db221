# ==============================================================================
# level.tcl  Top libraries, partition views and repair limit
# ==============================================================================

# The memories have one typical view, which every corner reads. The partition
# has two Liberty views per corner, written in a session of their own: the
# model, whose clock-to-output arcs hold the latest arrival, and the _min
# view, which holds the earliest. The flow reads the model alone. Run T12
# read the _min view for min analysis as well (read_liberty -min); its
# placement and tree then differed from T11c's, its routed database had 347
# slew violations, and the first ECO's 218 buffers left 155 route violations
# by the memories' edges that a second route did not clear. Sign-off reads
# the _min views at TT and FF.
set memory_names {fakeram_256x64 fakeregfile_32x46}
set view_dir     $::env(PARTITION_VIEWS)

foreach name $memory_names {
  lappend macro_lefs $platform/lef/$name.lef
}
lappend macro_lefs $view_dir/gmp_port.lef

foreach {kit_corner view_corner} {SS slow TT typical FF fast} {
  set files {}
  foreach name $memory_names {
    lappend files $platform/lib/NLDM/$name.lib
  }
  lappend files $view_dir/gmp_port_$view_corner.lib
  dict set macro_liberty $kit_corner $files
}

# The partition column fills about 70% of the core, so the repair limit counts
# the top's own cells on top of that.
set max_utilization 95

# After the tree, run T5's repair went from -590 ps to -55 within 610
# iterations and then swung between -55 and -75 for 330 more, on paths whose
# launch and capture clocks stood 174 ps apart in u_cell_out. The bound ends
# the stage there.
set repair_limit_args {-max_iterations 600}

# In shift the top's cclk and pclk trees saw tclk up to 260 ps apart (run
# T9, flat), so shift hold repair leaves the paths between them alone.
set shift_trees_apart 1

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# A clock-tree path of a partition clock pin from its view, in ps: kind is
# min_clock_tree_path or max_clock_tree_path, the value that of a rising edge.
# The shift view exists for SS alone.
proc view_clock_path {corner pin_name kind {mode func}} {
  set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
  set file [open $::env(PARTITION_VIEWS)/gmp_port_$corner$suffix.lib]
  set text [read $file]
  close $file
  set pattern "pin\\(\"$pin_name\"\\).*?$kind;.*?values\\(\"(\[-0-9.\]+)\""
  if {![regexp $pattern $text -> value]} {
    error "level.tcl: no $kind for $pin_name in the $corner $mode view"
  }
  return $value
}
