# ==============================================================================
# gmp_port.toml  Sign-off configuration of the gmp_port partition
# ==============================================================================

include = "signoff/gmp_port.limits.toml"
design  = "designs/gmp_port.json"

[files]
synth = "build/gmp_port/synth.v"
odb   = "build/gmp_port/6_final.odb"
gds   = "build/gmp_port/final/gmp_port.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gmp_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gmp_port/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The partition holds no SRAM, but the top's testbench that tests it in place
# does. The kit's models are wrong for both, so the project's own stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The partitions stack in the top's west column, so the line pins sit on the
# block's west edge. The framer's 370 ps at the top's pins grows by 30 ps for
# the top's port buffer and the abutting wire.
[[timing.port]]
name      = ["line*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
against   = "mean"

# wd_ready comes from a register of ring slice p, east of bank A (16.7 um
# wide), which leaves the partition 670 ps of the 973 ps cclk budget for the
# FIFO pop and the output-register load.
[[timing.port]]
name      = ["wd_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
against   = "mean"

# The word leaves cclk flops at the east edge and crosses bank A to ring slice
# p, which decodes the cell location and word index into bank select and
# pending state before its registers. Half the period goes to the top.
[[timing.port]]
name      = ["wd_*"]
modes     = ["func"]
output_ns = [0.0, 0.500]
against   = "mean"

# The APB slice is decoded in ingress_regs from the top's north pins, which the
# top budgets at 1.8 ns. Routing from the north edge down to port 0 (about
# 400 um) and the decode or read mux add up to 0.6 ns each way.
[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
against   = "mean"

# crst_n leaves the last stage of the top's u_crst_sync and may cross the whole
# die, about 800 um, to the partition's east edge. Half the period goes to the
# top, as for the word. The partition keeps 473 ps of the 973 ps cclk budget
# to spread the reset over the crossing FIFO's flush, which takes about 285 ps
# with setup in the synthesized netlist, before placement.
[[timing.port]]
name      = ["crst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
against   = "mean"

# prst_n leaves the top's u_prst_sync on the same route. That is twice the
# APB slice's 400 um to port 0, for which 0.6 ns is budgeted, so 1.0 ns,
# which leaves port_regs 2.88 ns of the pclk period.
[[timing.port]]
name      = ["prst_n"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
against   = "mean"

# The tester's 4 ns at the top's north pins plus up to 1 ns of routing and
# port buffers across the top to the partition's east edge.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
against   = "mean"

# Every other data port in shift, as at the top.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "mean"

# Every port, clocks included: outside driver and load, as at the top.
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches four chains after synthesis, while the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the flow places where a scan chain passes from one clock tree to the next"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["pready"]
reason = "APB3 ready is tied to 1 because every access completes without wait states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# crst_n and prst_n come synchronized from the top and are timed inputs.
[[crossing]]
scheme = "reset"
from   = ["lrst_n"]
modes  = ["func"]
reason = "the raw line reset enters u_lrst_sync, the reset_sync of lclk"

[[crossing]]
scheme = "reset"
from   = ["lrst_n"]
modes  = ["shift"]
reason = "in test u_lrst_sync runs on tclk and still takes the raw line reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cross_fifo.write_gray", "u_cross_fifo.read_gray"]
reason = "FIFO pointers as Gray codes, each bit through its own sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cross_fifo.clear_request", "u_cross_fifo.clear_ack", "u_cross_fifo.line_clear_pending"]
reason = "four-phase request and acknowledge of the cell-path clear, and the line side's clear cause"

# enable_launch is CTRL.ENABLE held low until the slot map is released after
# a pclk reset (interface specification, section 9.4).
[[crossing]]
scheme = "synchroniser"
from   = ["u_port_regs.enable_launch", "u_port_regs.u_enable_sync.q", "u_cross_fifo.flushing"]
reason = "levels: CTRL.ENABLE into lclk, and LINE_ENABLED and FLUSHING back into pclk for STATUS"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port_regs.hold_request", "u_port_regs.hold_ack", "u_port_regs.hold_clear"]
reason = "request and acknowledge toggles of the error counters' hold register, and the line reset's clear of their pclk copy"

[[crossing]]
scheme = "qualified"
from   = ["u_port_regs.count_hold"]
to     = ["u_port_regs.count_read", "u_port_regs.prdata"]
reason = "error counters, held in lclk from a request until its acknowledge and taken in pclk, into the copy and into read data, only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cross_fifo.storage"]
to     = ["u_cross_fifo.wd_entry"]
reason = "FIFO words, loaded into the output register only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_port_regs.slot_active", "u_port_regs.slot_first"]
reason = "the slot map is written only while the port and its line side are disabled, and read only while the synchronized enable is set"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The bench steps lclk and pclk on the cclk grid to save simulation time, so
# the power workload asks for their own periods.
[power]
workload = "+test=workload +own_clocks +period_ns=1.000"
