{
  "top": "txfb",
  "files": [
    "build/eco1/rtl/txfb_clock_control.v",
    "build/eco1/rtl/txfb_clock_gate.v",
    "build/eco1/rtl/txfb_config_regs.v",
    "build/eco1/rtl/txfb_dac_fifo.v",
    "build/eco1/rtl/txfb_mac_lane.v",
    "build/eco1/rtl/txfb_notch_monitor.v",
    "build/eco1/rtl/txfb_notch_multiplier.v",
    "build/eco1/rtl/txfb_notch_table.v",
    "build/eco1/rtl/txfb_peak.v",
    "build/eco1/rtl/txfb_polyphase.v",
    "build/eco1/rtl/txfb_reset_sync.v",
    "build/eco1/rtl/txfb_response.v",
    "build/eco1/rtl/txfb_sram_1p256x16.v",
    "build/eco1/rtl/txfb_sram_1p64x64.v",
    "build/eco1/rtl/txfb_sram_2p256x32.v",
    "build/eco1/rtl/txfb_stream.v",
    "build/eco1/rtl/txfb_sync.v",
    "build/eco1/rtl/txfb_transform.v",
    "build/eco1/rtl/txfb_transform_butterfly.v",
    "build/eco1/rtl/txfb_transform_compressor.v",
    "build/eco1/rtl/txfb_transform_multiplier.v",
    "build/eco1/rtl/txfb_twiddle_rom.v",
    "build/eco1/rtl/txfb.v"
  ],
  "inc": [],
  "defines": [
    "TXFB_NOTCH_MONITOR"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "dac_clk",
      "period_ns": 64.0,
      "target_ns": 64.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txfb_tb",
    "files": [
      "build/eco1/tb/txfb_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TXFB_NOTCH_MONITOR"
    ],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle,registers,header_operations,config_behind_response",
      "+test=tonemap",
      "+test=coefficients",
      "+test=tails +verilator+rand+reset+2 +verilator+seed+6",
      "+test=partial",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+8",
      "+test=stream +status_reads",
      "+test=fifo +verilator+rand+reset+0",
      "+test=monitor_bands,monitor_long_window,monitor_reset_window_end",
      "+test=monitor_windows",
      "+test=repeat_chain,repeat_pass_between,repeat_idle_window,repeat_band_off,repeat_burst_gap,repeat_burst_joined,repeat_incomplete,repeat_reset_between,repeat_reset_within,repeat_merge,repeat_merge_equal,repeat_merge_equal_late,repeat_meeting,repeat_id"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/model/txfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/txfb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}