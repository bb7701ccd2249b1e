// ============================================================================
// vdiv_lane_complete.v -- in-flight elements, completion bitmap and pointer
// ============================================================================

module vdiv_lane_complete #(
    parameter TRACK_DEPTH = 16
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,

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
    reg  [TRACK_DEPTH-1:0]    track_valid;
    wire [TRACK_DEPTH*10-1:0] track_info;
    wire [TRACK_DEPTH*2-1:0]  track_sew;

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
            retire_match[entry] = track_valid[entry] & (track_info[10*entry +: 10] == retire_info);
            slot_sibling[entry] = track_valid[entry] & (track_info[10*entry+3 +: 7] == retire_info[9:3]) & (track_info[10*entry +: 3] != retire_info[2:0]);
        end
    end

    always @* begin
        retire_sew = 2'd0;
        for (entry = 0; entry < TRACK_DEPTH; entry = entry + 1) begin
            retire_sew = retire_sew | (track_sew[2*entry +: 2] & {2{retire_match[entry]}});
        end
    end

    wire valid_clk;

    vdiv_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset | take_valid | retire_valid),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk) begin
        if (reset) begin
            track_valid <= {TRACK_DEPTH{1'b0}};
        end else begin
            track_valid <= (track_valid & ~(retire_match & {TRACK_DEPTH{retire_valid}})) | (insert_select & {TRACK_DEPTH{take_valid}});
        end
    end

    genvar index;
    generate
        for (index = 0; index < TRACK_DEPTH; index = index + 1) begin : g_track
            reg [9:0] info;
            reg [1:0] sew;

            wire track_clk;

            vdiv_clock_gate u_track_gate (
                .clk         (clk),
                .enable      (take_valid & insert_select[index]),
                .test_enable (scan_en),
                .gated_clk   (track_clk)
            );

            always @(posedge track_clk) begin
                info <= take_info;
                sew <= take_sew;
            end

            assign track_info[10*index +: 10] = info;
            assign track_sew[2*index +: 2] = sew;
        end
    endgenerate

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

    wire [127:0] bitmap;
    wire         advance;
    wire         pointer_clk;

    assign advance = bitmap[pointer[6:0]];

    // One gate for each 16 slots. A retire opens its group's gate whether or
    // not it completes the slot, which keeps the enable off the sibling search.
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bitmap
            reg [15:0] bits;

            wire clear_here;
            wire skip_here;
            wire retire_here;
            wire bitmap_clk;

            assign clear_here = advance & (pointer[6:4] == index);
            assign skip_here = skip_valid & (skip_slot[6:4] == index);
            assign retire_here = retire_valid & (retire_info[9:7] == index);

            vdiv_clock_gate u_bitmap_gate (
                .clk         (clk),
                .enable      (reset | clear_here | skip_here | retire_here),
                .test_enable (scan_en),
                .gated_clk   (bitmap_clk)
            );

            always @(posedge bitmap_clk) begin
                if (reset) begin
                    bits <= 16'd0;
                end else begin
                    if (clear_here) begin
                        bits[pointer[3:0]] <= 1'b0;
                    end
                    if (skip_here) begin
                        bits[skip_slot[3:0]] <= 1'b1;
                    end
                    if (retire_here & retire_complete) begin
                        bits[retire_info[6:3]] <= 1'b1;
                    end
                end
            end

            assign bitmap[16*index +: 16] = bits;
        end
    endgenerate

    vdiv_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (reset) begin
            pointer <= 8'd0;
        end else begin
            pointer <= pointer + 8'd1;
        end
    end

endmodule
