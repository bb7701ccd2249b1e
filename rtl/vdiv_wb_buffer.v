// ============================================================================
// vdiv_wb_buffer.v -- writeback buffer and wake-up register
// ============================================================================

module vdiv_wb_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         fill_valid,
    input  wire [511:0] fill_data,
    input  wire [6:0]   fill_bytes,
    input  wire [5:0]   fill_tag,
    input  wire [2:0]   fill_group,
    input  wire         fill_last,

    input  wire         wb_gnt,
    output wire         wb_valid,
    output wire [5:0]   wb_tag,
    output wire [2:0]   wb_group,
    output wire [511:0] wb_data,
    output wire [63:0]  wb_be,

    output reg          wake_valid,
    output reg  [5:0]   wake_tag,
    output reg  [2:0]   wake_group,

    output reg          retire_valid,
    output reg          retire_last,

    output reg          wb_stall
);

    localparam DEPTH = 6;
    localparam WIDTH = 512 + 7 + 6 + 3 + 1;

    // ------------------------------------------------------------------------
    // Entries, head first
    // ------------------------------------------------------------------------

    // Entry 0 drives the wb_ outputs. Both next states are formed from
    // registers and the fill, so that wb_gnt only selects between them.
    wire [WIDTH-1:0] entry [0:DEPTH-1];
    reg  [DEPTH-1:0] full;

    wire [WIDTH-1:0] fill_word;

    // Entries keep the body byte count of the group, and only the head
    // expands it into byte enables.
    assign fill_word = {fill_last, fill_group, fill_tag, fill_bytes, fill_data};

    reg  [WIDTH-1:0] hold_word  [0:DEPTH-1];
    reg  [WIDTH-1:0] shift_word [0:DEPTH-1];

    integer index;

    always @(*) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            hold_word[index] = full[index] ? entry[index] : fill_word;
            if (index == DEPTH - 1) begin
                shift_word[index] = fill_word;
            end else begin
                shift_word[index] = full[index+1] ? entry[index+1] : fill_word;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry clocks
    // ------------------------------------------------------------------------

    // An entry is clocked only when it can be full after the edge with a
    // value other than its own: on a fill up to the first empty entry, and
    // when the entry above is full and can move down. The enables come from
    // registers alone. wb_gnt arrives too late for a gate and stays the last
    // select at the flip-flop inputs.
    wire [DEPTH-1:0] full_above;
    wire [DEPTH-1:0] full_below;
    wire [DEPTH-1:0] entry_enable;

    assign full_above = {1'b0, full[DEPTH-1:1]};
    assign full_below = {full[DEPTH-2:0], 1'b1};
    assign entry_enable = full_above | ({DEPTH{fill_valid}} & full_below);

    // Each entry has one gate for each lane's 64 data bits, which lie above
    // that lane, and one for its control fields. A gate then clocks
    // registers of one lane slice only, and sits among them.
    localparam PARTS = 9;

    wire [PARTS*DEPTH-1:0] part_clk;

    genvar slot;
    genvar part;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            for (part = 0; part < PARTS; part = part + 1) begin : g_part
                vdiv_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (entry_enable[slot]),
                    .test_enable (scan_en),
                    .gated_clk   (part_clk[PARTS*slot+part])
                );
            end

            wire [WIDTH-1:0] next_word;

            assign next_word = wb_gnt ? shift_word[slot] : hold_word[slot];

            for (part = 0; part < 8; part = part + 1) begin : g_slice
                reg [63:0] bits;

                always @(posedge part_clk[PARTS*slot+part]) begin
                    bits <= next_word[64*part +: 64];
                end

                assign entry[slot][64*part +: 64] = bits;
            end

            reg [WIDTH-513:0] control;

            always @(posedge part_clk[PARTS*slot+8]) begin
                control <= next_word[WIDTH-1:512];
            end

            assign entry[slot][WIDTH-1:512] = control;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head byte enables
    // ------------------------------------------------------------------------

    reg  [63:0] fill_be;
    reg  [63:0] next_be;

    wire [63:0] hold_be;
    wire [63:0] shift_be;
    wire [63:0] head_be;

    integer byte_index;

    always @(*) begin
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
            fill_be[byte_index] = byte_index < fill_bytes;
            next_be[byte_index] = byte_index < entry[1][518:512];
        end
    end

    assign hold_be = full[0] ? head_be : fill_be;
    assign shift_be = full[1] ? next_be : fill_be;

    // Loads with the head entry, each lane's byte enables on its slice's gate
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_head_be
            reg [7:0] bits;

            always @(posedge part_clk[part]) begin
                bits <= wb_gnt ? shift_be[8*part +: 8] : hold_be[8*part +: 8];
            end

            assign head_be[8*part +: 8] = bits;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    wire [DEPTH-1:0] full_hold;
    wire [DEPTH-1:0] full_shift;

    assign full_hold = fill_valid ? {full[DEPTH-2:0], 1'b1} : full;
    assign full_shift = full[0] ? (fill_valid ? full : {1'b0, full[DEPTH-1:1]}) : {{(DEPTH-1){1'b0}}, fill_valid};

    always @(posedge clk) begin
        if (rst) begin
            full <= {DEPTH{1'b0}};
        end else begin
            full <= wb_gnt ? full_shift : full_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Port outputs
    // ------------------------------------------------------------------------

    wire head_last;

    assign wb_valid = full[0];
    assign wb_data = entry[0][511:0];
    assign wb_be = head_be;
    assign wb_tag = entry[0][524:519];
    assign wb_group = entry[0][527:525];
    assign head_last = entry[0][528];

    // ------------------------------------------------------------------------
    // Wake-up
    // ------------------------------------------------------------------------

    // The port register is not reset, so that a transfer at the edge at which
    // the core reset takes hold still gets its wake-up. The internal copy that
    // frees slots and credits is reset with the counts it updates.
    always @(posedge clk) begin
        wake_valid <= full[0] & wb_gnt;
        wake_tag <= wb_tag;
        wake_group <= wb_group;
    end

    always @(posedge clk) begin
        if (rst) begin
            retire_valid <= 1'b0;
        end else begin
            retire_valid <= full[0] & wb_gnt;
        end
    end

    always @(posedge clk) begin
        retire_last <= head_last;
    end

    // ------------------------------------------------------------------------
    // Writeback stall
    // ------------------------------------------------------------------------

    // Registered beside the head, so that wb_gnt gains one flop load only
    always @(posedge clk) begin
        if (rst) begin
            wb_stall <= 1'b0;
        end else begin
            wb_stall <= full[0] & ~wb_gnt;
        end
    end

endmodule
