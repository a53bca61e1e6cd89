{
  "top": "scdma_demod",
  "files": [
    "build/eco/source/rtl/scdma_pkg.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/sram_256x48.sv",
    "build/eco/source/rtl/sram_256x16.sv",
    "build/eco/source/rtl/sram_256x64.sv",
    "build/eco/source/rtl/carry_save_tree.sv",
    "build/eco/source/rtl/clk_rst_ctrl.sv",
    "build/eco/source/rtl/adc_capture.sv",
    "build/eco/source/rtl/frame_buffer.sv",
    "build/eco/source/rtl/despread_pipe.sv",
    "build/eco/source/rtl/despread_ctrl.sv",
    "build/eco/source/rtl/alloc_map.sv",
    "build/eco/source/rtl/correction.sv",
    "build/eco/source/rtl/slicer.sv",
    "build/eco/source/rtl/tracking.sv",
    "build/eco/source/rtl/modem_state.sv",
    "build/eco/source/rtl/out_port.sv",
    "build/eco/source/rtl/spi_slave.sv",
    "build/eco/source/rtl/mbist_ctrl.sv",
    "build/eco/source/rtl/scdma_core.sv",
    "build/eco/source/rtl/scdma_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "adc_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scdma_demod_tb",
    "files": [
      "build/eco/source/tb/scdma_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=new_owner",
      "+test=single_interval",
      "+test=frame_changes",
      "+test=spi_traffic",
      "+test=spi_reset",
      "+test=state_contention",
      "+test=owner_patterns",
      "+test=modulations",
      "+test=resets",
      "+test=bist",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scdma_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
