{
  "top": "gsd_cluster",
  "files": [
    "rtl/gsd_clock_gate.sv",
    "rtl/gsd_sync2.sv",
    "rtl/gsd_reset_sync.sv",
    "rtl/gsd_spm.sv",
    "rtl/gsd_lane_add.sv",
    "rtl/gsd_lane_half.sv",
    "rtl/gsd_lane.sv",
    "rtl/gsd_rmw.sv",
    "rtl/gsd_index_in.sv",
    "rtl/gsd_coalescer.sv",
    "rtl/gsd_tracker.sv",
    "rtl/gsd_rsp_buffer.sv",
    "rtl/gsd_fanout.sv",
    "rtl/gsd_req_out.sv",
    "rtl/gsd_tile_regs.sv",
    "rtl/gsd_tile.sv",
    "rtl/gsd_mesh_rx.sv",
    "rtl/gsd_mesh_tx.sv",
    "rtl/gsd_rsp_tap.sv",
    "rtl/gsd_rsp_alloc.sv",
    "rtl/gsd_rsp_xbar.sv",
    "rtl/gsd_req_arb.sv",
    "rtl/gsd_reg_port.sv",
    "rtl/gsd_cluster_regs.sv",
    "rtl/gsd_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "gsd_cluster_tb",
    "files": [
      "tb/gsd_tb_pkg.sv",
      "tb/gsd_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=half_duplicate +seed=2",
      "+test=random_port +seed=3",
      "+test=long_latency +seed=4",
      "+test=hazards +seed=5",
      "+test=credits +seed=6",
      "+test=formats +seed=7",
      "+test=scratchpad +seed=8",
      "+test=mixed +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_cfg +seed=11",
      "+test=reset_both +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gsd_ref.py",
  "macros": [
    "gsd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gsd_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
