// ============================================================================
// vdiv_lane_desc.v -- descriptor queue, beat check and dispatch cursor
// ============================================================================

module vdiv_lane_desc (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire [2:0] lane_id,

    input  wire       push_valid,
    input  wire [1:0] push_op,
    input  wire [1:0] push_sew,
    input  wire [9:0] push_vl,
    input  wire [5:0] push_tag,
    input  wire [2:0] push_last,
    input  wire [6:0] push_slot,

    input  wire       beat_valid,
    input  wire [5:0] beat_tag,
    input  wire [2:0] beat_group,
    output wire       beat_accept,
    output wire [6:0] beat_slot,

    output wire       dispatch_valid,
    output wire [1:0] dispatch_op,
    output wire [1:0] dispatch_sew,
    output wire [3:0] dispatch_count,
    output wire [6:0] dispatch_slot,
    input  wire       dispatch_next
);

    // ------------------------------------------------------------------------
    // Body elements of this lane
    // ------------------------------------------------------------------------

    // Group g holds this lane's elements (8g + lane_id) x E to that plus E-1,
    // with E = 64/SEW. The groups below full_groups are all body, the group
    // at full_groups holds partial_count body elements, and later groups none.
    // This is worked out at the push, so that dispatch needs only a compare.
    reg  [3:0]  word_elements;
    reg  [5:0]  lane_offset;
    reg  [3:0]  full_groups;
    reg  [5:0]  stride_rest;
    wire [10:0] lane_remaining;
    wire        lane_empty;
    wire [3:0]  partial_count;

    always @* begin
        case (push_sew)
            2'd0: begin
                word_elements = 4'd8;
                lane_offset = {lane_id, 3'd0};
            end
            2'd1: begin
                word_elements = 4'd4;
                lane_offset = {1'b0, lane_id, 2'd0};
            end
            2'd2: begin
                word_elements = 4'd2;
                lane_offset = {2'd0, lane_id, 1'b0};
            end
            default: begin
                word_elements = 4'd1;
                lane_offset = {3'd0, lane_id};
            end
        endcase
    end

    assign lane_remaining = {1'b0, push_vl} - {5'd0, lane_offset};
    assign lane_empty = lane_remaining[10] | (lane_remaining == 11'd0);

    always @* begin
        case (push_sew)
            2'd0: begin
                full_groups = lane_remaining[9:6];
                stride_rest = lane_remaining[5:0];
            end
            2'd1: begin
                full_groups = lane_remaining[8:5];
                stride_rest = {1'b0, lane_remaining[4:0]};
            end
            2'd2: begin
                full_groups = lane_remaining[7:4];
                stride_rest = {2'd0, lane_remaining[3:0]};
            end
            default: begin
                full_groups = lane_remaining[6:3];
                stride_rest = {3'd0, lane_remaining[2:0]};
            end
        endcase
    end

    assign partial_count = (stride_rest >= {2'd0, word_elements}) ? word_elements : stride_rest[3:0];

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    // Fields of all entries, entry 0 lowest
    wire [16*2-1:0] entry_op;
    wire [16*2-1:0] entry_sew;
    wire [16*4-1:0] entry_full;
    wire [16*4-1:0] entry_partial;
    wire [16*6-1:0] entry_tag;
    wire [16*3-1:0] entry_last;
    wire [16*7-1:0] entry_slot;

    reg [4:0] push_pointer;
    reg [4:0] beat_pointer;
    reg [4:0] dispatch_pointer;

    wire queue_full;
    wire push_accept;

    assign queue_full = (push_pointer[3:0] == dispatch_pointer[3:0]) & (push_pointer[4] != dispatch_pointer[4]);
    assign push_accept = push_valid & ~queue_full & ~reset;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_entry
            reg [1:0] op;
            reg [1:0] sew;
            reg [3:0] full;
            reg [3:0] partial;
            reg [5:0] tag;
            reg [2:0] last;
            reg [6:0] slot;

            wire entry_clk;

            vdiv_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push_accept & (push_pointer[3:0] == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                op <= push_op;
                sew <= push_sew;
                full <= lane_empty ? 4'd0 : full_groups;
                partial <= lane_empty ? 4'd0 : partial_count;
                tag <= push_tag;
                last <= push_last;
                slot <= push_slot;
            end

            assign entry_op[2*index +: 2] = op;
            assign entry_sew[2*index +: 2] = sew;
            assign entry_full[4*index +: 4] = full;
            assign entry_partial[4*index +: 4] = partial;
            assign entry_tag[6*index +: 6] = tag;
            assign entry_last[3*index +: 3] = last;
            assign entry_slot[7*index +: 7] = slot;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat check
    // ------------------------------------------------------------------------

    reg [2:0] expected_group;

    wire       beat_entry_valid;
    wire [5:0] beat_entry_tag;
    wire [2:0] beat_entry_last;
    wire [6:0] beat_entry_slot;
    wire       beat_entry_done;

    assign beat_entry_valid = beat_pointer != push_pointer;
    assign beat_entry_tag = entry_tag[6*beat_pointer[3:0] +: 6];
    assign beat_entry_last = entry_last[3*beat_pointer[3:0] +: 3];
    assign beat_entry_slot = entry_slot[7*beat_pointer[3:0] +: 7];

    assign beat_accept = beat_valid & beat_entry_valid & ~reset & (beat_tag == beat_entry_tag) & (beat_group == expected_group);
    assign beat_slot = beat_entry_slot + {4'd0, expected_group};
    assign beat_entry_done = expected_group == beat_entry_last;

    // ------------------------------------------------------------------------
    // Dispatch cursor
    // ------------------------------------------------------------------------

    reg [2:0] cursor_group;
    reg [7:0] written_groups;

    wire [2:0] dispatch_last;
    wire [3:0] dispatch_full;
    wire [3:0] dispatch_partial;
    wire       dispatch_entry_done;
    reg  [3:0] dispatch_elements;

    assign dispatch_valid = written_groups != 8'd0;
    assign dispatch_op = entry_op[2*dispatch_pointer[3:0] +: 2];
    assign dispatch_sew = entry_sew[2*dispatch_pointer[3:0] +: 2];
    assign dispatch_last = entry_last[3*dispatch_pointer[3:0] +: 3];
    assign dispatch_full = entry_full[4*dispatch_pointer[3:0] +: 4];
    assign dispatch_partial = entry_partial[4*dispatch_pointer[3:0] +: 4];
    assign dispatch_slot = entry_slot[7*dispatch_pointer[3:0] +: 7] + {4'd0, cursor_group};
    assign dispatch_entry_done = cursor_group == dispatch_last;

    always @* begin
        case (dispatch_sew)
            2'd0: dispatch_elements = 4'd8;
            2'd1: dispatch_elements = 4'd4;
            2'd2: dispatch_elements = 4'd2;
            default: dispatch_elements = 4'd1;
        endcase
    end

    assign dispatch_count = ({1'b0, cursor_group} < dispatch_full) ? dispatch_elements : (({1'b0, cursor_group} == dispatch_full) ? dispatch_partial : 4'd0);

    // ------------------------------------------------------------------------
    // Pointers and counters
    // ------------------------------------------------------------------------

    wire push_pointer_clk;
    wire beat_pointer_clk;
    wire dispatch_pointer_clk;
    wire written_clk;

    vdiv_clock_gate u_push_pointer_gate (
        .clk         (clk),
        .enable      (reset | push_accept),
        .test_enable (scan_en),
        .gated_clk   (push_pointer_clk)
    );

    always @(posedge push_pointer_clk) begin
        if (reset) begin
            push_pointer <= 5'd0;
        end else begin
            push_pointer <= push_pointer + 5'd1;
        end
    end

    vdiv_clock_gate u_beat_pointer_gate (
        .clk         (clk),
        .enable      (reset | beat_accept),
        .test_enable (scan_en),
        .gated_clk   (beat_pointer_clk)
    );

    always @(posedge beat_pointer_clk) begin
        if (reset) begin
            beat_pointer <= 5'd0;
            expected_group <= 3'd0;
        end else if (beat_entry_done) begin
            beat_pointer <= beat_pointer + 5'd1;
            expected_group <= 3'd0;
        end else begin
            expected_group <= expected_group + 3'd1;
        end
    end

    vdiv_clock_gate u_dispatch_pointer_gate (
        .clk         (clk),
        .enable      (reset | dispatch_next),
        .test_enable (scan_en),
        .gated_clk   (dispatch_pointer_clk)
    );

    always @(posedge dispatch_pointer_clk) begin
        if (reset) begin
            dispatch_pointer <= 5'd0;
            cursor_group <= 3'd0;
        end else if (dispatch_entry_done) begin
            dispatch_pointer <= dispatch_pointer + 5'd1;
            cursor_group <= 3'd0;
        end else begin
            cursor_group <= cursor_group + 3'd1;
        end
    end

    // A beat and a dispatch in one cycle leave the count as it is
    vdiv_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (reset | (beat_accept ^ dispatch_next)),
        .test_enable (scan_en),
        .gated_clk   (written_clk)
    );

    always @(posedge written_clk) begin
        if (reset) begin
            written_groups <= 8'd0;
        end else if (beat_accept) begin
            written_groups <= written_groups + 8'd1;
        end else begin
            written_groups <= written_groups - 8'd1;
        end
    end

endmodule
