# ==============================================================================
# level.tcl  Top libraries, partition views and repair limit
# ==============================================================================

# The memories have one typical view, which every corner reads. The partition
# has one Liberty view per corner, each written in a session of its own.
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
