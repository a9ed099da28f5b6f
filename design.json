{
  "top": "gpm",
  "files": [
    "rtl/gpm_pkg.sv",
    "rtl/gpm_sync2.sv",
    "rtl/gpm_reset_sync.sv",
    "rtl/gpm_clock_gate.sv",
    "rtl/gpm_clock_mux.sv",
    "rtl/gpm_sample_bank.sv",
    "rtl/gpm_result_bank.sv",
    "rtl/gpm_host.sv",
    "rtl/gpm_desc_queue.sv",
    "rtl/gpm_word_writer.sv",
    "rtl/gpm_src_writer.sv",
    "rtl/gpm_pred_writer.sv",
    "rtl/gpm_region_ctrl.sv",
    "rtl/gpm_front_end.sv",
    "rtl/gpm_mask_gen.sv",
    "rtl/gpm_split_unit.sv",
    "rtl/gpm_region_array.sv",
    "rtl/gpm_region_path.sv",
    "rtl/gpm_result_writer.sv",
    "rtl/gpm_cost_unit.sv",
    "rtl/gpm_min_tree.sv",
    "rtl/gpm_pair_stage.sv",
    "rtl/gpm_result_queue.sv",
    "rtl/gpm_result_path.sv",
    "rtl/gpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gpm_tb",
    "files": [
      "tb/gpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=ties",
      "+test=extremes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=ahb",
      "+test=handshake +hclk_phase_ps=130 +seed=3",
      "+test=handshake +hclk_phase_ps=520 +seed=4",
      "+test=handshake +hclk_phase_ps=870 +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/gpm.sdc"
    ]
  },
  "goal": {
    "figure": "region_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
