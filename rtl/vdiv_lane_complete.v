// ============================================================================
// vdiv_lane_complete.v -- in-flight elements, completion bitmap and pointer
// ============================================================================

module vdiv_lane_complete #(
    parameter TRACK_DEPTH = 16
) (
    input  wire       clk,
    input  wire       reset,

    input  wire       skip_valid,
    input  wire [6:0] skip_slot,
    input  wire       word_busy,
    input  wire [6:0] word_slot,
    input  wire       take_valid,
    input  wire [9:0] take_info,
    input  wire [1:0] take_sew,
    output wire       track_full,

    input  wire       retire_valid,
    input  wire [9:0] retire_info,
    output reg  [1:0] retire_sew,

    output reg  [7:0] pointer
);

    // ------------------------------------------------------------------------
    // Elements handed to a divider and not yet written
    // ------------------------------------------------------------------------

    // An entry is kept until its result leaves the arbiter register, so the
    // arbiter can look up the element width by the exact slot and offset.
    reg [TRACK_DEPTH-1:0] track_valid;
    reg [9:0]             track_info [0:TRACK_DEPTH-1];
    reg [1:0]             track_sew  [0:TRACK_DEPTH-1];

    wire [TRACK_DEPTH-1:0] free_entry;
    wire [TRACK_DEPTH-1:0] insert_select;
    reg  [TRACK_DEPTH-1:0] retire_match;
    reg  [TRACK_DEPTH-1:0] slot_sibling;

    assign free_entry = ~track_valid;
    assign insert_select = free_entry & ~(free_entry - {{(TRACK_DEPTH-1){1'b0}}, 1'b1});
    assign track_full = track_valid == {TRACK_DEPTH{1'b1}};

    integer entry;

    always @* begin
        for (entry = 0; entry < TRACK_DEPTH; entry = entry + 1) begin
            retire_match[entry] = track_valid[entry] & (track_info[entry] == retire_info);
            slot_sibling[entry] = track_valid[entry] & (track_info[entry][9:3] == retire_info[9:3]) & (track_info[entry][2:0] != retire_info[2:0]);
        end
    end

    always @* begin
        retire_sew = 2'd0;
        for (entry = 0; entry < TRACK_DEPTH; entry = entry + 1) begin
            retire_sew = retire_sew | (track_sew[entry] & {2{retire_match[entry]}});
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            track_valid <= {TRACK_DEPTH{1'b0}};
        end else begin
            track_valid <= (track_valid & ~(retire_match & {TRACK_DEPTH{retire_valid}})) | (insert_select & {TRACK_DEPTH{take_valid}});
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < TRACK_DEPTH; entry = entry + 1) begin
            if (take_valid & insert_select[entry]) begin
                track_info[entry] <= take_info;
                track_sew[entry] <= take_sew;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot complete
    // ------------------------------------------------------------------------

    wire retire_complete;

    // The last element of a slot to leave the arbiter completes it, unless the
    // dispatcher still holds elements of that slot.
    assign retire_complete = retire_valid & (slot_sibling == {TRACK_DEPTH{1'b0}}) & ~(word_busy & (word_slot == retire_info[9:3]));

    // ------------------------------------------------------------------------
    // Bitmap and in-order pointer
    // ------------------------------------------------------------------------

    reg [127:0] bitmap;

    wire advance;

    assign advance = bitmap[pointer[6:0]];

    always @(posedge clk) begin
        if (reset) begin
            bitmap <= 128'd0;
        end else begin
            if (advance) begin
                bitmap[pointer[6:0]] <= 1'b0;
            end
            if (skip_valid) begin
                bitmap[skip_slot] <= 1'b1;
            end
            if (retire_complete) begin
                bitmap[retire_info[9:3]] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pointer <= 8'd0;
        end else if (advance) begin
            pointer <= pointer + 8'd1;
        end
    end

endmodule
