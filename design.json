{
  "top": "epidote_rip",
  "files": [
    "rtl/rip_pkg.sv",
    "rtl/epidote_rip.sv",
    "rtl/rip_aon.sv",
    "rtl/rip_bus_pipe.sv",
    "rtl/rip_clamp.sv",
    "rtl/rip_clock_gate.sv",
    "rtl/rip_core.sv",
    "rtl/rip_dispatch.sv",
    "rtl/rip_expander.sv",
    "rtl/rip_expander_decode.sv",
    "rtl/rip_expander_fetch.sv",
    "rtl/rip_expander_output.sv",
    "rtl/rip_expander_prefix.sv",
    "rtl/rip_expander_store.sv",
    "rtl/rip_expander_writer.sv",
    "rtl/rip_intake.sv",
    "rtl/rip_lane.sv",
    "rtl/rip_lane_edge.sv",
    "rtl/rip_lane_edge_path.sv",
    "rtl/rip_lane_fifo.sv",
    "rtl/rip_lane_merge.sv",
    "rtl/rip_power_seq.sv",
    "rtl/rip_regs.sv",
    "rtl/rip_reset_sync.sv",
    "rtl/rip_sram_1p_256x32.sv",
    "rtl/rip_sram_1p_256x64.sv",
    "rtl/rip_sram_2p_256x32.sv",
    "rtl/rip_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "reg_clk",
      "period_ns": 12.902,
      "target_ns": 12.902
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epidote_rip_tb",
    "files": [
      "build/bench/model/rip_model_pkg.sv",
      "build/bench/tb/rip_bench_pkg.sv",
      "build/bench/tb/epidote_rip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=power",
      "+test=backpressure",
      "+test=overflow",
      "+test=edges",
      "+test=frames",
      "+test=commands",
      "+test=light",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/model/rip_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
