# ==============================================================================
# shift.sdc  gmp_ingress constraints in scan shift mode
# ==============================================================================

# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name tclk -period 10000.0 [get_ports tclk]

set_clock_uncertainty -setup 100 [get_clocks tclk]
set_clock_uncertainty -hold   10 [get_clocks tclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test mode: u_cclk_mux, u_pclk_mux and the partitions' lclk muxes all select
# tclk. scan_en stays a timed input so that both shift and capture paths are
# checked.
set_case_analysis 1 [get_ports test_mode]

# lclk0 to lclk7 reach only the partitions' lclk muxes, which test_mode = 1
# turns away. Hold them low so that the partitions' timing views, written in
# functional mode, do not show their lclk pins as unclocked clock pins.
set_case_analysis 0 [get_ports lclk*]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, which every corner reuses.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]

# ------------------------------------------------------------------------------
# Boundary drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports tclk]
set_load 5.0 [all_outputs]
set_load 5.0 [all_inputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Data ports on tclk
# ------------------------------------------------------------------------------
set outside [at_mean_arrival tclk]
set data_inputs [get_ports {line*_valid line*_slot[*] line*_data[*] line*_mfs line*_jc_valid line*_jc_slot[*] line*_jc_index[*] line*_jc[*]
                            cell_ready psel penable pwrite paddr[*] pwdata[*] scan_en scan_in[*]}]
set data_outputs [get_ports {cell_valid cell_data[*] prdata[*] pready pslverr scan_out[*]}]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min    0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min    0 $data_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# The raw resets stay asynchronous in test. Bound each to one tclk period into
# its reset_sync (crst_n and prst_n only into the top's), and drop hold
# because the pin has no clock.
set_max_delay -ignore_clock_latency -from [get_ports {lrst*_n crst_n prst_n}] 10000.0
set_false_path -hold -from [get_ports {lrst*_n crst_n prst_n}]
