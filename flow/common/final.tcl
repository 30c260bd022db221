# ==============================================================================
# final.tcl  Final database, layout views and parasitics
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
# A level may add a stage after the shift ECO and name it in INPUT_STAGE.
open_stage [expr {[info exists ::env(INPUT_STAGE)] ? $::env(INPUT_STAGE) : "5_4_eco_shift"}]

# The padding holds up to the route only (see begin_routed_change), and the
# ECO's cells may stand next to their neighbours.
set_placement_padding -global -left 0 -right 0

# Verilog keeps instances and nets in one name space, and the top's memory
# clock buffers carry their output net's name (run T9), which sign-off's
# netlist reader refuses. Such an instance takes a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------
# The placer fills each gap with cells of its neighbours' threshold flavour,
# so every flavour in use gives its own fillers.
set fillers {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
save_stage 6_final

set final_dir $build_dir/final
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------
# Taps, decaps and fillers carry no logic and stay out of the netlist.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_def     $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share one
# extraction and differ only in their Liberty.
write_extraction 6_final
foreach name {slow typical fast} {
  file copy -force $build_dir/6_final.spef $final_dir/${design}_$name.spef
}

# ------------------------------------------------------------------------------
# Constraints for the views
# ------------------------------------------------------------------------------
# A timing model counts the SDC's driving cell into every arc of its clock
# port, so the views are written from copies without set_driving_cell.
foreach {variable suffix} {SDC_FUNC "" SDC_SHIFT _shift} {
  set source [open $::env($variable)]
  set target [open $final_dir/$design$suffix.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
