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
# Trees
# ------------------------------------------------------------------------------
# LVT buffers took 130 ps off the lclk insertion of an RVT tree of the same
# shape, for a few hundred cells.
clock_tree_synthesis \
  -root_buf               BUFx16f_ASAP7_75t_L \
  -buf_list               {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement
check_placement -verbose

save_stage 4_1_cts
