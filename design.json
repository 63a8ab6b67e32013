{
  "top": "mvr_top",
  "files": [
    "rtl/common/mvr_clock_gate.v",
    "rtl/common/mvr_clock_mux.v",
    "rtl/common/mvr_reset_sync.v",
    "rtl/common/mvr_sram_1p_2048x64.v",
    "rtl/common/mvr_sram_2p_256x32.v",
    "rtl/common/mvr_sync2.v",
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
    "rtl/link/mvr_link_rx_flush.v",
    "rtl/top/mvr_bank_pair.v",
    "rtl/top/mvr_bank_port.v",
    "rtl/top/mvr_buffer_manager.v",
    "rtl/top/mvr_config_decoder.v",
    "rtl/top/mvr_crop_channel.v",
    "rtl/top/mvr_crossbar.v",
    "rtl/top/mvr_frame_store.v",
    "rtl/top/mvr_output_frame.v",
    "rtl/top/mvr_pixel_fifo.v",
    "rtl/top/mvr_raster.v",
    "rtl/top/mvr_reader.v",
    "rtl/top/mvr_region_gate.v",
    "rtl/top/mvr_top.v",
    "rtl/top/mvr_wake_hold.v",
    "rtl/top/mvr_writer_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.42857,
      "target_ns": 11.42857
    },
    {
      "port": "rx_clk_0",
      "period_ns": 18.82353,
      "target_ns": 18.82353
    },
    {
      "port": "rx_clk_1",
      "period_ns": 18.82353,
      "target_ns": 18.82353
    },
    {
      "port": "rx_clk_2",
      "period_ns": 18.82353,
      "target_ns": 18.82353
    },
    {
      "port": "rx_clk_3",
      "period_ns": 18.82353,
      "target_ns": 18.82353
    },
    {
      "port": "pix_clk",
      "period_ns": 39.72195,
      "target_ns": 39.72195
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_top_tb",
    "files": [
      "tb/top/mvr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=core_reset",
      "+test=link_reset",
      "+test=gate_enable",
      "+test=config_conflict",
      "+test=swap_prefetch",
      "+test=crop_twice",
      "+test=window_move",
      "+test=pix_reset",
      "+test=resets_together",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mvr_top_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mvr_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mvr_top/config.mk",
    "sdc": [
      "flow/mvr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_underruns",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
