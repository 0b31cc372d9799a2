{
  "top": "dpu_cluster",
  "files": [
    "rtl/dpu_pkg.sv",
    "build/eco-m1/rtl/dpu_rev_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/wt_store.sv",
    "rtl/mul.sv",
    "rtl/align_csa.sv",
    "rtl/acc_loop.sv",
    "rtl/acc_store.sv",
    "rtl/dpu_tile.sv",
    "rtl/op_rx.sv",
    "rtl/act_buf.sv",
    "rtl/job_seq.sv",
    "rtl/bcast.sv",
    "rtl/drain_norm.sv",
    "rtl/res_buf.sv",
    "rtl/metal_rev.sv",
    "build/eco-m1/rtl/reg_port.sv",
    "rtl/dpu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpu_tb",
    "files": [
      "tb/dpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +metal_rev=1",
      "+test=r1_wrap +metal_rev=1",
      "+test=short_rows +metal_rev=1",
      "+test=zeros +metal_rev=1",
      "+test=specials +metal_rev=1",
      "+test=passes16 +metal_rev=1",
      "+test=backpressure +metal_rev=1",
      "+test=reset_core +metal_rev=1",
      "+test=reset_cfg +metal_rev=1",
      "+test=regs +metal_rev=1",
      "+test=tiny_terms +metal_rev=1",
      "+test=stalled_drain +metal_rev=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpu_model.py",
  "macros": [
    "dpu_tile",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpu_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Augmented Arithmetic Operations Proposed for IEEE-754 2018"
    ]
  }
}
