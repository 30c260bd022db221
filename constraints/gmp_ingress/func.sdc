# ==============================================================================
# func.sdc  gmp_ingress constraints in functional mode
# ==============================================================================

# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name lclk$port -period 929.8 [get_ports lclk$port]
}
create_clock -name cclk -period 1000.0 [get_ports cclk]
create_clock -name pclk -period 4000.0 [get_ports pclk]

set_clock_uncertainty -setup  28 [get_clocks lclk*]
set_clock_uncertainty -setup  27 [get_clocks cclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold   10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: test_mode = 0 steers cclk and pclk through u_cclk_mux and
# u_pclk_mux and lclk through each partition's mux, and scan_en = 0 keeps every
# scan mux and clock-gate test enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {lclk* cclk pclk tclk}]
set_load 5.0 [all_outputs]
set_load 5.0 [all_inputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Line interfaces on lclk0 to lclk7, west edge
# ------------------------------------------------------------------------------
foreach port {0 1 2 3 4 5 6 7} {
    set outside [at_mean_arrival lclk$port]
    set line_inputs [get_ports line${port}_*]
    set_input_delay {*}$outside -max 370 $line_inputs
    set_input_delay {*}$outside -min   0 $line_inputs
}

# ------------------------------------------------------------------------------
# Cell bus on cclk, east edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival cclk]
set cell_outputs [get_ports {cell_valid cell_data[*]}]
set_input_delay  {*}$outside -max 455 [get_ports cell_ready]
set_input_delay  {*}$outside -min   0 [get_ports cell_ready]
set_output_delay {*}$outside -max 455 $cell_outputs
set_output_delay {*}$outside -min   0 $cell_outputs

# ------------------------------------------------------------------------------
# APB3 on pclk, north edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$outside -max 1800 $apb_inputs
set_input_delay  {*}$outside -min    0 $apb_inputs
set_output_delay {*}$outside -max 1800 $apb_outputs
set_output_delay {*}$outside -min    0 $apb_outputs

# ------------------------------------------------------------------------------
# Asynchronous and test inputs
# ------------------------------------------------------------------------------
# Each raw reset enters one reset_sync: lrst<p>_n in partition p, crst_n and
# prst_n in u_crst_sync and u_prst_sync of the top, whose outputs reset the
# partitions as timed cclk and pclk signals. Bound each raw pin to one period
# of its domain, and drop hold because the pin has no clock.
foreach port {0 1 2 3 4 5 6 7} {
    set_max_delay -ignore_clock_latency -from [get_ports lrst${port}_n] 929.8
}
set_max_delay -ignore_clock_latency -from [get_ports crst_n] 1000.0
set_max_delay -ignore_clock_latency -from [get_ports prst_n] 4000.0
set_false_path -hold -from [get_ports {lrst*_n crst_n prst_n}]

# The scan ports only meet scan-mux inputs that scan_en = 0 leaves unselected,
# so they carry nothing here. The bound is the 6 ns that shift mode leaves the
# chain ends inside the tclk period, because a chain end in a partition also
# crosses the die to the north edge and a line period is too short for that.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 6000.0
set_max_delay -ignore_clock_latency -to   [get_ports scan_out*] 6000.0
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# The top's own logic crosses only in the handshake of CELL_COUNT and
# RING_DROPS. The hold register and its request go to pclk and the acknowledge
# returns to cclk, each bit into a sync_cell or into registers that take the
# held value. pclk takes the hold register two edges after the request, but
# the bound is one cclk period, because the quiet time in ingress_regs after a
# core reset counts on the request arriving within it. Hold is not checked,
# because the first stage resolves it and the held value is steady.
set_max_delay -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks pclk] 1000.0
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks cclk] 1000.0
set_false_path -hold -from [get_clocks cclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cclk]
