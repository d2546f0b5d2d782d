{
  "top": "lyndhurst_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/adc_input.sv",
    "rtl/async_fifo.sv",
    "rtl/capture.sv",
    "rtl/cfg_receiver.sv",
    "rtl/cic.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gen.sv",
    "rtl/control.sv",
    "rtl/dfe_path.sv",
    "rtl/farrow.sv",
    "rtl/fifo_flush.sv",
    "rtl/fir.sv",
    "rtl/gain.sv",
    "rtl/halfband1.sv",
    "rtl/halfband2.sv",
    "rtl/mixer.sv",
    "rtl/nco.sv",
    "rtl/path_filter.sv",
    "rtl/path_front.sv",
    "rtl/path_store.sv",
    "rtl/ratio_divider.sv",
    "rtl/readback.sv",
    "rtl/readback_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_regfile.sv",
    "rtl/stream_io.sv",
    "rtl/sync_2ff.sv",
    "rtl/timebase.sv",
    "rtl/transmitter.sv",
    "rtl/window_table.sv",
    "rtl/lyndhurst_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "clk_bb",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyndhurst_dfe_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/lyndhurst_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=fractional",
      "+test=retune",
      "+test=collisions",
      "+test=coefficients",
      "+test=backpressure",
      "+test=adc_reset",
      "+test=bb_reset",
      "+test=errors",
      "+test=restart",
      "+test=flush_ratio"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
