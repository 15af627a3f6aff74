{
  "top": "ce_solver",
  "files": [
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cov_assembly.sv",
    "rtl/cov_in.sv",
    "rtl/jtag_tap.sv",
    "rtl/lag_blend.sv",
    "rtl/leading_zeros.sv",
    "rtl/mbist.sv",
    "rtl/metal_revision.sv",
    "rtl/mult_pipe.sv",
    "rtl/mv_engine.sv",
    "rtl/mv_lane.sv",
    "rtl/reduce_scalar.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_if.sv",
    "rtl/ring_regs.sv",
    "rtl/seed_table.sv",
    "rtl/sequencer.sv",
    "rtl/solver_core.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_out.sv",
    "rtl/vec_update.sv",
    "rtl/ce_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ce_solver_tb",
    "files": [
      "models/macros/fakeram_256x64.v",
      "models/macros/fakeram7_128x64.v",
      "models/macros/fakeregfile_128x64.v",
      "tb/jtag_neighbour.sv",
      "tb/ce_solver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=solves",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=tap",
      "+test=mbist",
      "+test=shift",
      "+test=errors",
      "+test=shift_power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/solver.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_solver/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "solve_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
