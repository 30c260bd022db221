# ==============================================================================
# flat_timing.tcl  Flat timing of the top and its eight partitions
# ==============================================================================

set script     [file normalize [info script]]
set root       [file dirname [file dirname $script]]
set top_dir    [expr {[info exists ::env(TOP_FINAL)]    ? $::env(TOP_FINAL)    : "$root/build/gmp_ingress/final"}]
set port_dir   [expr {[info exists ::env(PORT_FINAL)]   ? $::env(PORT_FINAL)   : "$root/build/gmp_port/final"}]
set platform   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)]   ? $::env(REPORT_DIR)   : "$root/build/gmp_ingress/reports"}]

# Setup is judged at SS, hold at TT and FF.
set checks {
  slow    max
  typical min
  fast    min
}

# ------------------------------------------------------------------------------
# All corners
# ------------------------------------------------------------------------------
# Each corner runs in an sta session of its own, as sign-off does, because a
# session with several corners mixes their clock latencies. The sessions run
# side by side with two threads each.
if {![info exists ::env(FLAT_CORNER)]} {
  file mkdir $report_dir
  set runs {}
  foreach {corner path_delay} $checks {
    set channel [open "|env FLAT_CORNER=$corner sta -no_init -no_splash -threads 2 -exit $script 2>@1" r]
    lappend runs $corner $channel
  }

  set failed 0
  set table {}
  foreach {corner channel} $runs {
    set text [read $channel]
    catch {close $channel}
    set log [open $report_dir/flat_timing_$corner.log w]
    puts $log $text
    close $log
    set rows [regexp -all -inline -line {^flat_timing: result .*$} $text]
    if {![llength $rows] || ![regexp -line {^flat_timing: done} $text]} {
      puts "flat_timing: the $corner run did not finish"
      puts [join [lrange [split $text \n] end-15 end] \n]
      set failed 1
      continue
    }
    lappend table {*}$rows
  }

  set summary [open $report_dir/flat_timing.rpt w]
  set header [format "%-6s %-8s %-6s %12s %14s %10s" mode corner check "wns ps" "tns ps" endpoints]
  puts $header
  puts $summary $header
  foreach row $table {
    lassign [lrange $row 2 end] mode corner check wns tns count
    set line [format "%-6s %-8s %-6s %12.1f %14.1f %10d" $mode $corner $check $wns $tns $count]
    puts $line
    puts $summary $line
    if {$wns < 0} {
      set failed 1
    }
  }
  close $summary
  if {$failed} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
set corner     $::env(FLAT_CORNER)
set path_delay [dict get $checks $corner]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

set inputs [list \
  $top_dir/gmp_ingress.v \
  $port_dir/gmp_port.v \
  $top_dir/gmp_ingress_$corner.spef \
  $port_dir/gmp_port_$corner.spef \
  $root/constraints/gmp_ingress/func.sdc \
  $root/constraints/gmp_ingress/shift.sdc]
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: $file is missing"
  }
}

# Libraries of the corner
suppress_msg 1212
suppress_msg 1111
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach pattern {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
  } {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $kit_corner]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib
foreach file $libraries {
  read_liberty $file
}

# Netlists of both levels
read_verilog $port_dir/gmp_port.v
read_verilog $top_dir/gmp_ingress.v
link_design gmp_ingress

# Modes
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $root/constraints/gmp_ingress/$mode.sdc
}
foreach mode {func shift} {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# Parasitics for each scene, the partition's once for each copy. A scene
# without parasitics times every cell at zero delay, so they follow the
# scenes.
set copies [get_cells u_port*]
if {[llength $copies] != 8} {
  error "flat_timing: found [llength $copies] partition copies, expected 8"
}
foreach mode {func shift} {
  read_spef -corner ${mode}_$corner $top_dir/gmp_ingress_$corner.spef
  foreach instance $copies {
    read_spef -corner ${mode}_$corner -path [get_full_name $instance] $port_dir/gmp_port_$corner.spef
  }
}
report_parasitic_annotation

# A scene whose parasitics did not load times every cell at zero delay and
# would pass setup.
foreach mode {func shift} {
  set path_end [lindex [find_timing_paths -scenes ${mode}_$corner -path_delay max -group_path_count 1] 0]
  if {$path_end eq "" || [[$path_end path] arrival] <= 0.0} {
    error "flat_timing: ${mode}_$corner has no path delays"
  }
}

# ------------------------------------------------------------------------------
# Worst slack by mode
# ------------------------------------------------------------------------------
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
foreach mode {func shift} {
  set scene ${mode}_$corner
  set wns [sta::worst_slack -scene $scene -$path_delay]
  set tns [sta::total_negative_slack -scene $scene -$path_delay]
  set failing 0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $path_delay \
                      -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
  }
  report_checks -scenes $scene -path_delay $path_delay -group_path_count 5 \
    -fields {slew cap input_pins} -digits 1 > $report_dir/flat_timing_${scene}.paths
  puts [format "flat_timing: result %s %s %s %.1f %.1f %d" $mode $corner $check $wns $tns $failing]
}
puts "flat_timing: done"
