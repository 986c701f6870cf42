{
  "top": "hosta_gpe",
  "files": [
    "rtl/gpe_pkg.sv",
    "rtl/gpe_float_pkg.sv",
    "rtl/gpe_backproject.sv",
    "rtl/gpe_booth_multiplier.sv",
    "rtl/gpe_clock_gate.sv",
    "rtl/gpe_config.sv",
    "rtl/gpe_float_adder.sv",
    "rtl/gpe_float_multiplier.sv",
    "rtl/gpe_freespace.sv",
    "rtl/gpe_grid_bin.sv",
    "rtl/gpe_grid_ram.sv",
    "rtl/gpe_moment_lane.sv",
    "rtl/gpe_point_ram.sv",
    "rtl/gpe_point_store.sv",
    "rtl/gpe_quotient_product.sv",
    "rtl/gpe_reciprocal.sv",
    "rtl/gpe_reset_ctrl.sv",
    "rtl/gpe_result_out.sv",
    "rtl/gpe_sequencer.sv",
    "rtl/gpe_solver.sv",
    "rtl/gpe_stream_fifo.sv",
    "rtl/gpe_stream_parse.sv",
    "rtl/gpe_sync.sv",
    "rtl/hosta_gpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_disp",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_disp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hosta_gpe_tb",
    "files": [
      "tb/hosta_gpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=config_errors",
      "+test=scenes",
      "+test=inflight",
      "+test=backpressure +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_disp +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +disp_phase_ns=0.37 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_min +seed=3 +disp_phase_ns=0.81 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=saturation",
      "+test=config_errors +case=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gpe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hosta-GPE Block Implementation Specification"
    ]
  }
}