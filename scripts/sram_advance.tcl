# ==============================================================================
# sram_advance.tcl  SRAM clock advance and memory input hold, flat
# ==============================================================================
# The plan clocks each memory's clock pins ahead of the registers that launch
# into it, by at least SRAM_ADVANCE_PS (default 45) at FF, so that the
# memories' input hold is met without buffers on their 2,016 inputs (plan,
# section 6; design review, R8). This script runs one flat sta session
# (flat_timing.tcl, mode func, the corner in FLAT_CORNER, default fast) and,
# for each data input of every fakeram and fakeregfile, takes the worst hold
# path into it: its slack, and the advance, the early clock arrival at the
# launch register's clock pin less the late arrival at the memory's clock
# pins (the later of rclk and wclk for a register file), both as flat
# timing's tree report reads them. It prints each memory's least advance
# and worst hold, then one line:
#   sram_advance: <corner> <memories> <inputs timed> advance <ps> hold <ps> PASS|FAIL
# FAIL where an advance is under the limit or a hold slack under 0. Stops
# with an error where a memory has an input with no hold path from a
# register, or no memory is found.

if {![info exists ::env(FLAT_CORNER)]} {
  set ::env(FLAT_CORNER) fast
}
if {![info exists ::env(FLAT_MODE)]} {
  set ::env(FLAT_MODE) func
}
if {$::env(FLAT_MODE) ne "func"} {
  error "sram_advance: FLAT_MODE must be func"
}
set advance_limit [expr {[info exists ::env(SRAM_ADVANCE_PS)] ? $::env(SRAM_ADVANCE_PS) : 45.0}]

source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Memories and their data inputs. Clock pins are those that the timer takes
# as register clock pins and, by the macros' port names, clk, rclk and wclk
# (the register file's write clock has no register arc of its own).
set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set memories {}
foreach cell [get_cells *] {
  if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} {
    lappend memories $cell
  }
}
if {![llength $memories]} {
  error "sram_advance: no memory in the design"
}
# Clock arrivals at a pin in this scene, in ps, every clock and side.
proc clock_times {pin} {
  global scene
  set times {}
  dict for {clock values} [pin_arrivals $pin $scene] {
    lappend times {*}$values
  }
  if {![llength $times]} {
    error "sram_advance: no clock arrival at [get_full_name $pin]"
  }
  return $times
}

# Each memory's data inputs, and the latest clock arrival at its clock pins.
set inputs {}
set owner [dict create]
set memory_clock [dict create]
foreach cell $memories {
  set latest {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name] || [regexp {/(clk|rclk|wclk)$} $name]} {
      lappend latest {*}[clock_times $pin]
      continue
    }
    lappend inputs $pin
    dict set owner $name [get_full_name $cell]
  }
  if {![llength $latest]} {
    error "sram_advance: [get_full_name $cell] has no clock pin"
  }
  dict set memory_clock [get_full_name $cell] [tcl::mathfunc::max {*}$latest]
}

# The worst hold path into each input.
set found [dict create]
foreach path_end [find_timing_paths -scenes $scene -path_delay min -to $inputs \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  if {![dict exists $owner $name]} {
    continue
  }
  # The startpoint is the launch register's output pin.
  set start [get_property $path_end startpoint]
  set cell  [get_cells -quiet -of_objects $start]
  set register_clock ""
  if {$cell ne ""} {
    foreach pin [get_pins -of_objects $cell] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        set register_clock $pin
      }
    }
  }
  if {$register_clock eq ""} {
    error "sram_advance: the worst hold path into $name starts at [get_full_name $start], not at a register"
  }
  set launch [clock_times $register_clock]
  set slack   [sta::time_sta_ui [$path_end slack]]
  set advance [expr {[tcl::mathfunc::min {*}$launch] - [dict get $memory_clock [dict get $owner $name]]}]
  dict set found $name [list $slack $advance]
}

set rows [dict create]
set missing {}
foreach pin $inputs {
  set name [get_full_name $pin]
  if {![dict exists $found $name]} {
    lappend missing $name
    continue
  }
  dict lappend rows [dict get $owner $name] [dict get $found $name]
}
if {[llength $missing]} {
  error "sram_advance: [llength $missing] memory inputs have no hold path, among them [lrange $missing 0 4]"
}

set worst_advance 1e9
set worst_hold    1e9
foreach memory [lsort -dictionary [dict keys $rows]] {
  set pairs    [dict get $rows $memory]
  set advances [lmap pair $pairs {lindex $pair 1}]
  set holds    [lmap pair $pairs {lindex $pair 0}]
  set advance  [tcl::mathfunc::min {*}$advances]
  set hold     [tcl::mathfunc::min {*}$holds]
  set worst_advance [expr {min($worst_advance, $advance)}]
  set worst_hold    [expr {min($worst_hold, $hold)}]
  puts [format "sram_advance: memory %-40s %3d inputs, advance %6.1f to %6.1f ps, hold %6.1f ps" \
          $memory [llength $pairs] $advance [tcl::mathfunc::max {*}$advances] $hold]
}
set verdict [expr {$worst_advance >= $advance_limit && $worst_hold >= 0.0 ? "PASS" : "FAIL"}]
puts [format "sram_advance: %s %d %d advance %.1f hold %.1f %s (advance limit %.1f ps)" \
        $corner [llength $memories] [llength $inputs] $worst_advance $worst_hold $verdict $advance_limit]
if {$verdict ne "PASS"} {
  exit 1
}
