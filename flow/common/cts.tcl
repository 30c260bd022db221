# ==============================================================================
# cts.tcl  Clock trees
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
open_stage 3_place
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------
# Synthesis maps each clock mux to the weakest AO21, which took 88 ps at slow
# to drive the root of a tree of 9,000 flops. Every gate that a clock port
# drives is raised to its x2 LVT form.
foreach port [get_ports -quiet {lclk cclk pclk tclk}] {
  set net [[ord::get_db_block] findNet [get_name $port]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(AO|OA|AND|OR)(\w*)x1_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> family inputs]} {
      $inst swapMaster [[ord::get_db] findMaster ${family}${inputs}x2_ASAP7_75t_L]
      puts "cts: clock gate [$inst getName] raised to ${family}${inputs}x2_ASAP7_75t_L"
    }
  }
}

# ------------------------------------------------------------------------------
# Clock pin buffers
# ------------------------------------------------------------------------------
# The outside BUFx2 of the lclk and tclk pins drove about 110 um of wire each
# to the clock mux, which placement leaves among its sinks. The tclk slew at
# the mux was 352 ps (320 allowed), and the lclk wire cost 101 ps of
# insertion. A BUFx16f beside each pin takes the wire over, and the muxes go
# to the middle of the core, where the trees' roots will be.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffer  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set middle_x    [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y    [expr {[$core yMin] + (([$core dy] / 2) / $site_height) * $site_height}]

foreach clock {lclk cclk pclk tclk} {
  set clock_pin   [$block findBTerm $clock]
  set clock_net   [$clock_pin getNet]
  set clock_loads [$clock_net getITerms]
  set buffered    [odb::dbNet_create $block ${clock}_buffered]
  $buffered setSigType CLOCK
  foreach iterm $clock_loads {
    $iterm disconnect
    $iterm connect $buffered
    set gate [$iterm getInst]
    $gate setLocation $middle_x $middle_y
    # The gate's select comes through an inverter that placement put beside
    # the test_mode pin, 108 um away, so that cell follows the gate.
    foreach input [$gate getITerms] {
      set net [$input getNet]
      if {$net eq "NULL" || [$input isOutputSignal] || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          [$other getInst] setLocation $middle_x $middle_y
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $pin_buffer ${clock}_pin_buffer]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $buffered

  set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$pin_buffer getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $site_height)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $site_height) * $site_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# LVT buffers took 130 ps off the lclk insertion of an RVT tree of the same
# shape, for a few hundred cells.
#
# The tree builder's default rule gives the trees' root nets double spacing.
# In run P4 clock nets, 2% of all nets, took part in 3,067 of the detailed
# router's 14,734 first-pass violations (21%), so the trees route on the
# default rule. With this and the cell padding (flow/common/design.tcl) the
# router's first pass took 8 minutes instead of 77 (run P6).
clock_tree_synthesis \
  -root_buf               BUFx16f_ASAP7_75t_L \
  -buf_list               {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr              none \
  -repair_clock_nets
detailed_placement
check_placement -verbose

save_stage 4_1_cts
