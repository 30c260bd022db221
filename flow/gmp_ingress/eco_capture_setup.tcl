# ==============================================================================
# eco_capture_setup.tcl  Setup at SS after the capture chains, on their wires
# ==============================================================================
# eco_capture.tcl judges setup while it builds its chains, but a net whose
# loads change loses its extracted parasitics, so it read the moved loads'
# nets without wire. On run T15 its own extraction afterwards read -166.9 ps
# at SS on the enables of u_slice7's queue clock gates, behind the chains
# on u_port7's wd_* outputs.
#
# This stage times SS alone on the extracted database, as sign-off does.
# On the worst path into each endpoint under wns_floor it finds the chain
# nearest the endpoint. A load of a chain with other loads goes back to the
# net that the chain taps, undelayed. A chain with that load alone loses
# delay cells at its head, one for each max_cell_delay ps that the path is
# short of the floor, or goes altogether when it has too few. The changed
# nets are rerouted and extracted again. A load so treated gives up all or
# part of its shift hold repair, which flat timing then reports.

set corners {slow}
source $::env(COMMON_DIR)/design.tcl
source $::env(COMMON_DIR)/reroute.tcl
source $::env(LEVEL_DIR)/eco_route.tcl
source $::env(LEVEL_DIR)/eco_lib.tcl
set input  $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)

# The worst setup slack that sign-off read on run T14 was +3.7 ps.
set wns_floor 3.0
# The longest delay of an HB4xp67 in a chain at SS with the 5% late derate
# (the kit's falling edge at 10 ps input slew and 2.88 fF: 99.5 ps), in ps.
set max_cell_delay 100.0

eco_open_extracted $input
puts [format "eco_capture_setup: %s at SS in func, setup slack %.2f ps, hold slack %.2f ps" \
        $input [sta::worst_slack -max] [sta::worst_slack -min]]

set block [ord::get_db_block]

# The loads of a chain's end cell
proc chain_loads {end_cell} {
  set loads {}
  foreach iterm [[[$end_cell findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $end_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The chain's cells from its end to its head
proc chain_cells {end_cell} {
  set cells [list $end_cell]
  set cell  $end_cell
  while {1} {
    set driver ""
    foreach iterm [[[$cell findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match capture_hold_* [$driver getName]]} {
      return $cells
    }
    lappend cells $driver
    set cell $driver
  }
}

# The net that a chain taps: the input of the cell at its head
proc tapped_net {end_cell} {
  return [[[lindex [chain_cells $end_cell] end] findITerm A] getNet]
}

# Chains to change, found on the worst path into each endpoint under the
# floor: for each end cell, its load on the path and the worst slack.
set found_chains [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -slack_max $wns_floor \
                    -group_path_count 5000 -endpoint_path_count 1] {
  incr endpoints
  set slack [sta::time_sta_ui [$path_end slack]]
  set pins  [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  set found 0
  # The pins run from the endpoint back, so the first chain output met is
  # the output of a chain's end cell, and the pin before it is its load.
  for {set i 1} {$i < [llength $pins]} {incr i} {
    if {[regexp {^(capture_hold_\d+)/Y$} [lindex $pins $i] -> cell_name]} {
      set load_name [lindex $pins [expr {$i - 1}]]
      dict set found_chains $cell_name loads $load_name 1
      if {![dict exists $found_chains $cell_name slack] || $slack < [dict get $found_chains $cell_name slack]} {
        dict set found_chains $cell_name slack $slack
      }
      set found 1
      puts [format "eco_capture_setup: %-55s %7.2f ps, through %s to %s" \
              [get_full_name [$path_end pin]] $slack $cell_name $load_name]
      break
    }
  }
  if {!$found} {
    puts [format "eco_capture_setup: %-55s %7.2f ps, through no capture chain" \
            [get_full_name [$path_end pin]] $slack]
  }
}
puts "eco_capture_setup: $endpoints endpoints under $wns_floor ps, behind [dict size $found_chains] chains"

set db_insts [eco_db_insts]
begin_routed_change
set moved   0
set trimmed 0
set removed 0
set rewired [dict create]
dict for {cell_name entry} $found_chains {
  set end_cell [$block findInst $cell_name]
  if {$end_cell eq "NULL"} {
    error "eco_capture_setup: no cell $cell_name"
  }
  set target   [tapped_net $end_cell]
  set end_net  [[$end_cell findITerm Y] getNet]
  set on_path  [dict keys [dict get $entry loads]]
  set others   [expr {[llength [chain_loads $end_cell]] - [llength $on_path]}]
  dict set rewired [$target getName] $target
  if {$others > 0} {
    # The loads on the paths go back to the tapped net.
    foreach load_name $on_path {
      if {![regexp {^(.*)/([^/]+)$} $load_name -> inst_name pin_name] || ![dict exists $db_insts $inst_name]} {
        error "eco_capture_setup: no instance for the load $load_name"
      }
      set load [[dict get $db_insts $inst_name] findITerm $pin_name]
      $load disconnect
      $load connect $target
      incr moved
    }
    dict set rewired [$end_net getName] $end_net
    puts "eco_capture_setup: $cell_name gives [llength $on_path] of its loads back to [$target getName]"
    continue
  }
  # The chain serves the path alone: delay cells come off its head.
  set cells [chain_cells $end_cell]
  set count [expr {int(ceil(($wns_floor - [dict get $entry slack]) / $max_cell_delay))}]
  if {$count >= [llength $cells]} {
    foreach load [chain_loads $end_cell] {
      $load disconnect
      $load connect $target
    }
    foreach cell $cells {
      set net [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    incr removed
    puts "eco_capture_setup: $cell_name and its [expr {[llength $cells] - 1}] delay cells removed"
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    set head  [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    set link  [[$head findITerm Y] getNet]
    set next  [[lindex $cells end] findITerm A]
    odb::dbInst_destroy $head
    $next disconnect
    $next connect $target
    odb::dbNet_destroy $link
  }
  incr trimmed
  puts "eco_capture_setup: $cell_name loses $count delay cells, [expr {[llength $cells] - 1}] left"
}
# A net whose loads changed loses its wires, so that the router joins them
# again.
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_capture_setup: $moved loads moved back, $trimmed chains shortened, $removed chains removed, [dict size $rewired] nets rewired"

if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "eco_capture_setup: dry run ends"
  exit
}
legalize_routed_change
end_routed_change_checked $output
eco_finish $output eco_capture_setup
if {[sta::worst_slack -max] < $wns_floor} {
  puts [format "eco_capture_setup: setup at SS still under %.1f ps after the stage" $wns_floor]
}
