# ==============================================================================
# check_place.tcl  Constraint, placement and supply checks of a placed stage
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
set stage $::env(STAGE)
set failures {}

read_db $build_dir/$stage.odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Any warning while the SDC is read means a name that matched nothing or a
# command that did not apply.
read_parasitic_models
tee -variable constraint_log -quiet {read_constraints}
foreach line [split $constraint_log \n] {
  if {[regexp {(WARNING|ERROR) STA} $line]} {
    lappend failures "constraints: $line"
  }
}
estimate_parasitics -placement

# An endpoint that only a set_max_delay bounds, such as a reset synchronizer
# or the head of a scan chain, counts as constrained. Ports without an
# external delay are left to the sign-off's budget checks.
tee -variable setup_log -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
    continue
  }
  lappend failures "check_setup: $name"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] lies outside the core"
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "supply: $unconnected supply pins unconnected"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
  puts "check_place: FAIL $mode $failure"
}
if {[llength $failures] > 0} {
  error "check_place: [llength $failures] failures on $stage"
}
puts "check_place: $stage in $mode passes constraints, placement and supplies"
