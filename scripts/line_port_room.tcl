# ==============================================================================
# line_port_room.tcl  Worst hold and setup slack from each line input, flat
# ==============================================================================
# Runs one flat sta session (flat_timing.tcl, the mode and corner in
# FLAT_MODE and FLAT_CORNER) and writes to LINE_TABLE, for each line input
# port, the worst hold and the worst setup slack of the paths from it, in
# ps. line_port_room.py joins the tables of shift at SS, TT and FF and func
# at SS into the delay that each line input would need at the top to meet
# shift hold flat, against the setup it has to spare in func.

foreach name {FLAT_CORNER FLAT_MODE LINE_TABLE} {
  if {![info exists ::env($name)]} {
    error "line_port_room: $name must be set"
  }
}
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set ports [get_ports -quiet -filter "direction == input" line*]
if {![llength $ports]} {
  error "line_port_room: no line input ports"
}
# One search from all line inputs, a few paths to each endpoint; the line
# input among a path's pins is its start.
set worst [dict create]
foreach path_delay {min max} {
  foreach path_end [find_timing_paths -scenes $scene -path_delay $path_delay -from $ports \
                      -group_path_count 1000000 -endpoint_path_count 8] {
    set start ""
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[regexp {^line[^/]*$} $name] && [get_ports -quiet $name] ne ""} {
        set start $name
      }
    }
    if {$start eq ""} {
      error "line_port_room: a path to [get_full_name [$path_end pin]] passes no line input"
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $start $path_delay] || $slack < [dict get $worst $start $path_delay]} {
      dict set worst $start $path_delay $slack
    }
  }
}
set file [open $::env(LINE_TABLE).new w]
puts $file "# line_port_room.tcl: worst slack of the paths from each line input, flat, $mode $corner, ps"
puts $file "# port\thold\tsetup"
foreach port $ports {
  set name [get_full_name $port]
  set row [list $name]
  foreach path_delay {min max} {
    if {![dict exists $worst $name $path_delay]} {
      error "line_port_room: no $path_delay path from $name in $scene"
    }
    lappend row [format %.1f [dict get $worst $name $path_delay]]
  }
  puts $file [join $row \t]
}
close $file
file rename -force $::env(LINE_TABLE).new $::env(LINE_TABLE)
puts "line_port_room: $mode $corner [llength $ports] line inputs in $::env(LINE_TABLE)"
