{
  "top": "rosendale_gfp",
  "files": [
    "rtl/rosendale_gfp_pkg.sv",
    "rtl/cfg_port.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clocks.sv",
    "rtl/dist_refill.sv",
    "rtl/dist_window.sv",
    "rtl/distributor.sv",
    "rtl/encap.sv",
    "rtl/encap_scrambler.sv",
    "rtl/ingress_fab.sv",
    "rtl/ingress_line.sv",
    "rtl/queue.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/rosendale_gfp.sv",
    "rtl/sched.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 0.71445,
      "target_ns": 0.71445
    },
    {
      "port": "clk_fab",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosendale_gfp_tb",
    "files": [
      "model/gfp_ref_pkg.sv",
      "tb/rosendale_gfp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_vcg +seed=1",
      "+test=reconfigure +seed=1",
      "+test=calendar +seed=1",
      "+test=resets_fab_cfg +seed=1",
      "+test=resets_line +seed=1",
      "+test=mixed +seed=2",
      "+test=flush +seed=1",
      "+test=short_frames +big=700 +seed=1",
      "+test=client_writes +seed=1",
      "+test=abort_tail +seed=1",
      "+test=client_moves +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gfp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gfp_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
