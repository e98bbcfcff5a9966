{
  "top": "bcr_engine",
  "files": [
    "build/eco/src/rtl/bcr_pkg.sv",
    "build/eco/src/rtl/bcr_ahb_regs.sv",
    "build/eco/src/rtl/bcr_bank_arbiter.sv",
    "build/eco/src/rtl/bcr_cdc.sv",
    "build/eco/src/rtl/bcr_cdc_channel.sv",
    "build/eco/src/rtl/bcr_clock_gate.sv",
    "build/eco/src/rtl/bcr_dec_code128.sv",
    "build/eco/src/rtl/bcr_dec_code39.sv",
    "build/eco/src/rtl/bcr_dec_delay.sv",
    "build/eco/src/rtl/bcr_dec_ean.sv",
    "build/eco/src/rtl/bcr_dec_front.sv",
    "build/eco/src/rtl/bcr_dec_i2of5.sv",
    "build/eco/src/rtl/bcr_edge_locator.sv",
    "build/eco/src/rtl/bcr_edge_store.sv",
    "build/eco/src/rtl/bcr_edge_writer.sv",
    "build/eco/src/rtl/bcr_engine.sv",
    "build/eco/src/rtl/bcr_lane.sv",
    "build/eco/src/rtl/bcr_lane_fetch.sv",
    "build/eco/src/rtl/bcr_line_setup.sv",
    "build/eco/src/rtl/bcr_line_stepper.sv",
    "build/eco/src/rtl/bcr_read_xbar.sv",
    "build/eco/src/rtl/bcr_resampler.sv",
    "build/eco/src/rtl/bcr_reset_bypass.sv",
    "build/eco/src/rtl/bcr_reset_sync.sv",
    "build/eco/src/rtl/bcr_result_tx.sv",
    "build/eco/src/rtl/bcr_sequencer.sv",
    "build/eco/src/rtl/bcr_sram_256x32.sv",
    "build/eco/src/rtl/bcr_sram_256x64.sv",
    "build/eco/src/rtl/bcr_sram_64x256.sv",
    "build/eco/src/rtl/bcr_sync.sv",
    "build/eco/src/rtl/bcr_tile_rx.sv",
    "build/eco/src/rtl/bcr_tile_store.sv",
    "build/eco/src/rtl/bcr_vote.sv",
    "build/eco/src/rtl/bcr_width_quantizer.sv",
    "build/eco/src/rtl/bcr_word_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.91,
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
      "build/eco/src/tb/models/AO22x1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco/src/tests/models/ICGx4_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/INVx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/fakeram7_256x32.sv",
      "build/eco/src/tb/models/fakeram7_64x256.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/bcr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=symbologies +cases=build/eco/src/tests/cases",
      "+test=orientations +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=protocol +cases=build/eco/src/tests/cases",
      "+test=overflow +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=bus_reset +cases=build/eco/src/tests/cases",
      "+test=review +cases=build/eco/src/tests/cases",
      "+test=angles +cases=build/eco/src/tests/cases",
      "+test=fnc1 +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bcr_model.py",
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
