# ==============================================================================
# gmp_ingress.toml  Sign-off configuration of the gmp_ingress top
# ==============================================================================

include = "signoff/gmp_ingress.limits.toml"
design  = "designs/gmp_ingress.json"

[files]
synth = "build/gmp_ingress/synth.v"
odb   = "build/gmp_ingress/6_final.odb"
gds   = "build/gmp_ingress/final/gmp_ingress.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gmp_ingress/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gmp_ingress/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's fakeram_256x64 model ORs a write into the old word, and its
# fakeregfile_32x46 model does not compile, so both run on the project's own.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# The line-port partition, hardened once and placed eight times. Sign-off
# reads one view a corner, and a view holds one clock-to-output table an arc:
# SS reads the model, whose arcs give the latest arrival (setup binds there),
# TT and FF the _min views, which give the earliest (hold binds there; setup
# at TT and FF passed T11c by 152 and 232 ps, more than the 7 to 19 ps by
# which the _min views are earlier). Flat timing judges both sides at SS.
[[macro]]
name = "gmp_port"
lef  = "build/gmp_port/final/gmp_port.lef"
gds  = "build/gmp_port/final/gmp_port.gds"
lib  = { slow = "build/gmp_port/final/gmp_port_slow.lib", typical = "build/gmp_port/final/gmp_port_typical_min.lib", fast = "build/gmp_port/final/gmp_port_fast_min.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's own six chains after synthesis, while the RTL passes chains 0 to 31 through to the partitions, leaves scan_in[37:32] unread and ties scan_out[37:32] low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the flow places where a scan chain passes from one clock tree to the next"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
          "cell_data[456]", "cell_data[457]", "cell_data[458]", "cell_data[459]", "cell_data[460]", "cell_data[461]",
          "cell_data[462]", "cell_data[463]", "cell_data[464]", "cell_data[465]", "cell_data[466]", "cell_data[467]",
          "cell_data[468]", "cell_data[469]", "cell_data[470]", "cell_data[471]", "cell_data[472]", "cell_data[473]",
          "cell_data[474]", "cell_data[475]", "cell_data[476]", "cell_data[477]", "cell_data[478]", "cell_data[479]",
          "cell_data[503]",
]
reason = "bit 7 of byte 1 and bytes 4 to 6 of a cell header are 0 by the cell format (interface specification, section 6.1)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["crst_n", "prst_n"]
to     = ["u_crst_sync.u_sync.stage1_q", "u_prst_sync.u_sync.stage1_q"]
modes  = ["func"]
reason = "the block's one reset_sync on cclk_int and on pclk_int, whose outputs also reset the partitions"

[[crossing]]
scheme = "reset"
from   = ["crst_n", "prst_n"]
to     = ["u_crst_sync.u_sync.stage1_q", "u_prst_sync.u_sync.stage1_q"]
modes  = ["shift"]
reason = "in test both reset_sync run on tclk and still take the raw reset"

# The partitions' timing views give each raw line reset pin a setup check on
# its lclk pin. The reset_sync behind it is checked in each partition's own
# sign-off. crst_n and prst_n reach the partitions only through u_crst_sync
# and u_prst_sync.
[[crossing]]
scheme = "other"
from   = ["lrst*_n"]
to     = ["u_port*"]
reason = "raw line resets into the partitions, which synchronize them inside"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_regs.hold_request_q", "u_ingress_regs.hold_ack_q", "u_ingress_regs.hold_clear_q"]
reason = "request and acknowledge toggles of the hold register of CELL_COUNT and RING_DROPS, and the core reset's clear of their pclk copy"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_regs.counter_hold_q"]
to     = ["u_ingress_regs.counter_read_q", "u_ingress_regs.top_rdata_q"]
reason = "CELL_COUNT and RING_DROPS, held in cclk from a request until its acknowledge and taken in pclk, into the copy and into read data, only while the synchronized request differs from the acknowledge"

# In func the scan inputs are untimed (scan_en holds every scan mux on its
# functional input), so each partition's chain input seems to come from no
# clock.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "scan inputs into the partitions' first chain flops, which scan_en keeps off in func"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The bench steps lclk and pclk on the cclk grid to save simulation time, so
# the power workload asks for their own periods.
[power]
workload = "+test=workload +own_clocks"
