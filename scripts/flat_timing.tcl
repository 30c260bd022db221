# ==============================================================================
# flat_timing.tcl  Flat timing of the top and its eight partitions
# ==============================================================================

set script     [file normalize [info script]]
set root       [file dirname [file dirname $script]]
set top_dir    [expr {[info exists ::env(TOP_FINAL)]    ? $::env(TOP_FINAL)    : "$root/build/gmp_ingress/final"}]
set port_dir   [expr {[info exists ::env(PORT_FINAL)]   ? $::env(PORT_FINAL)   : "$root/build/gmp_port/final"}]
set platform   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)]   ? $::env(REPORT_DIR)   : "$root/build/gmp_ingress/reports"}]

# Setup is judged at SS, hold at SS, TT and FF.
set checks {
  slow    {max min}
  typical {min}
  fast    {min}
}
set modes {func shift}

# Clock trees through the hierarchy at each register's clock pin, in ps:
# insertion and spread per functional clock, and in mode shift the spread of
# the trees' mean tclk arrival. SRAM clock pins are reported apart.
set tree_limits {
  lclk {350  80}
  cclk {595 100}
  pclk {595 100}
  tclk {{}  100}
}

# Data ports of the top by interface, as the constraints of each mode budget them
set port_groups {
  func {
    line {line*}
    cell {cell_*}
    apb  {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}
  }
  shift {
    line {line*}
    cell {cell_*}
    apb  {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}
    scan {scan_en scan_in[*] scan_out[*]}
  }
}
set functional_clocks {lclk0 lclk1 lclk2 lclk3 lclk4 lclk5 lclk6 lclk7 cclk pclk}

# ------------------------------------------------------------------------------
# All modes and corners
# ------------------------------------------------------------------------------
# Each mode and corner runs in an sta session of its own, as sign-off does.
# A session with several corners mixes their clock latencies, and
# at_mean_arrival stops at any clock of another mode that it meets at a
# register. The six sessions run side by side with one thread each.
if {![info exists ::env(FLAT_CORNER)]} {
  file mkdir $report_dir
  file delete {*}[glob -nocomplain $report_dir/flat_registers_*.txt $report_dir/flat_tclk_*.txt]
  set runs {}
  foreach corner [dict keys $checks] {
    foreach mode $modes {
      set channel [open "|env FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_init -no_splash -threads 1 -exit $script 2>@1" r]
      lappend runs $corner $mode $channel
    }
  }

  set row_formats {
    result {^flat_timing: result (func|shift) (slow|typical|fast) (setup|hold) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+)$}
    port   {^flat_timing: port (func|shift) (slow|typical|fast) (\w+) (setup|hold) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+)$}
    mean   {^flat_timing: mean (func|shift) (slow|typical|fast) (\w+) (-?[0-9.]+) (\S+)$}
    parasitics {^flat_timing: parasitics (func|shift) (slow|typical|fast) ([0-9]+) ([0-9]+)$}
    tree   {^flat_timing: tree (func) (slow|typical|fast) (\w+) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+) (PASS|FAIL|report)$}
    done   {^flat_timing: done$}
  }
  set failed 0
  set rows [dict create]
  foreach {corner mode channel} $runs {
    set text [read $channel]
    set status ""
    if {[catch {close $channel} message]} {
      set status $message
    }
    set log [open $report_dir/flat_timing_${mode}_$corner.log w]
    puts $log $text
    close $log

    # Every line of the run's own must parse
    set unparsed {}
    foreach line [regexp -all -inline -line {^flat_timing:.*$} $text] {
      set kind [lindex $line 1]
      if {![dict exists $row_formats $kind] || ![regexp [dict get $row_formats $kind] $line]} {
        lappend unparsed $line
        continue
      }
      dict lappend rows $kind $line
    }
    if {$status ne "" || [llength $unparsed] || ![regexp -line {^flat_timing: done$} $text]} {
      puts "flat_timing: the $mode run at $corner did not finish"
      foreach line $unparsed {
        puts "flat_timing: unparsed: $line"
      }
      puts [join [lrange [split [string trimright $text] \n] end-15 end] \n]
      set failed 1
    }
  }

  # Sections every run must give
  set expected {}
  foreach corner [dict keys $checks] {
    foreach mode $modes {
      foreach path_delay [dict get $checks $corner] {
        set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
        lappend expected "result $mode $corner $check"
      }
      foreach group [dict keys [dict get $port_groups $mode]] {
        lappend expected "port $mode $corner $group setup" "port $mode $corner $group hold"
      }
      lappend expected "parasitics $mode $corner"
    }
    foreach clock $functional_clocks {
      lappend expected "mean func $corner $clock" "tree func $corner $clock"
    }
    lappend expected "mean shift $corner tclk"
  }
  set key_words {result 4 port 5 mean 4 tree 4 parasitics 3 done 1}
  set found {}
  dict for {kind lines} $rows {
    foreach line $lines {
      lappend found [lrange $line 1 [dict get $key_words $kind]]
    }
  }
  foreach key $expected {
    if {$key ni $found} {
      puts "flat_timing: no '$key' row"
      set failed 1
    }
  }

  proc rows_of {kind} {
    global rows
    return [expr {[dict exists $rows $kind] ? [dict get $rows $kind] : {}}]
  }

  # Shift: mean tclk arrival of each tree. A partition's lclk, cclk and pclk
  # trees all take tclk from its own tclk pin, through its clock
  # multiplexers, and the top's cclk and pclk trees through the top's, so
  # shift has 26 trees: three in each partition and two at the top.
  set tree_rows [rows_of tree]
  foreach corner [dict keys $checks] {
    set register_file $report_dir/flat_registers_$corner.txt
    set tclk_file     $report_dir/flat_tclk_$corner.txt
    if {![file readable $register_file] || ![file readable $tclk_file]} {
      puts "flat_timing: no register trees or tclk arrivals at $corner"
      set failed 1
      continue
    }
    set file [open $register_file]
    set register_tree [dict create {*}[read $file]]
    close $file
    set tclk_trees [dict create]
    set file [open $tclk_file]
    foreach {pin_name mean} [read $file] {
      if {[dict exists $register_tree $pin_name]} {
        set owner  [expr {[regexp {^(u_port\d)/} $pin_name -> partition] ? $partition : "top"}]
        set family [regsub {\d+$} [dict get $register_tree $pin_name] {}]
        dict lappend tclk_trees $owner/$family $mean
      }
    }
    close $file
    if {[dict size $tclk_trees] != 26} {
      puts "flat_timing: tclk reaches [dict size $tclk_trees] trees in shift at $corner, expected 26"
      set failed 1
      continue
    }
    set tclk_means {}
    foreach tree [lsort -dictionary [dict keys $tclk_trees]] {
      set means [dict get $tclk_trees $tree]
      set mean [expr {[tcl::mathop::+ {*}$means] / double([llength $means])}]
      lappend tclk_means $mean
      lappend tree_rows [format "flat_timing: tree shift %s tclk@%s %.1f %.1f %d report" $corner $tree $mean $mean [llength $means]]
    }
    set early [tcl::mathfunc::min {*}$tclk_means]
    set late  [tcl::mathfunc::max {*}$tclk_means]
    lassign [dict get $tree_limits tclk] insertion_limit spread_limit
    lappend tree_rows [format "flat_timing: tree shift %s tclk %.1f %.1f 26 %s" $corner $early $late \
      [expr {$late - $early > $spread_limit ? "FAIL" : "PASS"}]]
  }

  # Summary
  set summary [open $report_dir/flat_timing.rpt w]
  proc emit {line} {
    global summary
    puts $line
    puts $summary $line
  }

  emit [format "%-6s %-8s %-6s %12s %14s %10s" mode corner check "wns ps" "tns ps" endpoints]
  foreach row [rows_of result] {
    lassign [lrange $row 2 end] mode corner check wns tns count
    emit [format "%-6s %-8s %-6s %12.1f %14.1f %10d" $mode $corner $check $wns $tns $count]
    if {$wns < 0} {
      set failed 1
    }
  }

  emit ""
  emit [format "%-6s %-8s %-6s %-6s %12s %14s %10s" mode corner ports check "wns ps" "tns ps" endpoints]
  foreach row [rows_of port] {
    lassign [lrange $row 2 end] mode corner group check wns tns count
    set judged [expr {($check eq "setup" ? "max" : "min") in [dict get $checks $corner]}]
    set verdict [expr {!$judged ? "report" : ($wns < 0 ? "FAIL" : "PASS")}]
    emit [format "%-6s %-8s %-6s %-6s %12.1f %14.1f %10d %s" $mode $corner $group $check $wns $tns $count $verdict]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }

  emit ""
  emit [format "%-8s %14s %10s %14s %10s" corner "line hold ps" endpoints "line setup ps" endpoints]
  foreach corner [dict keys $checks] {
    set figures {}
    foreach check {hold setup} {
      foreach row [rows_of port] {
        if {[lrange $row 2 5] eq [list func $corner line $check]} {
          lappend figures [lindex $row 6] [lindex $row 8]
        }
      }
    }
    if {[llength $figures] == 4} {
      emit [format "%-8s %14.1f %10d %14.1f %10d" $corner {*}$figures]
    }
  }

  emit ""
  emit [format "%-6s %-8s %12s %10s" mode corner unannotated partial]
  foreach row [rows_of parasitics] {
    emit [format "%-6s %-8s %12d %10d" {*}[lrange $row 2 end]]
  }

  emit ""
  emit [format "%-6s %-8s %-6s %10s  %s" mode corner clock "mean ps" "reference pin"]
  foreach row [rows_of mean] {
    lassign [lrange $row 2 end] mode corner clock mean reference
    emit [format "%-6s %-8s %-6s %10.1f  %s" $mode $corner $clock $mean $reference]
  }

  emit ""
  emit [format "%-6s %-8s %-18s %10s %10s %10s %8s" mode corner tree "early ps" "late ps" "spread ps" pins]
  foreach row $tree_rows {
    lassign [lrange $row 2 end] mode corner tree early late count verdict
    emit [format "%-6s %-8s %-18s %10.1f %10.1f %10.1f %8d %s" $mode $corner $tree $early $late \
      [expr {$late - $early}] $count $verdict]
    if {$verdict eq "FAIL"} {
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
# One mode and corner
# ------------------------------------------------------------------------------
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set scene      ${mode}_$corner
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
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

set inputs [list \
  $top_dir/gmp_ingress.v \
  $port_dir/gmp_port.v \
  $top_dir/gmp_ingress_$corner.spef \
  $port_dir/gmp_port_$corner.spef \
  $root/constraints/gmp_ingress/$mode.sdc \
  {*}$libraries]
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: $file is missing"
  }
}

suppress_msg 1212
suppress_msg 1111
foreach file $libraries {
  read_liberty $file
}

# Netlists of both levels
read_verilog $port_dir/gmp_port.v
read_verilog $top_dir/gmp_ingress.v
link_design gmp_ingress

# ------------------------------------------------------------------------------
# Constraints without the port budgets
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# at_mean_arrival measures while the constraints are read. Read before the
# parasitics they count from the clock port (run T9: every line input 480 ps
# early), and an input delay with a reference pin cannot be read again. The
# sections that call at_mean_arrival are therefore held back and read once,
# after the parasitics.
proc split_constraints {mode} {
  global root
  set file [open $root/constraints/gmp_ingress/$mode.sdc]
  set lines [split [read $file] \n]
  close $file
  set rule {^# -{20,}$}
  set sections {}
  set section {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp $rule $line] && [regexp {^# } [lindex $lines $index+1]] && [regexp $rule [lindex $lines $index+2]]} {
      lappend sections [join $section \n]
      set section {}
    }
    lappend section $line
  }
  lappend sections [join $section \n]

  set base {}
  set ports {}
  foreach section $sections {
    if {[string match *at_mean_arrival* $section]} {
      append ports $section \n
    } else {
      append base $section \n
    }
  }
  if {![regexp {set_(input|output)_delay} $ports]} {
    error "flat_timing: $mode.sdc has no port budgets against at_mean_arrival"
  }
  if {[regexp -line {^\s*set_(input|output)_delay.*$} $base line]} {
    error "flat_timing: $mode.sdc sets a port delay outside the budget sections: $line"
  }
  return [list $base $ports]
}

lassign [split_constraints $mode] base_constraints port_constraints

# The partitions' own crossings, as the partition's functional constraints
# give them, join the top's for each port's line clock. Flat, the top's
# constraints alone time them as synchronous paths.
set crossings ""
if {$mode eq "func"} {
  foreach port {0 1 2 3 4 5 6 7} {
    append crossings "set_false_path -hold -from \[get_clocks lclk$port\] -to \[get_clocks {cclk pclk}\]\n"
    append crossings "set_false_path -hold -from \[get_clocks {cclk pclk}\] -to \[get_clocks lclk$port\]\n"
    foreach {from to bound} {lclk cclk 929.8 cclk lclk 929.8 lclk pclk 929.8 pclk lclk 929.8} {
      set from_clock [expr {$from eq "lclk" ? "lclk$port" : $from}]
      set to_clock   [expr {$to eq "lclk" ? "lclk$port" : $to}]
      append crossings "set_max_delay -ignore_clock_latency -from \[get_clocks $from_clock\] -to \[get_clocks $to_clock\] $bound\n"
    }
  }
  append crossings "set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks cclk\]\n"
}

set base_sdc [file join $report_dir flat_${mode}_$corner.sdc]
set file [open $base_sdc w]
puts $file $base_constraints
puts $file "set_propagated_clock \[all_clocks\]"
puts -nonewline $file $crossings
close $file
set ports_sdc [file join $report_dir flat_${mode}_${corner}_ports.sdc]
set file [open $ports_sdc w]
puts -nonewline $file $port_constraints
close $file

# A name that matches nothing only warns, so any message fails the read.
proc read_constraints {mode path} {
  set log [file rootname $path].log
  read_sdc -mode $mode $path > $log
  set file [open $log]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    error "flat_timing: [file tail $path]: $line"
  }
}

set ::clock_tree_built 1
read_constraints $mode $base_sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Every read goes into one named set, the partition's once for each copy.
# Without -name each read_spef with -corner replaces the scene's parasitics,
# leaving only the last copy annotated. They follow the constraints because
# a set_load after the SPEF is timed wrongly.
set copies [get_cells u_port*]
if {[llength $copies] != 8} {
  error "flat_timing: found [llength $copies] partition copies, expected 8"
}
read_spef -name $scene $top_dir/gmp_ingress_$corner.spef
foreach instance $copies {
  read_spef -name $scene -path [get_full_name $instance] $port_dir/gmp_port_$corner.spef
}
define_scene $scene -mode $mode -liberty $libraries -spef $scene
sta::set_cmd_scene [sta::find_scene $scene]

set annotation_file [file join $report_dir flat_annotation_$scene.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no parasitic annotation report for $scene"
}
puts "flat_timing: parasitics $mode $corner $unannotated $partial"

# Only the tree's dummy loads may lack parasitics, because their outputs
# are left open.
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> pin_name] && ![regexp {(^|/)clkload\d+/Y$} $pin_name]} {
    lappend bare $pin_name
  }
}
if {[llength $bare] || $partial} {
  error "flat_timing: $scene has [llength $bare] drivers without parasitics and $partial in part, among them [lrange $bare 0 4]"
}

# A scene whose parasitics did not load times every cell at zero delay and
# would pass setup.
set path_end [lindex [find_timing_paths -scenes $scene -path_delay max -group_path_count 1] 0]
if {$path_end eq "" || [[$path_end path] arrival] <= 0.0} {
  error "flat_timing: $scene has no path delays"
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# With the tree propagated through the partitions, at_mean_arrival finds the
# registers of every clock, lclk<p> among them. The mode check guards the
# read, because read_sdc -mode follows the command scene once scenes exist.
if {[sta::cmd_mode_name] ne $mode} {
  error "flat_timing: the command mode is [sta::cmd_mode_name], not $mode"
}
read_constraints $mode $ports_sdc

foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean <= 0.0} {
    error "flat_timing: the mean arrival of $name is $mean, so its port budgets count from the clock port"
  }
  set reference [lindex [at_mean_arrival $name] 3]
  puts [format "flat_timing: mean %s %s %s %.1f %s" $mode $corner $name $mean [get_full_name $reference]]
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------
foreach path_delay [dict get $checks $corner] {
  set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
  set wns [sta::worst_slack -scene $scene -$path_delay]
  set tns [sta::total_negative_slack -scene $scene -$path_delay]
  set failing 0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $path_delay \
                      -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
  }
  report_checks -scenes $scene -path_delay $path_delay -group_path_count 5 \
    -fields {slew cap input_pins} -digits 1 > $report_dir/flat_timing_${scene}_$check.paths
  puts [format "flat_timing: result %s %s %s %.1f %.1f %d" $mode $corner $check $wns $tns $failing]
}

# ------------------------------------------------------------------------------
# Port paths by interface
# ------------------------------------------------------------------------------
# Worst slack, total negative slack and failing endpoints of the paths from
# a group's inputs and to its outputs, in ps.
proc port_slack {scene path_delay patterns} {
  set slacks [dict create]
  foreach {key direction} {-from input -to output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      continue
    }
    set path_ends [find_timing_paths -scenes $scene -path_delay $path_delay $key $ports \
                     -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      set path_ends [find_timing_paths -scenes $scene -path_delay $path_delay $key $ports \
                       -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path_end $path_ends {
      set pin_name [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $slacks $pin_name] || $slack < [dict get $slacks $pin_name]} {
        dict set slacks $pin_name $slack
      }
    }
  }
  if {![dict size $slacks]} {
    return {}
  }
  set values [dict values $slacks]
  set failing [lmap slack $values {expr {$slack < 0.0 ? $slack : [continue]}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
}

dict for {group patterns} [dict get $port_groups $mode] {
  foreach {path_delay check} {max setup min hold} {
    set figures [port_slack $scene $path_delay $patterns]
    if {![llength $figures]} {
      error "flat_timing: no $check path from or to the $group ports in $scene"
    }
    puts [format "flat_timing: port %s %s %s %s %.1f %.1f %d" $mode $corner $group $check {*}$figures]
  }
}
report_checks -scenes $scene -path_delay min -from [get_ports line*] -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $report_dir/flat_timing_${scene}_line_hold.paths
report_checks -scenes $scene -path_delay max -from [get_ports line*] -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $report_dir/flat_timing_${scene}_line_setup.paths

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Early and late arrival of a rising edge at a pin in a scene, in ps, by clock.
proc pin_arrivals {pin scene} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_scene clock] && $path_scene eq $scene} {
        dict lappend found $clock [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  return $found
}

# Functional tree of each register: its clock in mode func, with the line
# clocks taken as one family. The map is kept for the shift session's trees.
if {$mode eq "func"} {
  set memory_pattern {^fake(ram|regfile)}
  set trees    [dict create]
  set register_tree [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell_name [[[$pin instance] cell] name]
    set arrivals  [pin_arrivals $pin $scene]
    foreach clock [dict keys $arrivals] {
      set tree [expr {[regexp $memory_pattern $cell_name] ? "${clock}_sram" : $clock}]
      if {$tree eq $clock} {
        dict set register_tree [get_full_name $pin] $clock
      }
      set times [dict get $arrivals $clock]
      dict lappend trees $tree [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
  }
  foreach tree [lsort [dict keys $trees]] {
    set times  [dict get $trees $tree]
    set early  [tcl::mathfunc::min {*}$times]
    set late   [tcl::mathfunc::max {*}$times]
    set family [regsub {\d*(_sram)?$} $tree {}]
    set verdict report
    if {![string match *_sram $tree] && [dict exists $tree_limits $family]} {
      lassign [dict get $tree_limits $family] insertion_limit spread_limit
      set verdict PASS
      if {$late > $insertion_limit || $late - $early > $spread_limit} {
        set verdict FAIL
      }
    }
    puts [format "flat_timing: tree func %s %s %.1f %.1f %d %s" $corner $tree $early $late \
      [expr {[llength $times] / 2}] $verdict]
  }
  set file [open $report_dir/flat_registers_$corner.txt w]
  dict for {pin_name clock} $register_tree {
    puts $file [list $pin_name $clock]
  }
  close $file
}

# In shift every tree carries tclk. The mean arrival at each register is
# kept, and the summary compares the functional trees' means.
if {$mode eq "shift"} {
  set file [open $report_dir/flat_tclk_$corner.txt w]
  foreach pin [sta::all_registers -clock_pins] {
    set arrivals [pin_arrivals $pin $scene]
    if {[dict exists $arrivals tclk]} {
      set times [dict get $arrivals tclk]
      puts $file [list [get_full_name $pin] [format %.2f [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]]]
    }
  }
  close $file
}
puts "flat_timing: done"
