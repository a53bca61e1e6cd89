{
  "top": "scdma_demod",
  "files": [
    "build/fix/source/rtl/scdma_pkg.sv",
    "build/fix/source/rtl/sync_2ff.sv",
    "build/fix/source/rtl/clock_gate.sv",
    "build/fix/source/rtl/clock_mux.sv",
    "build/fix/source/rtl/sram_256x48.sv",
    "build/fix/source/rtl/sram_256x16.sv",
    "build/fix/source/rtl/sram_256x64.sv",
    "build/fix/source/rtl/carry_save_tree.sv",
    "build/fix/source/rtl/clk_rst_ctrl.sv",
    "build/fix/source/rtl/adc_capture.sv",
    "build/fix/source/rtl/frame_buffer.sv",
    "build/fix/source/rtl/despread_pipe.sv",
    "build/fix/source/rtl/despread_ctrl.sv",
    "build/fix/source/rtl/alloc_map.sv",
    "build/fix/source/rtl/correction.sv",
    "build/fix/source/rtl/slicer.sv",
    "build/fix/source/rtl/tracking.sv",
    "build/fix/source/rtl/modem_state.sv",
    "build/fix/source/rtl/out_port.sv",
    "build/fix/source/rtl/spi_slave.sv",
    "build/fix/source/rtl/mbist_ctrl.sv",
    "build/fix/source/rtl/scdma_core.sv",
    "build/fix/source/rtl/scdma_demod.sv"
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
      "build/fix/source/tb/scdma_demod_tb.sv"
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
      "+test=frame_changes",
      "+test=spi_traffic",
      "+test=spi_reset",
      "+test=state_contention",
      "+test=owner_patterns",
      "+test=modulations",
      "+test=resets",
      "+test=bist",
      "+test=directed",
      "+test=test_se_outside_scan"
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
