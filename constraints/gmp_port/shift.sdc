# ==============================================================================
# shift.sdc  gmp_port constraints in scan shift mode
# ==============================================================================

# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# In shift u_lclk_mux, u_cclk_mux and u_pclk_mux all take the tclk pin, so
# lclk, cclk and pclk carry nothing.
create_clock -name tclk -period 10000.0 [get_ports tclk]

set_clock_uncertainty -setup 100 [get_clocks tclk]
set_clock_uncertainty -hold   10 [get_clocks tclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test mode: the three clock muxes select tclk for every flop. scan_en stays a
# timed input so that both shift and capture paths are checked.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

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

# The tester's 4 ns at the top's north pins plus up to 1 ns across the top to
# the partition's east edge.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

set data_inputs [get_ports {line_valid line_slot[*] line_data[*] line_mfs line_jc_valid line_jc_slot[*] line_jc_index[*] line_jc[*]
                            wd_ready psel penable pwrite paddr[*] pwdata[*] crst_n prst_n}]
set data_outputs [get_ports {wd_valid wd_data[*] wd_trib[*] wd_cell[*] wd_index[*] wd_wrap wd_seq[*] wd_stamp[*] wd_flush
                             prdata[*] pready pslverr}]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min    0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min    0 $data_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# The raw line reset stays asynchronous in test. Bound it to one tclk period
# into u_lrst_sync, and drop hold because the pin has no clock.
set_max_delay -ignore_clock_latency -from [get_ports lrst_n] 10000.0
set_false_path -hold -from [get_ports lrst_n]
