{
  "top": "vdiv_top",
  "files": [
    "rtl/vdiv_sync.v",
    "rtl/vdiv_lockup_latch.v",
    "rtl/vdiv_clock_gate.v",
    "rtl/vdiv_bank.v",
    "rtl/vdiv_collar.v",
    "rtl/vdiv_lzc64.v",
    "rtl/vdiv_srt_select.v",
    "rtl/vdiv_div_control.v",
    "rtl/vdiv_div_setup.v",
    "rtl/vdiv_div_recur.v",
    "rtl/vdiv_div_final.v",
    "rtl/vdiv_divider.v",
    "rtl/vdiv_lane_desc.v",
    "rtl/vdiv_lane_dispatch.v",
    "rtl/vdiv_lane_arbiter.v",
    "rtl/vdiv_lane_complete.v",
    "rtl/vdiv_lane.v",
    "rtl/vdiv_reset_sync.v",
    "rtl/vdiv_issue.v",
    "rtl/vdiv_drain.v",
    "rtl/vdiv_wb_buffer.v",
    "rtl/vdiv_regs_core.v",
    "rtl/vdiv_regs_port.v",
    "rtl/vdiv_tap.v",
    "rtl/vdiv_bist.v",
    "rtl/vdiv_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": null,
      "target_ns": null
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdiv_tb",
    "files": [
      "tb/vdiv_ref_pkg.sv",
      "tb/vdiv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=arith",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=latency",
      "+test=stream",
      "+test=fullpool",
      "+test=regport",
      "+test=bist",
      "+test=bist_fault +fakeregfile_fault_path=u_lane5.u_result_collar.u_bank.u_macro +fakeregfile_stuck_byte=01",
      "+test=reset",
      "+test=scan"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "vdiv_lane"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdiv_top_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srt_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "SRT division (encyclopedia article)",
      "Improve High Performance Factor for Floating Point SRT Division (abstract)"
    ]
  },
  "goal": {
    "figure": "bench_results_per_kcycle",
    "claimed": null
  }
}