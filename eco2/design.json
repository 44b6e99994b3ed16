{
  "top": "tge",
  "files": [
    "build/eco2/source/rtl/fakeram7_128x64.v",
    "build/eco2/source/rtl/fakeregfile_64x64.v",
    "build/eco2/source/rtl/tge_accum.v",
    "build/eco2/source/rtl/tge_accum_multiplier.v",
    "build/eco2/source/rtl/tge_acs_backward.v",
    "build/eco2/source/rtl/tge_acs_forward.v",
    "build/eco2/source/rtl/tge_bank.v",
    "build/eco2/source/rtl/tge_booth_multiplier.v",
    "build/eco2/source/rtl/tge_branch_metric.v",
    "build/eco2/source/rtl/tge_clock_gate.v",
    "build/eco2/source/rtl/tge_csa_tree.v",
    "build/eco2/source/rtl/tge_detector.v",
    "build/eco2/source/rtl/tge_farrow.v",
    "build/eco2/source/rtl/tge_float_add.v",
    "build/eco2/source/rtl/tge_float_mul.v",
    "build/eco2/source/rtl/tge_float_recip.v",
    "build/eco2/source/rtl/tge_gain_poly.v",
    "build/eco2/source/rtl/tge_input.v",
    "build/eco2/source/rtl/tge_interp.v",
    "build/eco2/source/rtl/tge_moment_sums.v",
    "build/eco2/source/rtl/tge_multiplier.v",
    "build/eco2/source/rtl/tge_outres.v",
    "build/eco2/source/rtl/tge_phase_poly.v",
    "build/eco2/source/rtl/tge_posterior.v",
    "build/eco2/source/rtl/tge_regs.v",
    "build/eco2/source/rtl/tge_reorder.v",
    "build/eco2/source/rtl/tge_seq.v",
    "build/eco2/source/rtl/tge_solver.v",
    "build/eco2/source/rtl/tge_solver_cluster.v",
    "build/eco2/source/rtl/tge_solver_convert.v",
    "build/eco2/source/rtl/tge_solver_finish.v",
    "build/eco2/source/rtl/tge_solver_multiplier.v",
    "build/eco2/source/rtl/tge_solver_program.v",
    "build/eco2/source/rtl/tge_sync.v",
    "build/eco2/source/rtl/tge_tap_product.v",
    "build/eco2/source/rtl/tge_window_mem.v",
    "build/eco2/source/rtl/tge.v"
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
      "build/eco2/source/tb/tge_tb.sv"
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
      "+test=regs +power_up +register_first +verilator+rand+reset+2 +verilator+seed+23",
      "+test=resets +reg_period_ns=4.0 +power_up +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +reg_period_ns=5.5 +power_up +register_first +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +reg_period_ns=7.0 +power_up +verilator+rand+reset+2 +verilator+seed+13",
      "+test=resets +reg_period_ns=16 +power_up +register_first +verilator+rand+reset+2 +verilator+seed+17",
      "+test=resets +reg_period_ns=100 +power_up +verilator+rand+reset+2 +verilator+seed+19"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "TGE_SYNC_UNCERTAINTY"
    ]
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
