{
  "top": "dpu_cluster",
  "files": [
    "build/eco-m1/rtl/dpu_pkg.sv",
    "build/eco-m1/rtl/dpu_rev_pkg.sv",
    "build/eco-m1/rtl/clock_gate.sv",
    "build/eco-m1/rtl/sync_2ff.sv",
    "build/eco-m1/rtl/reset_sync.sv",
    "build/eco-m1/rtl/sram_sp_256x64.sv",
    "build/eco-m1/rtl/sram_2p_64x64.sv",
    "build/eco-m1/rtl/wt_store.sv",
    "build/eco-m1/rtl/mul.sv",
    "build/eco-m1/rtl/align_csa.sv",
    "build/eco-m1/rtl/acc_loop.sv",
    "build/eco-m1/rtl/acc_store.sv",
    "build/eco-m1/rtl/dpu_tile.sv",
    "build/eco-m1/rtl/op_rx.sv",
    "build/eco-m1/rtl/act_buf.sv",
    "build/eco-m1/rtl/job_seq.sv",
    "build/eco-m1/rtl/bcast.sv",
    "build/eco-m1/rtl/drain_norm.sv",
    "build/eco-m1/rtl/res_buf.sv",
    "build/eco-m1/rtl/metal_rev.sv",
    "build/eco-m1/rtl/reg_port.sv",
    "build/eco-m1/rtl/dpu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "constraints/dpu_cluster-1g.func.sdc"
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
