// ============================================================================
// vdiv_lane.v -- one lane: operand banks, dividers and result bank
// ============================================================================

module vdiv_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  lane_id,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        opnd_valid,
    input  wire [5:0]  opnd_tag,
    input  wire [2:0]  opnd_group,
    input  wire [63:0] opnd_dividend,
    input  wire [63:0] opnd_divisor,

    input  wire        desc_valid,
    input  wire [1:0]  desc_op,
    input  wire [1:0]  desc_sew,
    input  wire [9:0]  desc_vl,
    input  wire [5:0]  desc_tag,
    input  wire [2:0]  desc_last,
    input  wire [6:0]  desc_slot,

    input  wire        drain_valid,
    input  wire [6:0]  drain_slot,
    output reg  [63:0] drain_data,

    output reg  [7:0]  cmpl_ptr,
    output reg         opnd_accept,

    input  wire        bist_active,
    input  wire        bist_clear,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [6:0]  bist_addr,
    input  wire        bist_checker,
    input  wire [7:0]  bist_invert,
    input  wire [7:0]  bist_mask,
    output wire [2:0]  bist_fail
);

    `include "vdiv_params.vh"

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        reset;

    reg        beat_valid;
    reg [5:0]  beat_tag;
    reg [2:0]  beat_group;
    reg [63:0] beat_dividend;
    reg [63:0] beat_divisor;

    reg        push_valid;
    reg [1:0]  push_op;
    reg [1:0]  push_sew;
    reg [9:0]  push_vl;
    reg [5:0]  push_tag;
    reg [2:0]  push_last;
    reg [6:0]  push_slot;

    reg        drain_read;
    reg [6:0]  drain_address;

    reg        bist_active_q;
    reg        bist_clear_q;
    reg        bist_write_q;
    reg        bist_read_q;
    reg [6:0]  bist_address_q;
    reg        bist_checker_q;
    reg [7:0]  bist_invert_q;
    reg [7:0]  bist_mask_q;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    always @(posedge clk) begin
        beat_valid <= opnd_valid;
        beat_tag <= opnd_tag;
        beat_group <= opnd_group;
        beat_dividend <= opnd_dividend;
        beat_divisor <= opnd_divisor;
    end

    // desc_valid, drain_valid and bist_active leave flip-flops of the top
    // with no logic between, so they may enable the gates below.
    wire push_clk;
    wire drain_clk;
    wire bist_clk;

    always @(posedge clk) begin
        push_valid <= desc_valid;
    end

    vdiv_clock_gate u_push_gate (
        .clk         (clk),
        .enable      (desc_valid),
        .test_enable (scan_en),
        .gated_clk   (push_clk)
    );

    always @(posedge push_clk) begin
        push_op <= desc_op;
        push_sew <= desc_sew;
        push_vl <= desc_vl;
        push_tag <= desc_tag;
        push_last <= desc_last;
        push_slot <= desc_slot;
    end

    always @(posedge clk) begin
        drain_read <= drain_valid;
    end

    vdiv_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_valid),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always @(posedge drain_clk) begin
        drain_address <= drain_slot;
    end

    always @(posedge clk) begin
        bist_active_q <= bist_active;
        bist_clear_q <= bist_clear;
        bist_write_q <= bist_we;
        bist_read_q <= bist_re;
    end

    vdiv_clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_active),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    always @(posedge bist_clk) begin
        bist_address_q <= bist_addr;
        bist_checker_q <= bist_checker;
        bist_invert_q <= bist_invert;
        bist_mask_q <= bist_mask;
    end

    // ------------------------------------------------------------------------
    // Descriptor queue and beat check
    // ------------------------------------------------------------------------

    wire       beat_accept;
    wire [6:0] beat_slot;
    wire       dispatch_valid;
    wire [1:0] dispatch_op;
    wire [1:0] dispatch_sew;
    wire [3:0] dispatch_count;
    wire [6:0] dispatch_slot;
    wire       dispatch_next;

    vdiv_lane_desc u_desc (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .lane_id        (lane_id),
        .push_valid     (push_valid),
        .push_op        (push_op),
        .push_sew       (push_sew),
        .push_vl        (push_vl),
        .push_tag       (push_tag),
        .push_last      (push_last),
        .push_slot      (push_slot),
        .beat_valid     (beat_valid),
        .beat_tag       (beat_tag),
        .beat_group     (beat_group),
        .beat_accept    (beat_accept),
        .beat_slot      (beat_slot),
        .dispatch_valid (dispatch_valid),
        .dispatch_op    (dispatch_op),
        .dispatch_sew   (dispatch_sew),
        .dispatch_count (dispatch_count),
        .dispatch_slot  (dispatch_slot),
        .dispatch_next  (dispatch_next)
    );

    always @(posedge clk) begin
        opnd_accept <= beat_accept;
    end

    // ------------------------------------------------------------------------
    // Operand banks
    // ------------------------------------------------------------------------

    wire        operand_read;
    wire [6:0]  operand_address;
    wire [63:0] dividend_data;
    wire [63:0] divisor_data;

    vdiv_collar u_dividend_collar (
        .clk                    (clk),
        .reset                  (reset),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .function_write_enable  (beat_accept),
        .function_write_address (beat_slot),
        .function_write_data    (beat_dividend),
        .function_write_mask    ({64{1'b1}}),
        .function_read_enable   (operand_read),
        .function_read_address  (operand_address),
        .function_read_data     (dividend_data),
        .bist_active            (bist_active_q),
        .bist_clear             (bist_clear_q),
        .bist_write             (bist_write_q),
        .bist_read              (bist_read_q),
        .bist_address           (bist_address_q),
        .bist_checker           (bist_checker_q),
        .bist_invert            (bist_invert_q),
        .bist_mask              (bist_mask_q),
        .bist_fail              (bist_fail[0])
    );

    vdiv_collar u_divisor_collar (
        .clk                    (clk),
        .reset                  (reset),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .function_write_enable  (beat_accept),
        .function_write_address (beat_slot),
        .function_write_data    (beat_divisor),
        .function_write_mask    ({64{1'b1}}),
        .function_read_enable   (operand_read),
        .function_read_address  (operand_address),
        .function_read_data     (divisor_data),
        .bist_active            (bist_active_q),
        .bist_clear             (bist_clear_q),
        .bist_write             (bist_write_q),
        .bist_read              (bist_read_q),
        .bist_address           (bist_address_q),
        .bist_checker           (bist_checker_q),
        .bist_invert            (bist_invert_q),
        .bist_mask              (bist_mask_q),
        .bist_fail              (bist_fail[1])
    );

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    wire                    skip_valid;
    wire [6:0]              skip_slot;
    wire                    word_busy;
    wire [6:0]              word_slot;
    wire                    track_full;
    wire                    take_valid;
    wire [1:0]              take_sew;
    wire [NUM_DIVIDERS-1:0] divider_ready;
    wire [NUM_DIVIDERS-1:0] divider_valid;
    wire [1:0]              element_op;
    wire [1:0]              element_sew;
    wire [63:0]             element_dividend;
    wire [63:0]             element_divisor;
    wire [9:0]              element_info;

    vdiv_lane_dispatch #(
        .DIVIDERS (NUM_DIVIDERS)
    ) u_dispatch (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .dispatch_valid   (dispatch_valid),
        .dispatch_op      (dispatch_op),
        .dispatch_sew     (dispatch_sew),
        .dispatch_count   (dispatch_count),
        .dispatch_slot    (dispatch_slot),
        .dispatch_next    (dispatch_next),
        .read_enable      (operand_read),
        .read_address     (operand_address),
        .dividend_data    (dividend_data),
        .divisor_data     (divisor_data),
        .skip_valid       (skip_valid),
        .skip_slot        (skip_slot),
        .word_busy        (word_busy),
        .word_slot        (word_slot),
        .track_full       (track_full),
        .take_valid       (take_valid),
        .take_sew         (take_sew),
        .divider_ready    (divider_ready),
        .divider_valid    (divider_valid),
        .element_op       (element_op),
        .element_sew      (element_sew),
        .element_dividend (element_dividend),
        .element_divisor  (element_divisor),
        .element_info     (element_info)
    );

    // ------------------------------------------------------------------------
    // Dividers
    // ------------------------------------------------------------------------

    wire [NUM_DIVIDERS-1:0]    result_valid;
    wire [NUM_DIVIDERS-1:0]    result_ready;
    wire [NUM_DIVIDERS*64-1:0] result_data;
    wire [NUM_DIVIDERS*10-1:0] result_info;

    genvar divider;
    generate
        for (divider = 0; divider < NUM_DIVIDERS; divider = divider + 1) begin : g_divider
            vdiv_divider u_divider (
                .clk          (clk),
                .rst          (reset),
                .scan_en      (scan_en),
                .in_valid     (divider_valid[divider]),
                .in_ready     (divider_ready[divider]),
                .in_op        (element_op),
                .in_sew       (element_sew),
                .in_dividend  (element_dividend),
                .in_divisor   (element_divisor),
                .in_info      (element_info),
                .out_valid    (result_valid[divider]),
                .out_ready    (result_ready[divider]),
                .out_result   (result_data[64*divider +: 64]),
                .out_info     (result_info[10*divider +: 10])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Writeback arbiter and completion
    // ------------------------------------------------------------------------

    wire [7:0]  pointer;
    wire        retire_valid;
    wire [9:0]  retire_info;
    wire [1:0]  retire_sew;
    wire        result_write;
    wire [6:0]  result_address;
    wire [63:0] result_write_data;
    wire [63:0] result_write_mask;

    vdiv_lane_arbiter #(
        .DIVIDERS (NUM_DIVIDERS)
    ) u_arbiter (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .oldest_slot   (pointer[6:0]),
        .result_valid  (result_valid),
        .result_data   (result_data),
        .result_info   (result_info),
        .result_ready  (result_ready),
        .retire_valid  (retire_valid),
        .retire_info   (retire_info),
        .retire_sew    (retire_sew),
        .write_enable  (result_write),
        .write_address (result_address),
        .write_data    (result_write_data),
        .write_mask    (result_write_mask)
    );

    // A divider holds at most six elements (two setup registers, the
    // recurrence and three final registers), and one more waits in the
    // arbiter register. A smaller table would only hold back dispatch.
    vdiv_lane_complete #(
        .TRACK_DEPTH (6 * NUM_DIVIDERS + 1)
    ) u_complete (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .skip_valid   (skip_valid),
        .skip_slot    (skip_slot),
        .word_busy    (word_busy),
        .word_slot    (word_slot),
        .take_valid   (take_valid),
        .take_info    (element_info),
        .take_sew     (take_sew),
        .track_full   (track_full),
        .retire_valid (retire_valid),
        .retire_info  (retire_info),
        .retire_sew   (retire_sew),
        .pointer      (pointer)
    );

    always @(posedge clk) begin
        cmpl_ptr <= pointer;
    end

    // ------------------------------------------------------------------------
    // Result bank and drain read
    // ------------------------------------------------------------------------

    wire [63:0] result_read_data;
    reg         drain_return;
    wire        return_clk;

    vdiv_collar u_result_collar (
        .clk                    (clk),
        .reset                  (reset),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .function_write_enable  (result_write),
        .function_write_address (result_address),
        .function_write_data    (result_write_data),
        .function_write_mask    (result_write_mask),
        .function_read_enable   (drain_read),
        .function_read_address  (drain_address),
        .function_read_data     (result_read_data),
        .bist_active            (bist_active_q),
        .bist_clear             (bist_clear_q),
        .bist_write             (bist_write_q),
        .bist_read              (bist_read_q),
        .bist_address           (bist_address_q),
        .bist_checker           (bist_checker_q),
        .bist_invert            (bist_invert_q),
        .bist_mask              (bist_mask_q),
        .bist_fail              (bist_fail[2])
    );

    always @(posedge clk) begin
        drain_return <= drain_read;
    end

    vdiv_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (drain_return),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always @(posedge return_clk) begin
        drain_data <= result_read_data;
    end

    // ------------------------------------------------------------------------
    // Scan lockup latches
    // ------------------------------------------------------------------------

    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
            vdiv_lockup_latch u_lockup (
                .clk (clk),
                .d   (scan_in[chain]),
                .q   (scan_out[chain])
            );
        end
    endgenerate

endmodule
