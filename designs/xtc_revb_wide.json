{
  "top": "xtc",
  "files": [
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_synchronizer.sv",
    "rtl/xtc_reset_bypass.sv",
    "rtl/wide/xtc_sram_256x256.sv",
    "rtl/xtc_sram_256x64.sv",
    "rtl/xtc_transport_stage.sv",
    "rtl/xtc_apb.sv",
    "rtl/xtc_degamma.sv",
    "rtl/wide/xtc_input.sv",
    "rtl/xtc_jacobi_iteration.sv",
    "rtl/xtc_kernel_store.sv",
    "rtl/xtc_lane.sv",
    "rtl/wide/xtc_line_buffer.sv",
    "rtl/xtc_output.sv",
    "rtl/xtc_regamma.sv",
    "rtl/xtc_registers.sv",
    "rtl/xtc_view_mapper.sv",
    "rtl/xtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "model/xtc_model_pkg.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=1",
      "+test=eye +seed=3",
      "+test=kernel_traffic +seed=4",
      "+test=clipping +seed=5",
      "+test=registers +seed=6",
      "+test=framing +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_min +seed=10",
      "+test=reset_commit +seed=11",
      "+test=input_stall +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xtc_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/xtc_revb_wide_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
