# ==============================================================================
# func.sdc  gmp_port constraints in functional mode
# ==============================================================================

# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name lclk -period  929.8 [get_ports lclk]
create_clock -name cclk -period 1000.0 [get_ports cclk]
create_clock -name pclk -period 4000.0 [get_ports pclk]

set_clock_uncertainty -setup  28 [get_clocks lclk]
set_clock_uncertainty -setup  27 [get_clocks cclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold   10 [get_clocks {lclk cclk pclk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: test_mode = 0 steers lclk, cclk and pclk through their muxes,
# and scan_en = 0 keeps every scan mux and clock-gate test enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Boundary drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {lclk cclk pclk tclk}]
set_load 5.0 [all_outputs]
set_load 5.0 [all_inputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Line interface on lclk, west edge
# ------------------------------------------------------------------------------
# The framer's 370 ps at the block's west pins plus 30 ps for the top's port
# buffer and the abutting wire to the partition pin.
set outside [at_mean_arrival lclk]
set line_inputs [get_ports {line_valid line_slot[*] line_data[*] line_mfs line_jc_valid line_jc_slot[*] line_jc_index[*] line_jc[*]}]
set_input_delay {*}$outside -max 400 $line_inputs
set_input_delay {*}$outside -min   0 $line_inputs

# ------------------------------------------------------------------------------
# Word interface on cclk, east edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival cclk]
set word_outputs [get_ports {wd_valid wd_data[*] wd_trib[*] wd_cell[*] wd_index[*] wd_wrap wd_seq[*] wd_stamp[*] wd_flush}]
set_input_delay  {*}$outside -max 300 [get_ports wd_ready]
set_input_delay  {*}$outside -min   0 [get_ports wd_ready]
set_output_delay {*}$outside -max 500 $word_outputs
set_output_delay {*}$outside -min   0 $word_outputs

# ------------------------------------------------------------------------------
# APB slice on pclk, east edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$outside -max 2400 $apb_inputs
set_input_delay  {*}$outside -min    0 $apb_inputs
set_output_delay {*}$outside -max 2400 $apb_outputs
set_output_delay {*}$outside -min    0 $apb_outputs

# ------------------------------------------------------------------------------
# Resets from the top on cclk and pclk, east edge
# ------------------------------------------------------------------------------
# Both leave the last stage of a reset_sync of the top and may cross the whole
# die (about 800 um) to reach the partition.
set outside [at_mean_arrival cclk]
set_input_delay {*}$outside -max 500 [get_ports crst_n]
set_input_delay {*}$outside -min   0 [get_ports crst_n]

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 1000 [get_ports prst_n]
set_input_delay {*}$outside -min    0 [get_ports prst_n]

# ------------------------------------------------------------------------------
# Asynchronous and test inputs
# ------------------------------------------------------------------------------
# The raw line reset enters u_lrst_sync. Bound the wire to its first stage to
# one lclk period, and drop hold because the pin has no clock.
set_max_delay -ignore_clock_latency -from [get_ports lrst_n] 929.8
set_false_path -hold -from [get_ports lrst_n]

# The scan ports only meet scan-mux inputs that scan_en = 0 leaves unselected,
# so they carry nothing here. A bound of one line period keeps the chain ends
# timed without a functional budget.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 929.8
set_max_delay -ignore_clock_latency -to   [get_ports scan_out*] 929.8
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# Every crossing goes through sync_cell or is qualified by a synchronized
# signal, so hold is not checked across clocks.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks {cclk pclk}]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks {lclk pclk}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {lclk cclk}]

# The FIFO's Gray pointers, the clear handshake and the FIFO storage read on
# cclk. Each Gray bus must settle within one lclk period, the faster of the two
# clocks, or the far side can see two steps at once.
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cclk] 929.8
set_max_delay -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks lclk] 929.8

# The error counters' hold register and its request toggle, and LINE_ENABLED
# into its STATUS synchronizer. pclk takes the hold register two edges after
# the request, but the bound stays at one lclk period, because the quiet time
# in port_regs after a line reset counts on the request arriving within it.
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks pclk] 929.8

# CTRL.ENABLE and the counters' acknowledge into their synchronizers, and the
# slot map, which the line side reads only while the synchronized enable is
# set. One lclk period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks lclk] 929.8

# The FIFO's flushing flag into its STATUS synchronizer. One cclk period.
set_max_delay -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks pclk] 1000.0
