{
  "top": "taranaki_dpd",
  "files": [
    "rtl/align.sv",
    "rtl/amplitude.sv",
    "rtl/bilinear_interpolator.sv",
    "rtl/block_control.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_multiplier.sv",
    "rtl/configuration.sv",
    "rtl/correlator.sv",
    "rtl/correlator_lag.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/feedback_magnitude.sv",
    "rtl/gain.sv",
    "rtl/gradient.sv",
    "rtl/packet_decoder.sv",
    "rtl/peak_search.sv",
    "rtl/prefix_adder.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/response_fifo.sv",
    "rtl/saturating_adder.sv",
    "rtl/scatter.sv",
    "rtl/square_root.sv",
    "rtl/square_root_digit.sv",
    "rtl/square_root_step.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/switch_control.sv",
    "rtl/sync_cell.sv",
    "rtl/table_pair.sv",
    "rtl/update.sv",
    "rtl/taranaki_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "clk_n",
      "period_ns": 1.356337,
      "target_ns": 1.356337
    },
    {
      "port": "clk_shift",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "taranaki_dpd_tb",
    "files": [
      "tb/taranaki_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mode_n",
      "+test=switchover",
      "+test=reset",
      "+test=table_edges",
      "+test=config_during_passes",
      "+test=loop_window",
      "+test=rsp_backpressure",
      "+test=swap_boundary"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/taranaki_dpd_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/taranaki_dpd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A multilevel LUT predistorter with loop delay compensation",
      "Fractional delay compensation in DPD"
    ]
  }
}