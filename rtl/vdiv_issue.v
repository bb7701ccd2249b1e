// ============================================================================
// vdiv_issue.v -- issue port, micro-op table and slot allocation
// ============================================================================

module vdiv_issue (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,

    input  wire       issue_valid,
    output reg        issue_ready,
    input  wire [1:0] issue_op,
    input  wire [1:0] issue_sew,
    input  wire [9:0] issue_vl,
    input  wire [5:0] issue_tag,

    input  wire       enable,
    input  wire       bist_block,
    input  wire       wake_valid,
    input  wire       wake_last,

    output reg        desc_valid,
    output reg  [1:0] desc_op,
    output reg  [1:0] desc_sew,
    output reg  [9:0] desc_vl,
    output reg  [5:0] desc_tag,
    output reg  [2:0] desc_last,
    output reg  [6:0] desc_slot,

    output reg  [7:0] alloc_ptr,
    input  wire [3:0] table_index,
    output wire [5:0] table_tag,
    output wire [1:0] table_sew,
    output wire [9:0] table_vl,
    output wire [2:0] table_last,

    output reg  [7:0] slots_used,
    output reg  [4:0] uops_used,
    output wire       idle
);

    `include "vdiv_params.vh"

    // ------------------------------------------------------------------------
    // Effective length and last group
    // ------------------------------------------------------------------------

    wire [9:0] vl_minus_one;
    reg        vl_over;
    reg  [9:0] vl_max;
    reg  [2:0] group_last;

    assign vl_minus_one = issue_vl - 10'd1;

    always @(*) begin
        case (issue_sew)
            2'd0: begin
                vl_over = issue_vl[9];
                vl_max = 10'd512;
                group_last = vl_minus_one[8:6];
            end
            2'd1: begin
                vl_over = |issue_vl[9:8];
                vl_max = 10'd256;
                group_last = vl_minus_one[7:5];
            end
            2'd2: begin
                vl_over = |issue_vl[9:7];
                vl_max = 10'd128;
                group_last = vl_minus_one[6:4];
            end
            default: begin
                vl_over = |issue_vl[9:6];
                vl_max = 10'd64;
                group_last = vl_minus_one[5:3];
            end
        endcase
    end

    wire [9:0] vl_effective;
    wire [2:0] last_effective;
    wire       vl_zero;

    assign vl_zero = issue_vl == 10'd0;
    assign vl_effective = vl_over ? vl_max : issue_vl;
    assign last_effective = vl_over ? 3'd7 : (vl_zero ? 3'd0 : group_last);

    // ------------------------------------------------------------------------
    // Counts after the current edge
    // ------------------------------------------------------------------------

    wire       accept;
    wire [7:0] slots_added;
    wire [7:0] slots_next;
    wire       uop_retired;
    wire [4:0] uops_next;
    wire [7:0] alloc_next;

    assign accept = issue_valid & issue_ready;
    assign slots_added = desc_valid ? {5'd0, desc_last} + 8'd1 : 8'd0;
    assign slots_next = slots_used + slots_added - {7'd0, wake_valid};
    assign uop_retired = wake_valid & wake_last;
    assign uops_next = uops_used + {4'd0, desc_valid} - {4'd0, uop_retired};
    assign alloc_next = alloc_ptr + slots_added;

    // The counts move only on an issue or a retirement.
    wire count_clk;

    vdiv_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | desc_valid | wake_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (rst) begin
            slots_used <= 8'd0;
            uops_used <= 5'd0;
            alloc_ptr <= 8'd0;
        end else begin
            slots_used <= slots_next;
            uops_used <= uops_next;
            alloc_ptr <= alloc_next;
        end
    end

    assign idle = (slots_used == 8'd0) & (uops_used == 5'd0) & ~desc_valid;

    // ------------------------------------------------------------------------
    // Lanes out of reset
    // ------------------------------------------------------------------------

    // The lanes take their reset from a top register and register it once
    // more, so they leave reset 2 cycles after the top.
    reg [1:0] release_count;

    wire released;

    assign released = release_count[1];

    always @(posedge clk) begin
        if (rst) begin
            release_count <= 2'd0;
        end else if (!released) begin
            release_count <= release_count + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Ready register
    // ------------------------------------------------------------------------

    // A micro-op accepted at this edge is not yet in the counts, so it is
    // charged with the largest group count, 8 slots. The exact count replaces
    // it one cycle later. Only the final mux waits for issue_valid.
    wire ready_base;
    wire ready_idle;
    wire ready_taken;

    assign ready_base = released & enable & ~bist_block;
    assign ready_idle = ready_base & (slots_next <= 8'd120) & (uops_next <= 5'd15);
    assign ready_taken = ready_base & (slots_next <= 8'd112) & (uops_next <= 5'd14);

    always @(posedge clk) begin
        if (rst) begin
            issue_ready <= 1'b0;
        end else begin
            issue_ready <= accept ? ready_taken : ready_idle;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            desc_valid <= 1'b0;
        end else begin
            desc_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            desc_op <= issue_op;
            desc_sew <= issue_sew;
            desc_vl <= vl_effective;
            desc_tag <= issue_tag;
            desc_last <= last_effective;
            desc_slot <= alloc_next[6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Micro-op table
    // ------------------------------------------------------------------------

    reg  [3:0] table_write;

    wire [NUM_UOPS-1:0] entry_enable;

    wire [5:0] entry_tag  [0:NUM_UOPS-1];
    wire [1:0] entry_sew  [0:NUM_UOPS-1];
    wire [9:0] entry_vl   [0:NUM_UOPS-1];
    wire [2:0] entry_last [0:NUM_UOPS-1];

    assign entry_enable = {NUM_UOPS{desc_valid}} & ({{(NUM_UOPS-1){1'b0}}, 1'b1} << table_write);

    genvar uop;
    generate
        for (uop = 0; uop < NUM_UOPS; uop = uop + 1) begin : g_entry
            wire entry_clk;

            vdiv_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_enable[uop]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [5:0] tag;
            reg [1:0] sew;
            reg [9:0] vl;
            reg [2:0] last;

            always @(posedge entry_clk) begin
                tag <= desc_tag;
                sew <= desc_sew;
                vl <= desc_vl;
                last <= desc_last;
            end

            assign entry_tag[uop] = tag;
            assign entry_sew[uop] = sew;
            assign entry_vl[uop] = vl;
            assign entry_last[uop] = last;
        end
    endgenerate

    always @(posedge count_clk) begin
        if (rst) begin
            table_write <= 4'd0;
        end else if (desc_valid) begin
            table_write <= table_write + 4'd1;
        end
    end

    assign table_tag = entry_tag[table_index];
    assign table_sew = entry_sew[table_index];
    assign table_vl = entry_vl[table_index];
    assign table_last = entry_last[table_index];

endmodule
