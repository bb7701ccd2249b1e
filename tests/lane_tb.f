// lane_tb.f -- file list of the lane-level testbench, relative to the repository root
+incdir+rtl
tb/models/kit_cells.v
tb/models/fakeregfile_128x64.v
rtl/vdiv_divider.v
rtl/vdiv_div_control.v
rtl/vdiv_div_setup.v
rtl/vdiv_div_recur.v
rtl/vdiv_div_final.v
rtl/vdiv_srt_select.v
rtl/vdiv_lzc64.v
rtl/vdiv_sync.v
rtl/vdiv_lockup_latch.v
rtl/vdiv_clock_gate.v
rtl/vdiv_bank.v
rtl/vdiv_collar.v
rtl/vdiv_lane_desc.v
rtl/vdiv_lane_dispatch.v
rtl/vdiv_lane_arbiter.v
rtl/vdiv_lane_complete.v
rtl/vdiv_lane.v
tests/lane_tb.sv
