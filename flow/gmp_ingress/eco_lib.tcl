# ==============================================================================
# eco_lib.tcl  Procedures shared by the top's one-corner ECO stages
# ==============================================================================
# Sourced after design.tcl by eco_corners.tcl and eco_corners_fast.tcl.
# The older ECO stages (eco_skew.tcl, eco_hold.tcl, eco_scan_hold.tcl) keep
# their own copies of some of these, since changing them would change their
# stage inputs and rerun them.

# open_stage with the stage's extraction read before the SDC. open_stage
# reads the SDC first, so at_mean_arrival chooses its reference register
# from arrivals without wire delay: on 5_7_eco_scan_hold of run T13 the flow
# counted cclk's port budgets from u_slice5.g_queue[32].entry_q[0] (late
# arrival 896.6 ps at SS), sign-off from u_slice7.g_queue[27].entry_q[4]
# (924.3 ps in both). The extraction is read again after the SDC, since a
# load set after it is timed wrongly until then (signoff help timing).
proc eco_open_extracted {stage} {
  global build_dir cell_padding
  set spef $build_dir/$stage.spef
  if {![file exists $spef]} {
    error "eco_open_extracted: $stage has no extraction ($spef)"
  }
  set ::clock_tree_built 1
  read_db $build_dir/$stage.odb
  set row [lindex [[ord::get_db_block] getRows] 0]
  set ::site_width [[$row getSite] getWidth]
  set_placement_padding -global -right $cell_padding
  read_parasitic_models
  read_spef $spef
  read_constraints
  apply_dont_use
  read_spef $spef
  set ::stage_start [clock seconds]
}

# Database instances by their timing names (the database keeps the
# backslash escapes of the netlist's names).
proc eco_db_insts {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [string map {\\ ""} [$inst getName]] $inst
  }
  return $found
}

# Endpoints under a slack, worst first: a list of {pin_name slack_ps}.
proc eco_endpoints {path_delay slack_max {count 5000}} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $slack_max \
                      -group_path_count $count -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] \
                        [get_property $path_end slack]]
  }
  return [lsort -real -index 1 $found]
}

# PREFIX_N with the smallest N for which neither an instance PREFIX_N nor a
# net PREFIX_N_net exists. A stage script that runs on more than one stage
# (eco_corners.tcl for 5_8 and 5_12) names its cells so, since the database
# refuses an instance whose name is taken.
proc eco_free_name {prefix} {
  set block  [ord::get_db_block]
  set number 0
  while {[$block findInst ${prefix}_[incr number]] ne "NULL"
         || [$block findNet ${prefix}_${number}_net] ne "NULL"} {}
  return ${prefix}_$number
}

# One cell of a master in front of an input pin, on a signal net of its own,
# placed at the pin or at the point given; legalize_routed_change moves it
# to a free site.
proc eco_insert_cell {iterm master name {at {}}} {
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  if {[llength $at] == 2} {
    lassign $at x y
  } else {
    lassign [$iterm getAvgXY] ok x y
  }
  set cell   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $iterm connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Undo eco_insert_cell.
proc eco_remove_cell {cell} {
  set input  [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# The library cells of a cell's function that the flow may use, by the kit's
# naming (stem, drive and threshold flavour: NOR2x1p5_ASAP7_75t_SL has the
# stem NOR2). Delay cells (HB) and sequential cells other than the scan flop
# have no stem here.
proc eco_alternatives {lib_cell_name} {
  global dont_use_patterns
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]*)(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} $lib_cell_name -> stem]} {
    return {}
  }
  if {[string match HB* $stem] || ([string match *DFF* $stem] && ![string match SDFH $stem])} {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells */${stem}x*_ASAP7_75t_*] {
    set name [get_property $lib_cell name]
    if {![regexp "^${stem}x\[0-9\]*(p\[0-9\]+)?f?_ASAP7_75t_(R|L|SL)\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && $name ne $lib_cell_name && [lsearch $found $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

# The stage's tail: database, extraction, and the slack after extraction.
proc eco_finish {stage label} {
  global build_dir
  save_stage $stage
  write_extraction $stage
  read_spef $build_dir/$stage.spef
  puts [format "%s: after extraction, setup slack %.1f ps, hold slack %.1f ps" \
          $label [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
}
