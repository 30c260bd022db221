# ==============================================================================
# views.tcl  Liberty timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The shift view gives the
# top the partition's tclk latency, to which it balances the tclk pins.
set corner  $::env(VIEW_CORNER)
set mode    [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set suffix  [expr {$mode eq "func" ? "" : "_$mode"}]
# VIEW_MIN=1: a session of its own that writes only the earliest arrivals.
set min_only [expr {[info exists ::env(VIEW_MIN)] && $::env(VIEW_MIN) eq "1"}]
set corners [list $corner]
source $::env(COMMON_DIR)/design.tcl

set final_dir         $build_dir/final
set ::env(SDC_FUNC)   $final_dir/$design.sdc
set ::env(SDC_SHIFT)  $final_dir/${design}_shift.sdc
set ::clock_tree_built 1

read_db $build_dir/6_final.odb
read_parasitic_models
read_constraints
read_spef $final_dir/${design}_$corner.spef

set view_name ${design}_$corner$suffix
if {!$min_only} {
  report_checks -path_delay min_max -format end > $final_dir/${design}_$corner$suffix.checks

  # The model: write_timing_model sets the derates and port loads aside, and
  # gives each clock-to-output arc the latest arrival of all paths to the port.
  write_timing_model \
    -scene        $corner \
    -library_name $view_name \
    -cell_name    $design \
    $final_dir/$view_name.lib
} else {
  # The earliest arrival at each output, under the same
  # conditions (no derates, no port loads), from which scripts/min_view.py
  # writes the view for hold: one table an arc cannot hold both, and the latest
  # arrival hides hold misses at the top (a FIFO's read multiplexer, a clock
  # pin's rise against its fall).
  # This runs in a session of its own (VIEW_MIN=1), before any other timing
  # query: after report_checks and write_timing_model had timed the design,
  # the arrivals read back here after unset_timing_derate and set_load 0 were
  # stale (wd_data[31] at FF: 206.7 ps written, 200.1 ps in a fresh session).
  unset_timing_derate
  set_load 0 [all_outputs]
  set rows 0
  set file [open $final_dir/$view_name.min_arrivals w]
  puts $file "# port\ttransition\tarrival_ps (earliest, no derates, no port load)"
  foreach port [all_outputs] {
    set port_name [get_property $port full_name]
    set pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
      puts $file "$port_name\t$rf\t[get_property $pin arrival_min_$rf]"
      incr rows
    }
  }
  close $file
  puts "views: $rows earliest arrivals in $view_name.min_arrivals"
}
