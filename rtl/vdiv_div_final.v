// ============================================================================
// vdiv_div_final.v -- divider final stage: residual add, correction, signs
// ============================================================================

module vdiv_div_final (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        take,
    input  wire        advance_second,
    input  wire        advance_third,
    input  wire [67:0] residual_sum,
    input  wire [67:0] residual_carry,
    input  wire [63:0] quotient,
    input  wire [63:0] quotient_minus,
    input  wire [63:0] divisor,
    input  wire [5:0]  shift,
    input  wire        remainder,
    input  wire        negate,
    input  wire        force_ones,
    input  wire [1:0]  sew,
    input  wire [9:0]  info,
    output reg  [63:0] out_result,
    output reg  [9:0]  out_info
);

    // ------------------------------------------------------------------------
    // First cycle: residual add
    // ------------------------------------------------------------------------

    // The final residual is a multiple of 2^-64, so bits 2:0 of the sum are
    // zero and only feed the carry.
    wire [67:0] residual = residual_sum + residual_carry;
    wire        residual_negative = residual[67];

    // divisor for a remainder, quotient otherwise
    wire [63:0] operand = remainder ? divisor : (residual_negative ? quotient_minus : quotient);

    wire first_clk;
    wire fraction_clk;

    vdiv_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    // The residual serves a remainder only. Its gate sits behind the stage's
    // own, so that it toggles once an element and not in every cycle.
    vdiv_clock_gate u_fraction_gate (
        .clk         (first_clk),
        .enable      (remainder),
        .test_enable (scan_en),
        .gated_clk   (fraction_clk)
    );

    reg [63:0] first_fraction;
    reg        first_negative;
    reg [63:0] first_operand;
    reg [5:0]  first_shift;
    reg        first_remainder;
    reg        first_negate;
    reg        first_force_ones;
    reg [1:0]  first_sew;
    reg [9:0]  first_info_reg;

    always @(posedge fraction_clk) begin
        first_fraction <= residual[66:3];
        first_negative <= residual_negative;
        first_shift <= shift;
    end

    always @(posedge first_clk) begin
        first_operand <= operand;
        first_remainder <= remainder;
        first_negate <= negate;
        first_force_ones <= force_ones;
        first_sew <= sew;
        first_info_reg <= info;
    end

    // ------------------------------------------------------------------------
    // Second cycle: correction and shift back
    // ------------------------------------------------------------------------

    wire        correct   = first_negative & first_remainder;
    wire [63:0] corrected = first_fraction + (first_operand & {64{correct}});
    wire [63:0] shifted   = corrected >> first_shift;
    wire [63:0] result    = first_remainder ? shifted : first_operand;

    wire second_clk;

    vdiv_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (advance_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    reg [63:0] second_result;
    reg        second_negate;
    reg        second_force_ones;
    reg [1:0]  second_sew;
    reg [9:0]  second_info_reg;

    always @(posedge second_clk) begin
        second_result <= result;
        second_negate <= first_negate;
        second_force_ones <= first_force_ones;
        second_sew <= first_sew;
        second_info_reg <= first_info_reg;
    end

    // ------------------------------------------------------------------------
    // Third cycle: sign, special results, width
    // ------------------------------------------------------------------------

    wire [63:0] signed_result = second_negate ? (64'd0 - second_result) : second_result;
    wire [63:0] forced_result = signed_result | {64{second_force_ones}};
    wire [63:0] keep          = {{32{second_sew == 2'd3}}, {16{second_sew[1]}}, {8{second_sew != 2'd0}}, 8'hff};

    wire third_clk;

    vdiv_clock_gate u_third_gate (
        .clk         (clk),
        .enable      (advance_third),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
    );

    always @(posedge third_clk) begin
        out_result <= forced_result & keep;
        out_info <= second_info_reg;
    end

endmodule
