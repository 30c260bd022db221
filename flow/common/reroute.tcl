# ==============================================================================
# reroute.tcl  A second detailed route after an ECO's route left violations
# ==============================================================================
# Run T12's first ECO inserted 218 slew buffers and rerouted 3,532 nets, and
# the incremental route then held at 155 violations for 60 passes (cut
# spacing, end-of-line and shorts on V5 and V6 along the partition column's
# east edge), with every other wire fixed around them. The nets that the
# router's report names lose their wires and are routed again once from
# their guides; a violation left after that stops the stage as before.

proc end_routed_change_checked {stage} {
  global build_dir
  if {![catch {end_routed_change $stage} message]} {
    return
  }
  if {![string match "*the rerouted design has * violations*" $message]} {
    error $message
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
    error "$stage: $message, and the report names no net"
  }
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "$stage: $message; $cleared of the [dict size $names] nets that the report names are routed again"
  detailed_route -output_drc $build_dir/reports/${stage}_drc_2.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "$stage: the second route left [detailed_route_num_drvs] violations"
  }
}
