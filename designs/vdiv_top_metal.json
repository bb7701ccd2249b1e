{
  "top": "vdiv_top",
  "files": [
    "build/900/metal/rtl/vdiv_sync.v",
    "build/900/metal/rtl/vdiv_lockup_latch.v",
    "build/900/metal/rtl/vdiv_clock_gate.v",
    "build/900/metal/rtl/vdiv_bank.v",
    "build/900/metal/rtl/vdiv_collar.v",
    "build/900/metal/rtl/vdiv_lzc64.v",
    "build/900/metal/rtl/vdiv_srt_select.v",
    "build/900/metal/rtl/vdiv_div_control.v",
    "build/900/metal/rtl/vdiv_div_setup.v",
    "build/900/metal/rtl/vdiv_div_recur.v",
    "build/900/metal/rtl/vdiv_div_final.v",
    "build/900/metal/rtl/vdiv_divider.v",
    "build/900/metal/rtl/vdiv_lane_desc.v",
    "build/900/metal/rtl/vdiv_lane_dispatch.v",
    "build/900/metal/rtl/vdiv_lane_arbiter.v",
    "build/900/metal/rtl/vdiv_lane_complete.v",
    "build/900/metal/rtl/vdiv_lane.v",
    "build/900/metal/rtl/vdiv_reset_sync.v",
    "build/900/metal/rtl/vdiv_issue.v",
    "build/900/metal/rtl/vdiv_drain.v",
    "build/900/metal/rtl/vdiv_wb_buffer.v",
    "build/900/metal/rtl/vdiv_regs_core.v",
    "build/900/metal/rtl/vdiv_regs_port.v",
    "build/900/metal/rtl/vdiv_tap.v",
    "build/900/metal/rtl/vdiv_bist.v",
    "build/900/metal/rtl/vdiv_top.v"
  ],
  "inc": [
    "build/900/metal/rtl"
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
      "build/900/metal/tb/vdiv_ref_pkg.sv",
      "build/900/metal/tb/vdiv_tb.sv"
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
