{
  "top": "rcf_top",
  "files": [
    "rtl/common/rcf_clock_gate.sv",
    "rtl/common/rcf_mbist.sv",
    "rtl/common/rcf_reset_sync.sv",
    "rtl/common/rcf_sram_256x128.sv",
    "rtl/common/rcf_sram_256x32.sv",
    "rtl/common/rcf_sync.sv",
    "rtl/fit/rcf_bank_array.sv",
    "rtl/fit/rcf_lane.sv",
    "rtl/fit/rcf_lane_class_sum.sv",
    "rtl/fit/rcf_lane_clip.sv",
    "rtl/fit/rcf_lane_conv.sv",
    "rtl/fit/rcf_lane_csa_tree.sv",
    "rtl/fit/rcf_lane_mac.sv",
    "rtl/fit/rcf_lane_madd.sv",
    "rtl/fit/rcf_lane_rows.sv",
    "rtl/fit/rcf_lane_square_rows.sv",
    "rtl/fit/rcf_lane_sum.sv",
    "rtl/fit/rcf_sweep_ctrl.sv",
    "rtl/fit/rcf_window.sv",
    "rtl/fit/rcf_write_port.sv",
    "rtl/fit/rcf_fit.sv",
    "rtl/top/rcf_ahb_slave.sv",
    "rtl/top/rcf_coef_broadcast.sv",
    "rtl/top/rcf_fp_mac.sv",
    "rtl/top/rcf_ingest.sv",
    "rtl/top/rcf_kernel_table.sv",
    "rtl/top/rcf_param_convert.sv",
    "rtl/top/rcf_reduce.sv",
    "rtl/top/rcf_regs.sv",
    "rtl/top/rcf_results.sv",
    "rtl/top/rcf_rsqrt.sv",
    "rtl/top/rcf_sequencer.sv",
    "rtl/top/rcf_solve_program.sv",
    "rtl/top/rcf_solver.sv",
    "rtl/top/rcf_tap.sv",
    "rtl/top/rcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcf_tb",
    "files": [
      "tb/rcf_tb_mode.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/rcf_stream_check.sv",
      "tb/rcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=virus",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=ahb",
      "+test=bist +sram_fault=u_fit0.u_banks.u_bank3.u_macro +sram_fault_ns=40000",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_all +seed=3",
      "+test=singular",
      "+test=width",
      "+test=restart",
      "+test=params"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "rcf_fit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcf_top/setup.tcl",
    "sdc": [
      "constraints/rcf_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
