# ==============================================================================
# capture_hold_table.tcl  Partition outputs whose capture paths miss hold in shift
# ==============================================================================
# In mode shift a partition's cclk flops take tclk through its own tclk pin
# and clock multiplexer, while the top's slices take it through the top's
# cclk multiplexer and tree. The partitions' timing views are written in
# mode func, so the top's own timing and sign-off time the words from a
# partition's wd_* outputs into the slice queues against the partition's
# cclk pin, which in shift carries no edge into the partition. Flat timing
# sees the real launch: on run T14 with P11 those capture paths missed hold
# by up to 91.4 ps at FF.
#
# This script runs one flat sta session (flat_timing.tcl, mode shift, the
# corner in FLAT_CORNER), then lists in CAPTURE_TABLE each endpoint at the
# top whose worst hold path starts at a partition register and has less than
# CAPTURE_MARGIN ps of slack (default 10), with the partition output pin that
# the path leaves by and the slack. Endpoints whose worst path starts at the
# top or at a port, or ends in a partition, are counted apart. Run by make
# for the top's capture ECO stage.

if {![info exists ::env(FLAT_CORNER)] || ![info exists ::env(CAPTURE_TABLE)]} {
  error "capture_hold_table: FLAT_CORNER and CAPTURE_TABLE must be set"
}
if {![info exists ::env(FLAT_MODE)] || $::env(FLAT_MODE) ne "shift"} {
  error "capture_hold_table: FLAT_MODE must be shift"
}
set capture_margin [expr {[info exists ::env(CAPTURE_MARGIN)] ? $::env(CAPTURE_MARGIN) : 10.0}]

source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Worst slack per endpoint whose worst path starts in a partition and leaves
# it through an output pin; the other endpoints are counted by kind.
set rows   {}
set others [dict create]
set paths  0
foreach path_end [find_timing_paths -scenes $scene -path_delay min -slack_max $capture_margin \
                    -group_path_count 200000 -endpoint_path_count 1] {
  incr paths
  set slack [sta::time_sta_ui [$path_end slack]]
  set end_name [get_full_name [$path_end pin]]
  # The path's pins run from its endpoint back to the clock source. The
  # boundary lies at the first pin, from the endpoint back, that is inside
  # a partition: an output buffer that drives one of the partition's pins.
  set key ""
  set inside_end [regexp {^u_port\d/} $end_name]
  if {!$inside_end} {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set name [get_full_name $pin]
      if {[regexp {^(u_port\d)/} $name -> partition]} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![regexp "^$partition/(\\S+)$" $net -> port_name]
            || [get_pins -quiet $partition/$port_name] eq ""} {
          error "capture_hold_table: $name on a path into $end_name drives $net, not a pin of $partition"
        }
        set key [list $partition $port_name]
        break
      }
    }
  }
  if {$key eq ""} {
    set kind [expr {$inside_end ? "into a partition" : "from the top or a port"}]
    dict lappend others $kind $slack
    continue
  }
  lappend rows [list $end_name {*}$key $slack]
}

set file [open $::env(CAPTURE_TABLE) w]
puts $file "# capture_hold_table.tcl: shift hold at $corner, flat, endpoints under $capture_margin ps"
puts $file "# endpoint\tinstance\tpin\tworst_slack_ps"
foreach row [lsort -index 0 $rows] {
  puts $file [format "%s\t%s\t%s\t%.1f" {*}$row]
}
dict for {kind slacks} $others {
  puts $file [format "# not from a partition output, %s: %d endpoints, worst %.1f ps" \
                $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $file
set pins [lsort -unique [lmap row $rows {lrange $row 1 2}]]
puts [format "capture_hold_table: %s %d endpoints under %.1f ps, %d from %d partition output pins" \
        $corner $paths $capture_margin [llength $rows] [llength $pins]]
