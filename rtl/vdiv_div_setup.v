// ============================================================================
// vdiv_div_setup.v -- divider setup: magnitudes, normalization, step count
// ============================================================================

module vdiv_div_setup (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        take,
    input  wire        advance,
    input  wire [1:0]  in_op,
    input  wire [1:0]  in_sew,
    input  wire [63:0] in_dividend,
    input  wire [63:0] in_divisor,
    input  wire [9:0]  in_info,
    output reg  [64:0] prep_residual,
    output reg  [3:0]  prep_estimate,
    output reg  [63:0] prep_divisor,
    output reg  [5:0]  prep_count,
    output reg  [5:0]  prep_shift,
    output reg         prep_remainder,
    output reg         prep_negate,
    output reg         prep_force_ones,
    output reg  [1:0]  prep_sew,
    output reg  [9:0]  prep_info
);

    // ------------------------------------------------------------------------
    // First cycle, on the element as offered
    // ------------------------------------------------------------------------

    // element sign bits
    wire signed_op = in_op[0];
    reg  dividend_top;
    reg  divisor_top;

    always @(*) begin
        case (in_sew)
            2'd0:    dividend_top = in_dividend[7];
            2'd1:    dividend_top = in_dividend[15];
            2'd2:    dividend_top = in_dividend[31];
            default: dividend_top = in_dividend[63];
        endcase
    end

    always @(*) begin
        case (in_sew)
            2'd0:    divisor_top = in_divisor[7];
            2'd1:    divisor_top = in_divisor[15];
            2'd2:    divisor_top = in_divisor[31];
            default: divisor_top = in_divisor[63];
        endcase
    end

    wire dividend_sign = signed_op & dividend_top;
    wire divisor_sign  = signed_op & divisor_top;

    // extension to 64 bits
    wire [63:0] keep = {{32{in_sew == 2'd3}}, {16{in_sew[1]}}, {8{in_sew != 2'd0}}, 8'hff};

    wire [63:0] dividend_word = (in_dividend & keep) | (~keep & {64{dividend_sign}});
    wire [63:0] divisor_word  = (in_divisor & keep) | (~keep & {64{divisor_sign}});

    // magnitudes
    wire [63:0] dividend_magnitude = dividend_sign ? (64'd0 - dividend_word) : dividend_word;
    wire [63:0] divisor_magnitude  = divisor_sign ? (64'd0 - divisor_word) : divisor_word;

    // leading zeros
    wire [6:0] dividend_zeros;
    wire [6:0] divisor_zeros;

    vdiv_lzc64 u_dividend_zeros (
        .value (dividend_magnitude),
        .count (dividend_zeros)
    );

    vdiv_lzc64 u_divisor_zeros (
        .value (divisor_magnitude),
        .count (divisor_zeros)
    );

    // result sign
    wire negate = in_op[1] ? dividend_sign : (dividend_sign ^ divisor_sign);

    // first register
    wire first_clk;

    vdiv_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    reg [63:0] first_dividend;
    reg [63:0] first_divisor;
    reg [6:0]  first_dividend_zeros;
    reg [6:0]  first_divisor_zeros;
    reg        first_remainder;
    reg        first_negate;
    reg [1:0]  first_sew;
    reg [9:0]  first_info_reg;

    always @(posedge first_clk) begin
        first_dividend <= dividend_magnitude;
        first_divisor <= divisor_magnitude;
        first_dividend_zeros <= dividend_zeros;
        first_divisor_zeros <= divisor_zeros;
        first_remainder <= in_op[1];
        first_negate <= negate;
        first_sew <= in_sew;
        first_info_reg <= in_info;
    end

    // ------------------------------------------------------------------------
    // Second cycle
    // ------------------------------------------------------------------------

    // normalization
    wire [63:0] normalized_dividend = first_dividend << first_dividend_zeros[5:0];
    wire [63:0] normalized_divisor  = first_divisor << first_divisor_zeros[5:0];

    // special cases
    wire divide_by_zero = first_divisor_zeros[6];
    wire shorter        = first_dividend_zeros > first_divisor_zeros;
    wire bypass         = divide_by_zero | shorter;

    // A bypassed element (divisor zero, or a dividend magnitude with fewer
    // bits than the divisor's) spends one recurrence cycle with the estimate
    // forced to zero, so that the digit is 0. Its residual x/4 comes back as
    // x, which the final stage shifts right by the dividend's leading zeros.
    // A dividend below a divisor of the same bit length takes its one step
    // in that same single cycle, so no magnitude compare is needed.

    // step count, floor(n/2) steps after the first
    wire [6:0] digits = first_divisor_zeros - first_dividend_zeros + 7'd1;
    wire [5:0] count  = bypass ? 6'd0 : digits[6:1];

    // initial residual, x/4 for an odd digit count and x/8 for an even one
    wire        odd      = bypass | (first_dividend_zeros[0] == first_divisor_zeros[0]);
    wire [64:0] residual = odd ? {normalized_dividend, 1'b0} : {1'b0, normalized_dividend};
    wire [3:0]  estimate = bypass ? 4'd0 : residual[64:61];

    // shift back
    wire [5:0] shift = bypass ? first_dividend_zeros[5:0] : first_divisor_zeros[5:0];

    // second register
    wire second_clk;

    vdiv_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        prep_residual <= residual;
        prep_estimate <= estimate;
        prep_divisor <= normalized_divisor;
        prep_count <= count;
        prep_shift <= shift;
        prep_remainder <= first_remainder;
        prep_negate <= first_negate;
        prep_force_ones <= divide_by_zero & ~first_remainder;
        prep_sew <= first_sew;
        prep_info <= first_info_reg;
    end

endmodule
