{
  "top": "moira_fde",
  "files": [
    "rtl/mf_clock_gate.sv",
    "rtl/mf_sync.sv",
    "rtl/mf_sram_64x64.sv",
    "rtl/mf_sram_128x64.sv",
    "rtl/mf_band.sv",
    "rtl/mf_band_host.sv",
    "rtl/mf_band_symbols.sv",
    "rtl/mf_band_weight.sv",
    "rtl/mf_band_window.sv",
    "rtl/mf_fft32.sv",
    "rtl/mf_fft32_kept.sv",
    "rtl/mf_fft32_kept_control.sv",
    "rtl/mf_fft64.sv",
    "rtl/mf_fft_butterfly.sv",
    "rtl/mf_fft_commutator.sv",
    "rtl/mf_fft_control.sv",
    "rtl/mf_fft_eighth_turn.sv",
    "rtl/mf_fft_multiplier.sv",
    "rtl/mf_fft_twiddle.sv",
    "rtl/mf_input.sv",
    "rtl/mf_lanes.sv",
    "rtl/mf_lanes_accumulate.sv",
    "rtl/mf_lanes_gradient.sv",
    "rtl/mf_regport.sv",
    "rtl/mf_reorder.sv",
    "rtl/mf_split.sv",
    "rtl/mf_split_lane.sv",
    "rtl/mf_split_product.sv",
    "rtl/mf_split_twiddle.sv",
    "rtl/moira_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moira_fde_tb",
    "files": [
      "tb/tb_register_host.sv",
      "tb/tb_adc_source.sv",
      "tb/tb_band_checker.sv",
      "tb/moira_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frozen",
      "+test=config",
      "+test=saturate",
      "+test=stalls",
      "+test=valid_low",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=refused",
      "+test=noise",
      "+test=limits",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfmodel/equalizer.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moira_fde/setup.tcl",
    "sdc": [
      "constraints/moira_fde_func.sdc",
      "constraints/moira_fde_shift.sdc"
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
