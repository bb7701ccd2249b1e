// ============================================================================
// vdiv_div_recur.v -- radix-4 SRT recurrence, one step a cycle
// ============================================================================

module vdiv_div_recur (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        start,
    input  wire        advance,
    input  wire [64:0] prep_residual,
    input  wire [3:0]  prep_estimate,
    input  wire [63:0] prep_divisor,
    input  wire [5:0]  prep_shift,
    input  wire        prep_remainder,
    input  wire        prep_negate,
    input  wire        prep_force_ones,
    input  wire [1:0]  prep_sew,
    input  wire [9:0]  prep_info,
    output reg  [67:0] residual_sum,
    output reg  [67:0] residual_carry,
    output reg  [63:0] quotient,
    output reg  [63:0] quotient_minus,
    output reg  [63:0] divisor,
    output reg  [5:0]  shift,
    output reg         remainder,
    output reg         negate,
    output reg         force_ones,
    output reg  [1:0]  sew,
    output reg  [9:0]  info
);

    // The residual is two's complement with sign weight -1 and 67 fraction
    // bits, so the divisor d in [1/2, 1) sits at bits 66:3. On a start the
    // step works on the prepared element while the registers still hold the
    // finished one for the final stage.

    // ------------------------------------------------------------------------
    // Step operands
    // ------------------------------------------------------------------------

    // The top two bits of the residual words only feed the estimate, since
    // 4w drops them.
    wire [65:0] sum_now        = start ? {1'b0, prep_residual} : residual_sum[65:0];
    wire [65:0] carry_now      = start ? 66'd0 : residual_carry[65:0];
    wire [6:0]  estimate_sum   = start ? {3'b000, prep_estimate} : residual_sum[67:61];
    wire [6:0]  estimate_carry = start ? 7'd0 : residual_carry[67:61];
    wire [63:0] divisor_now    = start ? prep_divisor : divisor;
    wire [61:0] quotient_now   = start ? 62'd0 : quotient[61:0];
    wire [61:0] minus_now      = start ? {62{1'b1}} : quotient_minus[61:0];

    // ------------------------------------------------------------------------
    // Digit selection
    // ------------------------------------------------------------------------

    wire [6:0] estimate = estimate_sum + estimate_carry;
    wire       digit_plus;
    wire       digit_one;
    wire       digit_two;

    vdiv_srt_select u_select (
        .estimate     (estimate),
        .divisor_bits (divisor_now[62:60]),
        .digit_plus   (digit_plus),
        .digit_one    (digit_one),
        .digit_two    (digit_two)
    );

    wire digit_minus = (digit_one | digit_two) & ~digit_plus;

    // ------------------------------------------------------------------------
    // Carry-save row: 4w - q d
    // ------------------------------------------------------------------------

    // multiple, inverted for a positive digit with the +1 in the carry word
    wire [67:0] divisor_once  = {1'b0, divisor_now, 3'b000};
    wire [67:0] divisor_twice = {divisor_now, 4'b0000};
    wire [67:0] multiple      = ({68{digit_one}} & divisor_once) | ({68{digit_two}} & divisor_twice);
    wire [67:0] addend        = multiple ^ {68{digit_plus}};

    wire [67:0] shifted_sum   = {sum_now, 2'b00};
    wire [67:0] shifted_carry = {carry_now, 2'b00};

    wire [67:0] next_sum      = shifted_sum ^ shifted_carry ^ addend;
    wire [66:0] majority      = (shifted_sum[66:0] & shifted_carry[66:0]) | (shifted_sum[66:0] & addend[66:0]) | (shifted_carry[66:0] & addend[66:0]);
    wire [67:0] next_carry    = {majority, digit_plus};

    // ------------------------------------------------------------------------
    // On-the-fly conversion
    // ------------------------------------------------------------------------

    wire [63:0] next_quotient;
    wire [63:0] next_minus;

    assign next_quotient[63:2] = digit_minus ? minus_now : quotient_now;
    assign next_quotient[1]    = digit_two | digit_minus;
    assign next_quotient[0]    = digit_one;

    assign next_minus[63:2] = digit_plus ? quotient_now : minus_now;
    assign next_minus[1]    = ~digit_plus & ~digit_two;
    assign next_minus[0]    = ~digit_one;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire step_clk;
    wire load_clk;

    vdiv_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (start | advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    vdiv_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge step_clk) begin
        residual_sum <= next_sum;
        residual_carry <= next_carry;
        quotient <= next_quotient;
        quotient_minus <= next_minus;
    end

    always @(posedge load_clk) begin
        divisor <= prep_divisor;
        shift <= prep_shift;
        remainder <= prep_remainder;
        negate <= prep_negate;
        force_ones <= prep_force_ones;
        sew <= prep_sew;
        info <= prep_info;
    end

endmodule
