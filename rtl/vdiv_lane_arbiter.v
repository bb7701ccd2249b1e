// ============================================================================
// vdiv_lane_arbiter.v -- oldest-slot-first writeback of divider results
// ============================================================================

module vdiv_lane_arbiter #(
    parameter DIVIDERS = 4
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire [6:0]             oldest_slot,

    input  wire [DIVIDERS-1:0]    result_valid,
    input  wire [DIVIDERS*64-1:0] result_data,
    input  wire [DIVIDERS*10-1:0] result_info,
    output wire [DIVIDERS-1:0]    result_ready,

    output reg                    retire_valid,
    output reg  [9:0]             retire_info,
    input  wire [1:0]             retire_sew,

    output wire                   write_enable,
    output wire [6:0]             write_address,
    output reg  [63:0]            write_data,
    output wire [63:0]            write_mask
);

    // ------------------------------------------------------------------------
    // Age of each result
    // ------------------------------------------------------------------------

    wire [6:0] age [0:DIVIDERS-1];

    genvar index;
    generate
        for (index = 0; index < DIVIDERS; index = index + 1) begin : g_age
            assign age[index] = result_info[10*index+3 +: 7] - oldest_slot;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Oldest first, lower divider on a tie
    // ------------------------------------------------------------------------

    reg [DIVIDERS-1:0] grant;

    integer candidate;
    integer rival;

    always @* begin
        for (candidate = 0; candidate < DIVIDERS; candidate = candidate + 1) begin
            grant[candidate] = result_valid[candidate];
            for (rival = 0; rival < DIVIDERS; rival = rival + 1) begin
                if (rival < candidate) begin
                    if (result_valid[rival] && age[rival] <= age[candidate]) begin
                        grant[candidate] = 1'b0;
                    end
                end else if (rival > candidate) begin
                    if (result_valid[rival] && age[rival] < age[candidate]) begin
                        grant[candidate] = 1'b0;
                    end
                end
            end
        end
    end

    assign result_ready = grant;

    // ------------------------------------------------------------------------
    // Arbiter register
    // ------------------------------------------------------------------------

    reg [63:0] selected_data;
    reg [9:0]  selected_info;
    reg [63:0] retire_result;

    wire any_result;
    wire retire_clk;

    assign any_result = result_valid != {DIVIDERS{1'b0}};

    always @* begin
        selected_data = 64'd0;
        selected_info = 10'd0;
        for (candidate = 0; candidate < DIVIDERS; candidate = candidate + 1) begin
            selected_data = selected_data | (result_data[64*candidate +: 64] & {64{grant[candidate]}});
            selected_info = selected_info | (result_info[10*candidate +: 10] & {10{grant[candidate]}});
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            retire_valid <= 1'b0;
        end else begin
            retire_valid <= any_result;
        end
    end

    vdiv_clock_gate u_retire_gate (
        .clk         (clk),
        .enable      (any_result),
        .test_enable (scan_en),
        .gated_clk   (retire_clk)
    );

    always @(posedge retire_clk) begin
        retire_info <= selected_info;
        retire_result <= selected_data;
    end

    // ------------------------------------------------------------------------
    // Result bank write
    // ------------------------------------------------------------------------

    reg [7:0] byte_mask;

    always @* begin
        case (retire_sew)
            2'd0: begin
                write_data = {8{retire_result[7:0]}};
                byte_mask = 8'h01 << retire_info[2:0];
            end
            2'd1: begin
                write_data = {4{retire_result[15:0]}};
                byte_mask = 8'h03 << retire_info[2:0];
            end
            2'd2: begin
                write_data = {2{retire_result[31:0]}};
                byte_mask = 8'h0f << retire_info[2:0];
            end
            default: begin
                write_data = retire_result;
                byte_mask = 8'hff;
            end
        endcase
    end

    assign write_enable = retire_valid;
    assign write_address = retire_info[9:3];

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_mask
            assign write_mask[8*byte_index +: 8] = {8{byte_mask[byte_index]}};
        end
    endgenerate

endmodule
