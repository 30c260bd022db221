# ==============================================================================
# floorplan.tcl  Netlist, scan flops, outline, pins and taps
# ==============================================================================

source $::env(COMMON_DIR)/design.tcl
set ::stage_start [clock seconds]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source $common_dir/scan_swap.tcl

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------
source $level_dir/floorplan.tcl
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $level_dir/pins.tcl

# ------------------------------------------------------------------------------
# Well taps
# ------------------------------------------------------------------------------
# A 25 um pitch keeps every cell well inside the kit's 30 um tap distance.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Constraints and save
# ------------------------------------------------------------------------------
read_parasitic_models
read_constraints
apply_dont_use
save_stage 2_1_floorplan
