# ==============================================================================
# eco_route.tcl  The top's routed changes: new cells padded, local reroutes
# ==============================================================================
# Sourced after design.tcl and reroute.tcl by the top's ECO stages from
# 5_3_eco_electrical on. It replaces two procedures of design.tcl for those
# stages only; the partition's stages and the top's stages before
# 5_3_eco_electrical keep design.tcl's.
#
# Run T22 (floorplan of 9aceb64, 84% utilization after 5_3_eco) showed why.
# 5_3_eco_electrical placed its 24 slew buffers, 103 clock buffers and 151
# scan-branch buffers with no padding, since begin_routed_change drops it so
# that a resized cell keeps its site. The incremental route stopped on a
# scan input without an access point (DRT-1231 at
# u_slice0.g_queue[0].entry_q[1]/SI, beside a new buffer). The route of
# every signal net that end_routed_change then starts held at 101
# violations for 64 passes (M2 end-of-line keep-outs, shorts and spacing at
# cell pins in the slices' channel between bank A and bank B, and V4 to V6
# cut spacing over the partitions), and the second route of the named nets
# in reroute.tcl left 103.
#
# Here a new or resized cell keeps a free site on each side, as every cell
# keeps one on its right from placement on (CELL_PADDING), and a pin without
# an access point costs the wires of the nets on its own cell, which are
# routed again from their guides, not the wires of the whole design.

# New and resized cells (those whose master or location differs from
# begin_routed_change's record) get a site of padding on each side; every
# other placed cell is locked while they are legalized.
proc legalize_routed_change {} {
  global routed_cells
  set locked {}
  set padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $routed_cells $name]
        && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dpl::set_padding_inst $inst 1 1
      incr padded
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco_route: $padded new or resized cells legalized with a site on each side"
}

# The nets on the pins of every new, resized or moved cell lose their wires
# and are routed again. A pin without an access point (DRT-1231) costs the
# wires of the nets on its cell, up to max_access_rounds times; the stage
# then stops with the router's message.
set max_access_rounds 4

proc end_routed_change {stage} {
  global routed_cells build_dir max_access_rounds
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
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
  for {set round 0} {1} {incr round} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    # The router's error gives only its code; the pin is named in the
    # stage's log, which the logger has written by then.
    if {![string match *DRT-1231* $message] || $round >= $max_access_rounds} {
      error $message
    }
    set log [open $build_dir/logs/$stage.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins]} {
      error "$stage: $message, and the log names no pin"
    }
    set pin_name [lindex $pins end]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$stage: $message, and no cell $inst_name"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "$stage: $message; the $cleared routed nets on $inst_name are routed again"
  }
  count_route_violations $stage
}
