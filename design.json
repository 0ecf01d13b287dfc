{
  "top": "fuzhou_mmse",
  "files": [
    "rtl/fzm_pkg.sv",
    "rtl/fzm_schedule_pkg.sv",
    "rtl/fzm_apply_pkg.sv",
    "rtl/fzm_sync.sv",
    "rtl/fzm_clock_gate.sv",
    "rtl/fzm_sram_256x128.sv",
    "rtl/fzm_event_counter.sv",
    "rtl/fzm_h_port.sv",
    "rtl/fzm_h_buffer.sv",
    "rtl/fzm_sequencer.sv",
    "rtl/fzm_reciprocal.sv",
    "rtl/fzm_cmac_lane.sv",
    "rtl/fzm_filter_engine.sv",
    "rtl/fzm_g_buffer.sv",
    "rtl/fzm_slicer.sv",
    "rtl/fzm_apply_multiplier.sv",
    "rtl/fzm_apply_lane.sv",
    "rtl/fzm_apply.sv",
    "rtl/fzm_apb_regs.sv",
    "rtl/fuzhou_mmse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fzm_tb",
    "files": [
      "model/fzm_model_pkg.sv",
      "tb/fzm_tb_pkg.sv",
      "tb/fzm_tb_reference_pkg.sv",
      "tb/fzm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=3",
      "+test=padded",
      "+test=collinear",
      "+test=reestimate",
      "+test=adjacent",
      "+test=modulation",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fzm_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
