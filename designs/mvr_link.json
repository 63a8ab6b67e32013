{
  "top": "mvr_link",
  "files": [
    "rtl/common/mvr_reset_sync.v",
    "rtl/common/mvr_sync2.v",
    "rtl/common/mvr_sram_2p_256x32.v",
    "rtl/link/mvr_link.v",
    "rtl/link/mvr_link_config.v",
    "rtl/link/mvr_link_core_config.v",
    "rtl/link/mvr_link_core_flush.v",
    "rtl/link/mvr_link_core_read.v",
    "rtl/link/mvr_link_crop.v",
    "rtl/link/mvr_link_decode.v",
    "rtl/link/mvr_link_frame.v",
    "rtl/link/mvr_link_lane.v",
    "rtl/link/mvr_link_pack.v",
    "rtl/link/mvr_link_parse.v",
    "rtl/link/mvr_link_rx_flush.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 18.82353,
      "target_ns": 18.82353
    },
    {
      "port": "core_clk",
      "period_ns": 11.42857,
      "target_ns": 11.42857
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_link_tb",
    "files": [
      "tb/link/mvr_link_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/link"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r2_sources",
      "+test=errors_frame",
      "+test=errors_container",
      "+test=cfg_packets",
      "+test=crop_handshake",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep_rx",
      "+test=sweep_core",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mvr_link/config.mk",
    "sdc": [
      "flow/mvr_link/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_words_per_cycle_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
