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

# The line-port partition, hardened once and placed eight times.
[[macro]]
name = "gmp_port"
lef  = "build/gmp_port/final/gmp_port.lef"
gds  = "build/gmp_port/final/gmp_port.gds"
lib  = { slow = "build/gmp_port/final/gmp_port_slow.lib", typical = "build/gmp_port/final/gmp_port_typical.lib", fast = "build/gmp_port/final/gmp_port_fast.lib" }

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
names  = ["pready"]
reason = "APB3 ready is tied to 1 because every access completes without wait states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["crst_n", "prst_n"]
to     = ["u_crst_sync.u_sync.stage1_q", "u_prst_sync.u_sync.stage1_q"]
modes  = ["func"]
reason = "the top's own reset_sync on cclk_int and on pclk_int"

[[crossing]]
scheme = "reset"
from   = ["crst_n", "prst_n"]
to     = ["u_crst_sync.u_sync.stage1_q", "u_prst_sync.u_sync.stage1_q"]
modes  = ["shift"]
reason = "in test both reset_sync run on tclk and still take the raw reset"

# The partitions' timing views give each raw reset pin a setup check on its
# domain's clock pin. The reset_sync behind it is checked in each partition's
# own sign-off.
[[crossing]]
scheme = "other"
from   = ["lrst*_n", "crst_n", "prst_n"]
to     = ["u_port*"]
reason = "raw resets into the partitions, which synchronize them inside"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_regs.counter_gray_q"]
reason = "CELL_COUNT and RING_DROPS as Gray codes, each bit through its own sync_cell"

# A partition's timing view is written in functional mode, so in shift its
# scan outputs carry no tclk arc and seem to come from no clock. Inside, they
# are driven by the last flop of a chain on tclk, which the partition's own
# shift mode times.
[[crossing]]
scheme = "other"
from   = ["u_port*.scan_out"]
to     = ["scan_out"]
modes  = ["shift"]
reason = "partition scan outputs, shifted on tclk inside the partition"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The bench steps lclk and pclk on the cclk grid to save simulation time, so
# the power workload asks for their own periods.
[power]
workload = "+test=workload +own_clocks"
