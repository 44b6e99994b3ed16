{
  "top": "tge",
  "files": [
    "rtl/fakeram7_128x64.v",
    "rtl/fakeregfile_64x64.v",
    "rtl/tge_accum.v",
    "rtl/tge_accum_multiplier.v",
    "rtl/tge_acs_backward.v",
    "rtl/tge_acs_forward.v",
    "rtl/tge_bank.v",
    "rtl/tge_booth_multiplier.v",
    "rtl/tge_branch_metric.v",
    "rtl/tge_clock_gate.v",
    "rtl/tge_csa_tree.v",
    "rtl/tge_detector.v",
    "rtl/tge_farrow.v",
    "rtl/tge_float_add.v",
    "rtl/tge_float_mul.v",
    "rtl/tge_float_recip.v",
    "rtl/tge_gain_poly.v",
    "rtl/tge_input.v",
    "rtl/tge_interp.v",
    "rtl/tge_moment_sums.v",
    "rtl/tge_multiplier.v",
    "rtl/tge_outres.v",
    "rtl/tge_phase_poly.v",
    "rtl/tge_posterior.v",
    "rtl/tge_regs.v",
    "rtl/tge_reorder.v",
    "rtl/tge_seq.v",
    "rtl/tge_solver.v",
    "rtl/tge_solver_cluster.v",
    "rtl/tge_solver_convert.v",
    "rtl/tge_solver_finish.v",
    "rtl/tge_solver_multiplier.v",
    "rtl/tge_solver_program.v",
    "rtl/tge_sync.v",
    "rtl/tge_tap_product.v",
    "rtl/tge_window_mem.v",
    "rtl/tge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tge_tb",
    "files": [
      "tb/tge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slack",
      "+test=lanes",
      "+test=solver",
      "+test=protocol",
      "+test=status",
      "+test=regs",
      "+test=reset_main +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tge_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tge_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": 1.672
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
