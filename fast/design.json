{
  "top": "bcr_engine",
  "files": [
    "rtl/bcr_pkg.sv",
    "rtl/bcr_ahb_regs.sv",
    "rtl/bcr_bank_arbiter.sv",
    "rtl/bcr_cdc.sv",
    "rtl/bcr_cdc_channel.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_dec_code128.sv",
    "rtl/bcr_dec_code39.sv",
    "rtl/bcr_dec_delay.sv",
    "rtl/bcr_dec_ean.sv",
    "rtl/bcr_dec_front.sv",
    "rtl/bcr_dec_i2of5.sv",
    "rtl/bcr_edge_locator.sv",
    "rtl/bcr_edge_store.sv",
    "rtl/bcr_edge_writer.sv",
    "rtl/bcr_engine.sv",
    "rtl/bcr_lane.sv",
    "rtl/bcr_lane_fetch.sv",
    "rtl/bcr_line_setup.sv",
    "rtl/bcr_line_stepper.sv",
    "rtl/bcr_read_xbar.sv",
    "rtl/bcr_resampler.sv",
    "rtl/bcr_reset_bypass.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_result_tx.sv",
    "rtl/bcr_sequencer.sv",
    "rtl/bcr_sram_256x32.sv",
    "rtl/bcr_sram_256x64.sv",
    "rtl/bcr_sram_64x256.sv",
    "rtl/bcr_sync.sv",
    "rtl/bcr_tile_rx.sv",
    "rtl/bcr_tile_store.sv",
    "rtl/bcr_vote.sv",
    "rtl/bcr_width_quantizer.sv",
    "rtl/bcr_word_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bcr_engine_tb",
    "files": [
      "tb/models/AO22x1_ASAP7_75t_L.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tests/models/ICGx4_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/bcr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=symbologies",
      "+test=orientations",
      "+test=backpressure",
      "+test=protocol",
      "+test=overflow",
      "+test=registers",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=review",
      "+test=angles",
      "+test=fnc1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bcr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_fast.mk",
    "sdc": [
      "constraints/bcr_engine_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_lane_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
