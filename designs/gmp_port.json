{
  "top": "gmp_port",
  "files": [
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/port/line_input.sv",
    "rtl/port/slot_lookup.sv",
    "rtl/port/jc_check.sv",
    "rtl/port/gmp_decide.sv",
    "rtl/port/phase_count.sv",
    "rtl/port/byte_pack.sv",
    "rtl/port/cell_segment.sv",
    "rtl/port/cross_fifo.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/gmp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 0.9298, "target_ns": 0.9298},
    {"port": "cclk", "period_ns": 1.000,  "target_ns": 1.000},
    {"port": "pclk", "period_ns": 4.000,  "target_ns": 4.000},
    {"port": "tclk", "period_ns": 10.00,  "target_ns": 10.00}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "crst_n", "active": "low", "sync": true},
    {"port": "prst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gmp_ingress_tb",
    "files": [
      "rtl/common/bank_ram.sv",
      "rtl/common/stamp_ram.sv",
      "rtl/common/kept_flop.sv",
      "rtl/top/ring_slice.sv",
      "rtl/top/cell_out.sv",
      "rtl/top/ingress_regs.sv",
      "rtl/top/gmp_ingress.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/gmp_bench_model.sv",
      "tb/gmp_ingress_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload +period_ns=1.000", "+test=latency +period_ns=1.000", "+test=multislot +period_ns=1.000", "+test=jc_errors +period_ns=1.000", "+test=multiframe +period_ns=1.000", "+test=backpressure +period_ns=1.000", "+test=overflow +period_ns=1.000", "+test=apb +period_ns=1.000", "+test=reset_line +period_ns=1.000", "+test=reset_core +period_ns=1.000", "+test=reset_apb +period_ns=1.000", "+test=workload_skew +period_ns=1.000"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gmp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/gmp_port/config.mk", "sdc": ["constraints/gmp_port/func.sdc", "constraints/gmp_port/shift.sdc"]},
  "goal": {"figure": "bench_cell_load_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
