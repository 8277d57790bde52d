{
  "top": "berbera_rsw",
  "files": [
    "rtl/rsw_grade_100.sv",
    "rtl/rsw_sync.sv",
    "rtl/rsw_reset_sync.sv",
    "rtl/rsw_clock_gate.sv",
    "rtl/rsw_clock_mux.sv",
    "rtl/rsw_occ.sv",
    "rtl/rsw_gray_count_crossing.sv",
    "rtl/rsw_hold_crossing.sv",
    "rtl/rsw_crossing_reset.sv",
    "rtl/rsw_sram_1024x16.sv",
    "rtl/rsw_sram_256x16.sv",
    "rtl/rsw_sram_64x64.sv",
    "rtl/rsw_secded_encode.sv",
    "rtl/rsw_secded_decode.sv",
    "rtl/rsw_slice.sv",
    "rtl/rsw_route.sv",
    "rtl/rsw_pick.sv",
    "rtl/rsw_scheduler.sv",
    "rtl/rsw_arbiter.sv",
    "rtl/rsw_crossbar.sv",
    "rtl/rsw_switch.sv",
    "rtl/rsw_tx_fifo.sv",
    "rtl/rsw_ds_encoder.sv",
    "rtl/rsw_tx.sv",
    "rtl/rsw_regs.sv",
    "rtl/rsw_axi_slave.sv",
    "rtl/berbera_rsw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_tx",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_cfg",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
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
    "top": "berbera_rsw_tb",
    "files": [
      "tb/berbera_rsw_tb_pkg.sv",
      "tb/berbera_rsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "FUNCTIONAL",
      "GRADE_START_DIVIDER=10",
      "GRADE_DIVIDER_MAX=50",
      "GRADE_TIMER_UNIT=16",
      "EXPECTED_ID=32'h52535701",
      "BUFFER_DEPTH=1024",
      "IDLE_LATENCY_MIN=9",
      "IDLE_LATENCY_MAX=9"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=r2_blocking",
      "+test=r3_link_drop",
      "+test=r4_resets",
      "+test=r6_timer",
      "+test=r7_slot_end",
      "+test=r8_torn_slot",
      "+test=c1_headers",
      "+test=c3_stale_timecode",
      "+test=routing",
      "+test=random",
      "+test=upsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsw_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
