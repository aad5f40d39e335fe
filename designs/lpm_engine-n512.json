{
  "top": "lpm_engine_n512",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/lpm_bist_collar.sv",
    "rtl/mem/lpm_sram_256x32.sv",
    "rtl/mem/lpm_sram_64x28.sv",
    "rtl/slice/lpm_bank_arb.sv",
    "rtl/slice/lpm_desc.sv",
    "rtl/slice/lpm_intake.sv",
    "rtl/slice/lpm_node_step.sv",
    "rtl/slice/lpm_result.sv",
    "rtl/slice/lpm_table_port.sv",
    "rtl/slice/lpm_thread.sv",
    "rtl/n512/lpm_sram_128x64.sv",
    "rtl/n512/lpm_slice_n512.sv",
    "rtl/top/lpm_drain.sv",
    "rtl/top/lpm_mbist_seq.sv",
    "rtl/top/lpm_pkt_bus.sv",
    "rtl/top/lpm_redirect.sv",
    "rtl/top/lpm_req_xbar.sv",
    "rtl/top/lpm_rsp_merge.sv",
    "rtl/top/lpm_tbl_fanout.sv",
    "rtl/n512/lpm_cfg_port_rev1.sv",
    "rtl/n512/lpm_tap_rev1.sv",
    "rtl/n512/lpm_engine_n512.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "LPM_N512"
    ],
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random_slices",
      "+test=maps",
      "+test=tables",
      "+test=tap",
      "+test=mbist_fault +sram_stuck=7",
      "+test=mbist_fault +sram_stuck=2",
      "+test=mbist_reset_status +sram_stuck=7",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "lpm_slice_n512"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
