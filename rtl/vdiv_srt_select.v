// ============================================================================
// vdiv_srt_select.v -- radix-4 SRT quotient digit selection table
// ============================================================================

module vdiv_srt_select (
    input  wire [6:0] estimate,
    input  wire [2:0] divisor_bits,
    output wire       digit_plus,
    output wire       digit_one,
    output wire       digit_two
);

    // The estimate is the shifted residual 4w in sixteenths, two's
    // complement. Each row holds the smallest estimate that selects a digit
    // of at least 2, 1, 0 and -1 for the divisor interval
    // [(8 + divisor_bits)/16, (9 + divisor_bits)/16).

    // selection constants
    reg [27:0] limits;

    always @(*) begin
        case (divisor_bits)
            3'd0:    limits = {7'sd12, 7'sd4, -7'sd4, -7'sd13};
            3'd1:    limits = {7'sd14, 7'sd4, -7'sd6, -7'sd15};
            3'd2:    limits = {7'sd15, 7'sd4, -7'sd6, -7'sd16};
            3'd3:    limits = {7'sd16, 7'sd4, -7'sd6, -7'sd18};
            3'd4:    limits = {7'sd18, 7'sd6, -7'sd8, -7'sd20};
            3'd5:    limits = {7'sd20, 7'sd6, -7'sd8, -7'sd20};
            3'd6:    limits = {7'sd20, 7'sd8, -7'sd8, -7'sd22};
            default: limits = {7'sd24, 7'sd8, -7'sd8, -7'sd24};
        endcase
    end

    // comparisons
    wire signed [6:0] value       = estimate;
    wire signed [6:0] limit_two   = limits[27:21];
    wire signed [6:0] limit_one   = limits[20:14];
    wire signed [6:0] limit_zero  = limits[13:7];
    wire signed [6:0] limit_minus = limits[6:0];

    wire at_least_two   = value >= limit_two;
    wire at_least_one   = value >= limit_one;
    wire at_least_zero  = value >= limit_zero;
    wire at_least_minus = value >= limit_minus;

    // digit, sign and magnitude
    assign digit_plus = at_least_one;
    assign digit_two  = at_least_two | ~at_least_minus;
    assign digit_one  = (at_least_one & ~at_least_two) | (at_least_minus & ~at_least_zero);

endmodule
