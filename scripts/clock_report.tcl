# ==============================================================================
# clock_report.tcl  Insertion delay and skew of each clock tree
# ==============================================================================

set mode    func
set corners {slow typical fast}
source $::env(COMMON_DIR)/design.tcl
set stage $::env(STAGE)
open_stage $stage
load_parasitics $stage

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# cclk and pclk are judged through the hierarchy: the partition's part of
# their 595 ps must leave the top room to balance its own tree to it.
set limits {
  lclk {350  80}
  cclk {595 100}
  pclk {595 100}
}

# ------------------------------------------------------------------------------
# Latency and skew by clock and corner
# ------------------------------------------------------------------------------
# Latency is the network delay to the register clock pins, early and late
# with the derates, and the spread between them is judged as skew. The tool's
# path skew also counts clock-gate pins and uncertainty, so it is only shown.
# Its -clocks option fails in this OpenROAD, so each corner's report is split
# by clock.
set failed 0
puts [format "%-6s %-8s %10s %10s %10s %10s" clock corner "early ps" "late ps" "spread ps" "path ps"]
foreach corner $corners {
  report_clock_skew -setup -scenes $corner > $build_dir/reports/clock_skew_$corner.rpt
  set skew_log [exec cat $build_dir/reports/clock_skew_$corner.rpt]
  set path_skew [dict create]
  foreach block [lrange [split [string map {"Clock " \x01} $skew_log] \x01] 1 end] {
    if {[regexp {^(\w+)} $block -> name] && [regexp {([-0-9.]+) setup skew} $block -> value]} {
      dict set path_skew $name $value
    }
  }
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lassign [dict get $limits $name] insertion_limit skew_limit
    report_clock_latency -clocks $name -scenes $corner > $build_dir/reports/clock_latency_${name}_$corner.rpt
    set latency_log [exec cat $build_dir/reports/clock_latency_${name}_$corner.rpt]
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $latency_log -> early late spread]} {
      error "clock_report: no latency for $name at $corner"
    }
    set skew [expr {[dict exists $path_skew $name] ? [dict get $path_skew $name] : 0.0}]
    puts [format "%-6s %-8s %10.1f %10.1f %10.1f %10.1f" $name $corner $early $late $spread $skew]
    if {$late > $insertion_limit || $spread > $skew_limit} {
      puts "clock_report: FAIL $name at $corner: limits $insertion_limit ps insertion, $skew_limit ps skew"
      set failed 1
    }
  }
}
if {$failed} {
  error "clock_report: a tree misses its limits"
}
