// ============================================================================
// vdiv_top.v -- VDIV vector integer divide unit, top level
// ============================================================================

module vdiv_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         tck,
    input  wire         trst_n,

    input  wire         issue_valid,
    output wire         issue_ready,
    input  wire [1:0]   issue_op,
    input  wire [1:0]   issue_sew,
    input  wire [9:0]   issue_vl,
    input  wire [5:0]   issue_tag,

    input  wire         opnd_valid,
    input  wire [5:0]   opnd_tag,
    input  wire [2:0]   opnd_group,
    input  wire [511:0] opnd_dividend,
    input  wire [511:0] opnd_divisor,

    output wire         wb_valid,
    input  wire         wb_gnt,
    output wire [5:0]   wb_tag,
    output wire [2:0]   wb_group,
    output wire [511:0] wb_data,
    output wire [63:0]  wb_be,

    output wire         wake_valid,
    output wire [5:0]   wake_tag,
    output wire [2:0]   wake_group,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [4:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    `include "vdiv_params.vh"

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    wire core_rst;

    vdiv_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst)
    );

    // One reset register per lane
    reg [NUM_LANES-1:0] lane_rst_n;

    always @(posedge clk) begin
        lane_rst_n <= {NUM_LANES{~core_rst}};
    end

    // ------------------------------------------------------------------------
    // Issue port and micro-op table
    // ------------------------------------------------------------------------

    wire        ctrl_enable;
    wire        bist_block;
    wire        retire_valid;
    wire        retire_last;

    wire        desc_valid;
    wire [1:0]  desc_op;
    wire [1:0]  desc_sew;
    wire [9:0]  desc_vl;
    wire [5:0]  desc_tag;
    wire [2:0]  desc_last;
    wire [6:0]  desc_slot;

    wire [7:0]  alloc_ptr;
    wire [3:0]  table_index;
    wire [5:0]  table_tag;
    wire [1:0]  table_sew;
    wire [9:0]  table_vl;
    wire [2:0]  table_last;
    wire [7:0]  slots_used;
    wire [4:0]  uops_used;
    wire        unit_idle;

    vdiv_issue u_issue (
        .clk         (clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .issue_valid (issue_valid),
        .issue_ready (issue_ready),
        .issue_op    (issue_op),
        .issue_sew   (issue_sew),
        .issue_vl    (issue_vl),
        .issue_tag   (issue_tag),
        .enable      (ctrl_enable),
        .bist_block  (bist_block),
        .wake_valid  (retire_valid),
        .wake_last   (retire_last),
        .desc_valid  (desc_valid),
        .desc_op     (desc_op),
        .desc_sew    (desc_sew),
        .desc_vl     (desc_vl),
        .desc_tag    (desc_tag),
        .desc_last   (desc_last),
        .desc_slot   (desc_slot),
        .alloc_ptr   (alloc_ptr),
        .table_index (table_index),
        .table_tag   (table_tag),
        .table_sew   (table_sew),
        .table_vl    (table_vl),
        .table_last  (table_last),
        .slots_used  (slots_used),
        .uops_used   (uops_used),
        .idle        (unit_idle)
    );

    // ------------------------------------------------------------------------
    // Group tracker and drain
    // ------------------------------------------------------------------------

    wire [63:0]  cmpl_ptr;
    wire         drain_valid;
    wire [6:0]   drain_slot;
    wire [511:0] drain_data;

    wire         fill_valid;
    wire [5:0]   fill_tag;
    wire [2:0]   fill_group;
    wire         fill_last;
    wire [6:0]   fill_bytes;

    vdiv_drain u_drain (
        .clk         (clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .cmpl_ptr    (cmpl_ptr),
        .alloc_ptr   (alloc_ptr),
        .wake_valid  (retire_valid),
        .table_index (table_index),
        .table_tag   (table_tag),
        .table_sew   (table_sew),
        .table_vl    (table_vl),
        .table_last  (table_last),
        .drain_valid (drain_valid),
        .drain_slot  (drain_slot),
        .fill_valid  (fill_valid),
        .fill_tag    (fill_tag),
        .fill_group  (fill_group),
        .fill_last   (fill_last),
        .fill_bytes  (fill_bytes)
    );

    // ------------------------------------------------------------------------
    // Writeback buffer and wake-up
    // ------------------------------------------------------------------------

    wire wb_stall;

    vdiv_wb_buffer u_wb_buffer (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .fill_valid   (fill_valid),
        .fill_data    (drain_data),
        .fill_bytes   (fill_bytes),
        .fill_tag     (fill_tag),
        .fill_group   (fill_group),
        .fill_last    (fill_last),
        .wb_gnt       (wb_gnt),
        .wb_valid     (wb_valid),
        .wb_tag       (wb_tag),
        .wb_group     (wb_group),
        .wb_data      (wb_data),
        .wb_be        (wb_be),
        .wake_valid   (wake_valid),
        .wake_tag     (wake_tag),
        .wake_group   (wake_group),
        .retire_valid (retire_valid),
        .retire_last  (retire_last),
        .wb_stall     (wb_stall)
    );

    // ------------------------------------------------------------------------
    // Register port and registers
    // ------------------------------------------------------------------------

    wire        req_level;
    wire        req_we;
    wire [4:0]  req_addr;
    wire [31:0] req_wdata;
    wire        ack_level;
    wire [31:0] ack_rdata;

    wire        bist_pending;
    wire        bist_active;
    wire        bist_done;
    wire [23:0] bist_fail;
    wire [23:0] lane_fail;
    wire [NUM_LANES-1:0] opnd_accept;

    vdiv_regs_port u_regs_port (
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .scan_en          (scan_en),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .req_level_masked (req_level),
        .req_we           (req_we),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .ack_level        (ack_level),
        .ack_rdata        (ack_rdata)
    );

    vdiv_regs_core u_regs_core (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .req_level    (req_level),
        .req_we       (req_we),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .ack_level    (ack_level),
        .ack_rdata    (ack_rdata),
        .enable       (ctrl_enable),
        .slots_used   (slots_used),
        .uops_used    (uops_used),
        .bist_active  (bist_active),
        .bist_pending (bist_pending),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .issued       (desc_valid),
        .opnd_valid   (opnd_valid),
        .beat_accept  (opnd_accept[0]),
        .group_done   (retire_valid),
        .wb_stall     (wb_stall)
    );

    // ------------------------------------------------------------------------
    // TAP and BIST
    // ------------------------------------------------------------------------

    wire        test_mode;
    wire        bist_mode;

    wire [3:0]  pair_active;
    wire [3:0]  pair_clear;
    wire [3:0]  pair_we;
    wire [3:0]  pair_re;
    wire [27:0] pair_addr;
    wire [3:0]  pair_checker;
    wire [31:0] pair_invert;
    wire [31:0] pair_mask;

    vdiv_tap u_tap (
        .tck         (tck),
        .trst_n      (trst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .test_mode   (test_mode),
        .bist_mode   (bist_mode),
        .bist_done   (bist_done),
        .bist_active (bist_active),
        .bist_fail   (bist_fail)
    );

    vdiv_bist u_bist (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .bist_mode    (bist_mode),
        .unit_idle    (unit_idle),
        .lane_fail    (lane_fail),
        .block_issue  (bist_block),
        .pending      (bist_pending),
        .active       (bist_active),
        .done         (bist_done),
        .fail         (bist_fail),
        .pair_active  (pair_active),
        .pair_clear   (pair_clear),
        .pair_we      (pair_we),
        .pair_re      (pair_re),
        .pair_addr    (pair_addr),
        .pair_checker (pair_checker),
        .pair_invert  (pair_invert),
        .pair_mask    (pair_mask)
    );

    // ------------------------------------------------------------------------
    // Scan entry and exit
    // ------------------------------------------------------------------------

    // Chain k enters lane l at bit 8l+k of scan_link
    wire [8*(NUM_LANES+1)-1:0] scan_link;

    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
            vdiv_lockup_latch u_entry_latch (
                .clk (clk),
                .d   (scan_in[chain]),
                .q   (scan_link[chain])
            );
            vdiv_lockup_latch u_exit_latch (
                .clk (clk),
                .d   (scan_link[8*NUM_LANES + chain]),
                .q   (scan_out[chain])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    vdiv_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane_rst_n[0]),
        .lane_id       (3'd0),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[0 +: 8]),
        .scan_out      (scan_link[8 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[0 +: 64]),
        .opnd_divisor  (opnd_divisor[0 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[0 +: 64]),
        .cmpl_ptr      (cmpl_ptr[0 +: 8]),
        .opnd_accept   (opnd_accept[0]),
        .bist_active   (pair_active[0]),
        .bist_clear    (pair_clear[0]),
        .bist_we       (pair_we[0]),
        .bist_re       (pair_re[0]),
        .bist_addr     (pair_addr[0 +: 7]),
        .bist_checker  (pair_checker[0]),
        .bist_invert   (pair_invert[0 +: 8]),
        .bist_mask     (pair_mask[0 +: 8]),
        .bist_fail     (lane_fail[0 +: 3])
    );

    vdiv_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane_rst_n[1]),
        .lane_id       (3'd1),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[8 +: 8]),
        .scan_out      (scan_link[16 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[64 +: 64]),
        .opnd_divisor  (opnd_divisor[64 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[64 +: 64]),
        .cmpl_ptr      (cmpl_ptr[8 +: 8]),
        .opnd_accept   (opnd_accept[1]),
        .bist_active   (pair_active[0]),
        .bist_clear    (pair_clear[0]),
        .bist_we       (pair_we[0]),
        .bist_re       (pair_re[0]),
        .bist_addr     (pair_addr[0 +: 7]),
        .bist_checker  (pair_checker[0]),
        .bist_invert   (pair_invert[0 +: 8]),
        .bist_mask     (pair_mask[0 +: 8]),
        .bist_fail     (lane_fail[3 +: 3])
    );

    vdiv_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane_rst_n[2]),
        .lane_id       (3'd2),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[16 +: 8]),
        .scan_out      (scan_link[24 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[128 +: 64]),
        .opnd_divisor  (opnd_divisor[128 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[128 +: 64]),
        .cmpl_ptr      (cmpl_ptr[16 +: 8]),
        .opnd_accept   (opnd_accept[2]),
        .bist_active   (pair_active[1]),
        .bist_clear    (pair_clear[1]),
        .bist_we       (pair_we[1]),
        .bist_re       (pair_re[1]),
        .bist_addr     (pair_addr[7 +: 7]),
        .bist_checker  (pair_checker[1]),
        .bist_invert   (pair_invert[8 +: 8]),
        .bist_mask     (pair_mask[8 +: 8]),
        .bist_fail     (lane_fail[6 +: 3])
    );

    vdiv_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane_rst_n[3]),
        .lane_id       (3'd3),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[24 +: 8]),
        .scan_out      (scan_link[32 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[192 +: 64]),
        .opnd_divisor  (opnd_divisor[192 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[192 +: 64]),
        .cmpl_ptr      (cmpl_ptr[24 +: 8]),
        .opnd_accept   (opnd_accept[3]),
        .bist_active   (pair_active[1]),
        .bist_clear    (pair_clear[1]),
        .bist_we       (pair_we[1]),
        .bist_re       (pair_re[1]),
        .bist_addr     (pair_addr[7 +: 7]),
        .bist_checker  (pair_checker[1]),
        .bist_invert   (pair_invert[8 +: 8]),
        .bist_mask     (pair_mask[8 +: 8]),
        .bist_fail     (lane_fail[9 +: 3])
    );

    vdiv_lane u_lane4 (
        .clk           (clk),
        .rst_n         (lane_rst_n[4]),
        .lane_id       (3'd4),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[32 +: 8]),
        .scan_out      (scan_link[40 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[256 +: 64]),
        .opnd_divisor  (opnd_divisor[256 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[256 +: 64]),
        .cmpl_ptr      (cmpl_ptr[32 +: 8]),
        .opnd_accept   (opnd_accept[4]),
        .bist_active   (pair_active[2]),
        .bist_clear    (pair_clear[2]),
        .bist_we       (pair_we[2]),
        .bist_re       (pair_re[2]),
        .bist_addr     (pair_addr[14 +: 7]),
        .bist_checker  (pair_checker[2]),
        .bist_invert   (pair_invert[16 +: 8]),
        .bist_mask     (pair_mask[16 +: 8]),
        .bist_fail     (lane_fail[12 +: 3])
    );

    vdiv_lane u_lane5 (
        .clk           (clk),
        .rst_n         (lane_rst_n[5]),
        .lane_id       (3'd5),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[40 +: 8]),
        .scan_out      (scan_link[48 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[320 +: 64]),
        .opnd_divisor  (opnd_divisor[320 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[320 +: 64]),
        .cmpl_ptr      (cmpl_ptr[40 +: 8]),
        .opnd_accept   (opnd_accept[5]),
        .bist_active   (pair_active[2]),
        .bist_clear    (pair_clear[2]),
        .bist_we       (pair_we[2]),
        .bist_re       (pair_re[2]),
        .bist_addr     (pair_addr[14 +: 7]),
        .bist_checker  (pair_checker[2]),
        .bist_invert   (pair_invert[16 +: 8]),
        .bist_mask     (pair_mask[16 +: 8]),
        .bist_fail     (lane_fail[15 +: 3])
    );

    vdiv_lane u_lane6 (
        .clk           (clk),
        .rst_n         (lane_rst_n[6]),
        .lane_id       (3'd6),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[48 +: 8]),
        .scan_out      (scan_link[56 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[384 +: 64]),
        .opnd_divisor  (opnd_divisor[384 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[384 +: 64]),
        .cmpl_ptr      (cmpl_ptr[48 +: 8]),
        .opnd_accept   (opnd_accept[6]),
        .bist_active   (pair_active[3]),
        .bist_clear    (pair_clear[3]),
        .bist_we       (pair_we[3]),
        .bist_re       (pair_re[3]),
        .bist_addr     (pair_addr[21 +: 7]),
        .bist_checker  (pair_checker[3]),
        .bist_invert   (pair_invert[24 +: 8]),
        .bist_mask     (pair_mask[24 +: 8]),
        .bist_fail     (lane_fail[18 +: 3])
    );

    vdiv_lane u_lane7 (
        .clk           (clk),
        .rst_n         (lane_rst_n[7]),
        .lane_id       (3'd7),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_link[56 +: 8]),
        .scan_out      (scan_link[64 +: 8]),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend[448 +: 64]),
        .opnd_divisor  (opnd_divisor[448 +: 64]),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data[448 +: 64]),
        .cmpl_ptr      (cmpl_ptr[56 +: 8]),
        .opnd_accept   (opnd_accept[7]),
        .bist_active   (pair_active[3]),
        .bist_clear    (pair_clear[3]),
        .bist_we       (pair_we[3]),
        .bist_re       (pair_re[3]),
        .bist_addr     (pair_addr[21 +: 7]),
        .bist_checker  (pair_checker[3]),
        .bist_invert   (pair_invert[24 +: 8]),
        .bist_mask     (pair_mask[24 +: 8]),
        .bist_fail     (lane_fail[21 +: 3])
    );

endmodule
