// ============================================================================
// vdiv_lane_dispatch.v -- operand read, element unpack and divider select
// ============================================================================

module vdiv_lane_dispatch #(
    parameter DIVIDERS = 4
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,

    input  wire                dispatch_valid,
    input  wire [1:0]          dispatch_op,
    input  wire [1:0]          dispatch_sew,
    input  wire [3:0]          dispatch_count,
    input  wire [6:0]          dispatch_slot,
    output wire                dispatch_next,

    output wire                read_enable,
    output wire [6:0]          read_address,
    input  wire [63:0]         dividend_data,
    input  wire [63:0]         divisor_data,

    output wire                skip_valid,
    output wire [6:0]          skip_slot,
    output wire                word_busy,
    output reg  [6:0]          word_slot,
    input  wire                track_full,
    output wire                take_valid,
    output wire [1:0]          take_sew,

    input  wire [DIVIDERS-1:0] divider_ready,
    output wire [DIVIDERS-1:0] divider_valid,
    output wire [1:0]          element_op,
    output wire [1:0]          element_sew,
    output wire [63:0]         element_dividend,
    output wire [63:0]         element_divisor,
    output wire [9:0]          element_info
);

    // ------------------------------------------------------------------------
    // Divider select
    // ------------------------------------------------------------------------

    reg  [3:0]          word_count;
    wire [DIVIDERS-1:0] ready_mask;
    wire [DIVIDERS-1:0] grant;
    wire                take;

    assign ready_mask = divider_ready & {DIVIDERS{~track_full}};
    assign grant = ready_mask & ~(ready_mask - {{(DIVIDERS-1){1'b0}}, 1'b1});
    assign take = (word_count != 4'd0) & (ready_mask != {DIVIDERS{1'b0}});
    assign divider_valid = grant & {DIVIDERS{word_count != 4'd0}};

    // ------------------------------------------------------------------------
    // Cursor advance
    // ------------------------------------------------------------------------

    reg read_pending;

    wire word_free;

    assign word_free = (word_count == 4'd0) | ((word_count == 4'd1) & take);

    // A group with no body element in this lane is not read. Its slot is
    // complete as soon as the cursor passes it.
    assign skip_valid = dispatch_valid & (dispatch_count == 4'd0) & ~reset;
    assign skip_slot = dispatch_slot;
    assign read_enable = dispatch_valid & (dispatch_count != 4'd0) & ~read_pending & word_free & ~reset;
    assign read_address = dispatch_slot;
    assign dispatch_next = skip_valid | read_enable;

    // ------------------------------------------------------------------------
    // Read in flight
    // ------------------------------------------------------------------------

    reg [6:0] pending_slot;
    reg [1:0] pending_op;
    reg [1:0] pending_sew;
    reg [3:0] pending_count;

    wire pending_clk;

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    vdiv_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_slot <= dispatch_slot;
        pending_op <= dispatch_op;
        pending_sew <= dispatch_sew;
        pending_count <= dispatch_count;
    end

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    reg [63:0] word_dividend;
    reg [63:0] word_divisor;
    reg [1:0]  word_op;
    reg [1:0]  word_sew;
    reg [2:0]  word_offset;

    reg [63:0] next_dividend;
    reg [63:0] next_divisor;
    reg [2:0]  next_offset;

    always @* begin
        case (word_sew)
            2'd0: begin
                next_dividend = {8'd0, word_dividend[63:8]};
                next_divisor = {8'd0, word_divisor[63:8]};
                next_offset = word_offset + 3'd1;
            end
            2'd1: begin
                next_dividend = {16'd0, word_dividend[63:16]};
                next_divisor = {16'd0, word_divisor[63:16]};
                next_offset = word_offset + 3'd2;
            end
            2'd2: begin
                next_dividend = {32'd0, word_dividend[63:32]};
                next_divisor = {32'd0, word_divisor[63:32]};
                next_offset = word_offset + 3'd4;
            end
            default: begin
                next_dividend = 64'd0;
                next_divisor = 64'd0;
                next_offset = 3'd0;
            end
        endcase
    end

    wire count_clk;
    wire word_clk;
    wire field_clk;

    vdiv_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset | read_pending | take),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (reset) begin
            word_count <= 4'd0;
        end else if (read_pending) begin
            word_count <= pending_count;
        end else begin
            word_count <= word_count - 4'd1;
        end
    end

    vdiv_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_pending | take),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        if (read_pending) begin
            word_dividend <= dividend_data;
            word_divisor <= divisor_data;
            word_offset <= 3'd0;
        end else begin
            word_dividend <= next_dividend;
            word_divisor <= next_divisor;
            word_offset <= next_offset;
        end
    end

    vdiv_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always @(posedge field_clk) begin
        word_slot <= pending_slot;
        word_op <= pending_op;
        word_sew <= pending_sew;
    end

    // ------------------------------------------------------------------------
    // Element to the dividers
    // ------------------------------------------------------------------------

    assign element_op = word_op;
    assign element_sew = word_sew;
    assign element_dividend = word_dividend;
    assign element_divisor = word_divisor;
    assign element_info = {word_slot, word_offset};

    assign take_valid = take;
    assign take_sew = word_sew;
    assign word_busy = word_count != 4'd0;

endmodule
