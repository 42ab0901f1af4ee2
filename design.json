{
  "top": "fpf",
  "files": [
    "rtl/fpf_sync.sv",
    "rtl/fpf_reset_sync.sv",
    "rtl/fpf_clock_gate.sv",
    "rtl/fpf_scan_link.sv",
    "rtl/fpf_sram.sv",
    "rtl/fpf_input.sv",
    "rtl/fpf_linebuf.sv",
    "rtl/fpf_window.sv",
    "rtl/fpf_engine.sv",
    "rtl/fpf_solver_core.sv",
    "rtl/fpf_solver_divide.sv",
    "rtl/fpf_solver_minors.sv",
    "rtl/fpf_solver_normalize.sv",
    "rtl/fpf_solver_numerator.sv",
    "rtl/fpf_solver_quotient.sv",
    "rtl/fpf_solver_reciprocal.sv",
    "rtl/fpf_solver_round.sv",
    "rtl/fpf_solver_scale.sv",
    "rtl/fpf_solver.sv",
    "rtl/fpf_output.sv",
    "rtl/fpf_regport.sv",
    "rtl/fpf_regs.sv",
    "rtl/fpf_test.sv",
    "rtl/fpf_bist.sv",
    "rtl/fpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "fpf_tb",
    "files": [
      "tb/fpf_tb_pkg.sv",
      "tb/fpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=small",
      "+test=overrun",
      "+test=overlap",
      "+test=sparse",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_both",
      "+test=bist",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fpf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 24.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
