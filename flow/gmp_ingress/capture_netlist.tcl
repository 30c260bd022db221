# ==============================================================================
# capture_netlist.tcl  Netlist and parasitics of a stage for flat timing
# ==============================================================================
# Writes INPUT_STAGE's netlist and its extraction, under the names that
# flat_timing.tcl reads from a final folder, into CAPTURE_DIR, so that
# capture_hold_table.tcl can time the stage flat before eco_capture.tcl.
# The netlist is written as final.tcl writes it: instances that share a
# net's name take a suffix, and taps, decaps and fillers stay out.

set corners {slow}
source $::env(COMMON_DIR)/design.tcl
set stage $::env(INPUT_STAGE)
set out   $::env(CAPTURE_DIR)
file mkdir $out

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/$design.v

# Extracted again after the renaming, so that the parasitics name the same
# instances as the netlist. The kit has one set of extraction rules, so the
# corners share one file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_slow.spef
foreach name {typical fast} {
  file copy -force $out/${design}_slow.spef $out/${design}_$name.spef
}
puts "capture_netlist: $stage written to $out"
