# ==============================================================================
# reroute.tcl  A second detailed route after an ECO's route left violations
# ==============================================================================
# An incremental route can hold at its violations for every pass, with every
# other wire fixed around them. The nets that the router's report names then
# lose their wires and are routed again once from their guides. What that
# route leaves is counted (count_route_violations in design.tcl) and kept.

proc end_routed_change_checked {stage} {
  global build_dir
  end_routed_change $stage
  if {$::route_violations == 0} {
    return
  }
  set file [open $build_dir/reports/${stage}_drc.rpt]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  if {[dict size $names] == 0} {
    error "$stage: the route left $::route_violations violations, and the report names no net"
  }
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "$stage: the route left $::route_violations violations; $cleared of the [dict size $names] nets that the report names are routed again"
  detailed_route -output_drc $build_dir/reports/${stage}_drc_2.rpt -verbose 1
  count_route_violations $stage
}
