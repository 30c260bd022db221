# ==============================================================================
# design.tcl  Libraries, modes, corners and stage database procedures
# ==============================================================================

set_thread_count $::env(THREADS)

set design      $::env(DESIGN_NAME)
set build_dir   $::env(BUILD_DIR)
set level_dir   $::env(LEVEL_DIR)
set common_dir  $::env(COMMON_DIR)
set platform    $::env(PLATFORM_DIR)
file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Cell libraries
# ------------------------------------------------------------------------------
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags  {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT ""} $vt]
}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# A level with macros or hardened blocks names their LEFs and, for each kit
# corner, their Liberty files in its own level.tcl, which may also set the
# repair limit below.
set macro_lefs    {}
set macro_liberty {}
if {[file exists $level_dir/level.tcl]} {
  source $level_dir/level.tcl
}

# The file names follow the platform's own lists, whose release dates differ
# by cell group.
proc corner_liberty {corner} {
  global platform macro_liberty
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach pattern {
      AO_%s_%s_nldm_211120.lib.gz
      INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib
    } {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
    }
  }
  if {[dict exists $macro_liberty $corner]} {
    lappend files {*}[dict get $macro_liberty $corner]
  }
  return $files
}

# A session times one mode. With both modes loaded, OpenSTA crashed on the
# reference pins that the port budgets use once the tree is built, so shift
# gets a hold pass of its own after each functional repair. A script may set
# its mode and corners before sourcing this file.
if {![info exists mode]} {
  set mode $::env(FLOW_MODE)
}
if {![info exists corners]} {
  set corners {slow fast}
}
set kit_corners {slow SS typical TT fast FF}

suppress_message STA 1212
suppress_message STA 1111
# An entry of macro_liberty may carry -min or -max before its file: a view
# for hold or for setup alone.
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty [dict get $kit_corners $corner]] {
    read_liberty -corner $corner {*}$file
  }
}

# ------------------------------------------------------------------------------
# Timing margins
# ------------------------------------------------------------------------------
# Hold inside a block reads a few ps worse in flat timing at the top than in
# the block alone, so hold is repaired with 8 ps to spare.
set setup_margin 10
set hold_margin  8

# Repair stops at this share of the core, and five points higher once the
# layout is routed. Hardened blocks count in it.
if {![info exists max_utilization]} {
  set max_utilization 80
}

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------
set dont_use_patterns {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDFL*
  ICG*
  DHL*
  DLL*
  DFFHQx4*
  DFFHQN*
}

proc apply_dont_use {} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# The kit's HB delay cells hold more per area than buffers, so hold repair
# may use them. They stay barred elsewhere, or repair_design buffers long
# wires with them, the clock input's too.
proc repair_hold {utilization} {
  global hold_margin
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_timing -hold \
    -hold_margin        $hold_margin \
    -max_buffer_percent 20 \
    -max_utilization    $utilization \
    -verbose
  set_dont_use $delay_cells
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
proc read_constraints {} {
  global mode
  read_sdc $::env(SDC_[string toupper $mode])
}

proc read_parasitic_models {} {
  global platform
  source $platform/setRC.tcl
  # The platform's clock wire is an average at 51 ohm/um. The tree is routed
  # on M4 to M6, so it is estimated on M5 at 19 ohm/um.
  set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
# From the clock tree on (stage 4 and later) the SDC is read with the tree
# built, so that port budgets count from the registers' mean clock arrival.
# Cell padding, in sites on each cell's right, holds for every legalisation
# from placement to the route (see begin_routed_change). In run P4 (58%
# utilization) the first pass of the detailed router left most of its
# violations at cell pins on M2 (end-of-line keep-outs and spacing), so its
# cells keep a site apart.
set cell_padding [expr {[info exists ::env(CELL_PADDING)] ? $::env(CELL_PADDING) : 0}]

proc open_stage {stage} {
  global build_dir cell_padding
  set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
  read_db $build_dir/$stage.odb
  set row [lindex [[ord::get_db_block] getRows] 0]
  set ::site_width [[$row getSite] getWidth]
  set_placement_padding -global -right $cell_padding
  read_parasitic_models
  read_constraints
  apply_dont_use
  set ::stage_start [clock seconds]
}

proc save_stage {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  report_stage $stage
}

# Extracted parasitics where the stage has them, else the best estimate.
proc load_parasitics {stage} {
  global build_dir
  if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Midway between early and late arrival of a rising clock edge at a pin, in ps.
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {0.5e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times])}]
}

# The tree is named by its root net: the clock back through clock gates and
# buffers to a port or to the first other driver (the lclk mux).
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    set name   [$master getName]
    if {[string match ICG* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

# A chain of count buffers of a master ahead of one input pin, placed at the
# pin or offset from it by dx, with instances and nets named PREFIX_N and
# PREFIX_N_net.
proc insert_delay_chain {iterm count master prefix {dx 0}} {
  global delay_chain_count
  if {![info exists delay_chain_count($prefix)]} {
    set delay_chain_count($prefix) 0
  }
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x + $dx}]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name   ${prefix}_[incr delay_chain_count($prefix)]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Changes to a routed database
# ------------------------------------------------------------------------------
# New and moved cells are legalized, the nets on their pins lose their wires,
# and the routers fill those in again.
proc begin_routed_change {} {
  global routed_cells
  # On the routed database the padding is dropped, so that a resized or new
  # cell can take the free site beside it instead of pushing its neighbours
  # and their routed nets aside (run P6: two resizes under the padding moved
  # cells on 1,492 nets).
  set_placement_padding -global -left 0 -right 0
  set routed_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
}

# Only new and resized cells move: every other placed cell is locked while
# the change is legalized.
proc legalize_routed_change {} {
  global routed_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} {
      continue
    }
    if {[dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc end_routed_change {stage} {
  global routed_cells build_dir
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: [dict size $touched] nets rerouted"

  global_route -end_incremental
  set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
  set route_args [list -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    # The incremental route can stop on a pin without an access point on a
    # net that was not touched (DRT-1231, run P6, after two cells had been
    # resized). Every signal net is then routed again from its guides.
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "$stage: $message, so every signal net is routed again"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  count_route_violations $stage
}

# Violations that a route leaves are counted, and do not stop the stage: it
# writes its database, its summary gives route_violations, and the flow goes
# on to the layout, which sign-off's routing and drc checks judge. The
# router's report of the stage names each violation.
set ::route_violations ""
proc count_route_violations {stage} {
  set ::route_violations [detailed_route_num_drvs]
  if {$::route_violations > 0} {
    puts "$stage: the route leaves $::route_violations violations, which the stage's database keeps"
  }
}

# Extraction drops the router's patches from the wires in memory, so it runs
# only after the stage's database is written.
proc write_extraction {stage} {
  global platform build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------
proc report_stage {stage} {
  global build_dir design mode corners
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu        [$block getDbUnitsPerMicron]
  set cell_area  [expr {$cell_area / $dbu / $dbu}]
  set core       [$block getCoreArea]
  set core_area  [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  set seconds    [expr {[clock seconds] - $::stage_start}]

  set report [open $build_dir/reports/$stage.summary w]
  puts $report [format "%-24s %s" stage $stage]
  puts $report [format "%-24s %d" cells $cells]
  puts $report [format "%-24s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-24s %.2f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
  foreach corner $corners {
    foreach path_delay {max min} {
      set name  [expr {$path_delay eq "max" ? "setup" : "hold"}]_${mode}_$corner
      set wns   [sta::worst_slack -corner $corner -$path_delay]
      set tns   [sta::total_negative_slack -corner $corner -$path_delay]
      puts $report [format "%-24s %8.1f ps  tns %10.1f ps" $name $wns $tns]
    }
  }
  if {$::route_violations ne ""} {
    puts $report [format "%-24s %d" route_violations $::route_violations]
  }
  puts $report [format "%-24s %d" seconds $seconds]
  close $report
  puts [exec cat $build_dir/reports/$stage.summary]
}
