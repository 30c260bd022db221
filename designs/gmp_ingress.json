{
  "top": "gmp_ingress",
  "files": [
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/bank_ram.sv",
    "rtl/common/stamp_ram.sv",
    "rtl/port/line_input.sv",
    "rtl/port/slot_lookup.sv",
    "rtl/port/jc_check.sv",
    "rtl/port/gmp_decide.sv",
    "rtl/port/phase_count.sv",
    "rtl/port/byte_pack.sv",
    "rtl/port/cell_segment.sv",
    "rtl/port/cross_fifo.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/gmp_port.sv",
    "rtl/common/kept_flop.sv",
    "rtl/top/ring_slice.sv",
    "rtl/top/cell_out.sv",
    "rtl/top/ingress_regs.sv",
    "rtl/top/gmp_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk0",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk1",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk2",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk3",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk4",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk5",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk6",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "lclk7",
      "period_ns": 0.9298,
      "target_ns": 0.9298
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmp_ingress_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/gmp_bench_model.sv",
      "tb/gmp_ingress_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multislot",
      "+test=jc_errors",
      "+test=multiframe",
      "+test=backpressure",
      "+test=overflow",
      "+test=apb +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_line",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=workload_skew"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gmp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "gmp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmp_ingress/config.mk",
    "sdc": [
      "constraints/gmp_ingress/func.sdc",
      "constraints/gmp_ingress/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
