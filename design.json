{
  "top": "tarberon_mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_apb_regs.sv",
    "rtl/mce_bank.sv",
    "rtl/mce_bridge.sv",
    "rtl/mce_cdc_handshake.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_dispatch.sv",
    "rtl/mce_exp.sv",
    "rtl/mce_fp_add.sv",
    "rtl/mce_fp_booth.sv",
    "rtl/mce_fp_cmp.sv",
    "rtl/mce_fp_fix.sv",
    "rtl/mce_fp_lzc.sv",
    "rtl/mce_fp_mul.sv",
    "rtl/mce_fp_prefix_add.sv",
    "rtl/mce_icdf.sv",
    "rtl/mce_payoff.sv",
    "rtl/mce_reduce.sv",
    "rtl/mce_rsqrt.sv",
    "rtl/mce_slice.sv",
    "rtl/mce_slice_ctrl.sv",
    "rtl/mce_sobol.sv",
    "rtl/mce_spine_access.sv",
    "rtl/mce_spine_row.sv",
    "rtl/mce_spine_stage.sv",
    "rtl/mce_sram_128x64.sv",
    "rtl/mce_sram_256x128.sv",
    "rtl/mce_sram_256x32.sv",
    "rtl/mce_sram_256x64.sv",
    "rtl/mce_stepper.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_xbar.sv",
    "rtl/mce_xbar_port.sv",
    "rtl/mce_xbar_queue.sv",
    "rtl/mce_xreq.sv",
    "rtl/tarberon_mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarberon_mce_tb",
    "files": [
      "tb/tarberon_mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=tables,latency,backpressure,reset_core,reset_apb,workload",
      "+test=special,extremes,refused,round_limit",
      "+test=reset_both,reset_crossing,monitor_start,round_read",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "mce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tarberon_mce/setup.tcl",
    "sdc": [
      "constraints/tarberon_mce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_path_steps_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
