# ==============================================================================
# flat_hold_table.tcl  Top-level pins behind the endpoints that miss hold flat
# ==============================================================================
# Runs one flat sta session (flat_timing.tcl, the mode and corner in
# FLAT_MODE and FLAT_CORNER) and writes HOLD_TABLE.
#
# Mode shift: each endpoint whose worst hold path has less than HOLD_MARGIN
# ps of slack (default 10) is traced back to the pin at the top where a
# delay cell would delay that path and no path that holds the endpoint's
# partition apart:
#   top        an endpoint of the top's own: its own data pin;
#   partition  an endpoint inside a partition, reached from outside it: the
#              partition's input pin that the path enters by.
# An endpoint whose path runs inside one partition from start to end can
# take no delay at the top; it is listed as 'inside' with an empty key.
# For each key the table gives the worst hold slack of the endpoints behind
# it, a reference pin for setup (the endpoint pin itself, or the top's pin
# that drives the partition pin, or the partition pin's first load inside it
# where a port drives it) and, for a top endpoint whose path starts inside a
# partition, the branch: the first pin of a top cell on the path after it
# leaves the partition, where a delay reaches the partition's paths to the
# endpoint and not the top's own.
#
# Mode func: SETUP_KEYS names the shift tables; for each key listed in any
# of them, the table gives the worst setup slack here at its reference pin
# and at its branch.
# flat_hold_need.py joins the tables.
#
# Exits with an error where a path cannot be traced or a slack is missing.

foreach name {FLAT_CORNER FLAT_MODE HOLD_TABLE} {
  if {![info exists ::env($name)]} {
    error "flat_hold_table: $name must be set"
  }
}
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
if {$::env(FLAT_MODE) eq "func" && ![info exists ::env(SETUP_KEYS)]} {
  error "flat_hold_table: mode func needs SETUP_KEYS"
}
# Before the flat session, so that a bad table stops it at once.
set setup_keys [dict create]
if {$::env(FLAT_MODE) eq "func"} {
  foreach path $::env(SETUP_KEYS) {
    if {![file readable $path]} {
      error "flat_hold_table: no shift table $path"
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 5} {
        error "flat_hold_table: unparsed line in $path: $line"
      }
      lassign $fields key kind hold ref branch
      # The first table's branch, as flat_hold_need.py takes it
      if {$kind ne "inside" && ![dict exists $setup_keys $key]} {
        dict set setup_keys $key [list $kind $ref $branch]
      }
    }
    close $file
  }
}

source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# The worst setup slack at a pin in this scene, in ps; "none" where no
# constrained path passes it.
proc pin_setup {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "flat_hold_table: no pin $pin_name"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    error "flat_hold_table: no setup slack at $pin_name ($slack)"
  }
  if {abs($slack) > 1e6} {
    return none
  }
  return [format %.1f $slack]
}

set file [open $::env(HOLD_TABLE).new w]
puts $file "# flat_hold_table.tcl: flat, $mode $corner, ps"

if {$mode eq "func"} {
  puts $file "# key\tkind\t-\tsetup slack at the reference pin\tsetup slack at the branch"
  dict for {key value} $setup_keys {
    lassign $value kind ref branch
    set branch_setup [expr {$branch eq "-" ? "-" : [pin_setup $branch]}]
    puts $file [join [list $key $kind - [pin_setup $ref] $branch_setup] \t]
  }
  close $file
  file rename -force $::env(HOLD_TABLE).new $::env(HOLD_TABLE)
  puts "flat_hold_table: $mode $corner [dict size $setup_keys] keys in $::env(HOLD_TABLE)"
} else {
  # Mode shift: trace each endpoint under the margin.
  set worst  [dict create]
  set inside {}
  set paths  0
  foreach path_end [find_timing_paths -scenes $scene -path_delay min -slack_max $hold_margin \
                      -group_path_count 200000 -endpoint_path_count 1] {
    incr paths
    set slack    [sta::time_sta_ui [$path_end slack]]
    set end_pin  [$path_end pin]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name [get_property $path_end startpoint]]
    if {![regexp {^(u_port\d)/} $end_name -> partition]} {
      set key  $end_name
      set kind top
      set ref  $end_name
      # The branch: the pin of a top cell next to the first pin, from the
      # endpoint back, that lies inside a partition.
      set branch -
      set next $end_name
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set name [get_full_name $pin]
        if {[regexp {^u_port\d/} $name]} {
          set branch $next
          break
        }
        if {$name eq $start_name} {
          break
        }
        set next $name
      }
    } else {
      # The path's pins run from the endpoint back to the clock source; its
      # data part ends at the startpoint. The first pin outside the
      # partition, from the endpoint back, drives the partition pin.
      set key ""
      set previous $end_pin
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set name [get_full_name $pin]
        if {![string match $partition/* $name]} {
          set net [get_full_name [get_nets -of_objects $previous]]
          if {![regexp "^$partition/(\\S+)$" $net -> port_name]
              || [get_pins -quiet $partition/$port_name] eq ""} {
            error "flat_hold_table: [get_full_name $previous] on a path into $end_name sits on $net, not on a pin of $partition"
          }
          set key    $partition/$port_name
          set kind   partition
          set ref    [expr {[string first / $name] >= 0 ? $name : [get_full_name $previous]}]
          set branch -
          break
        }
        if {$name eq $start_name} {
          break
        }
        set previous $pin
      }
      if {$key eq ""} {
        lappend inside [list $end_name $slack]
        continue
      }
    }
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
      dict set worst $key [list $kind $slack $ref $branch]
    }
  }

  puts $file "# endpoints under $hold_margin ps of hold, by the top-level pin behind them"
  puts $file "# key\tkind\thold slack\treference pin\tbranch"
  foreach key [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $key] kind slack ref branch
    puts $file [join [list $key $kind [format %.1f $slack] $ref $branch] \t]
  }
  foreach row $inside {
    lassign $row end_name slack
    puts $file [join [list $end_name inside [format %.1f $slack] - -] \t]
  }
  close $file
  file rename -force $::env(HOLD_TABLE).new $::env(HOLD_TABLE)
  puts [format "flat_hold_table: %s %s %d endpoints under %.1f ps, %d keys, %d inside a partition" \
          $mode $corner $paths $hold_margin [dict size $worst] [llength $inside]]
}
