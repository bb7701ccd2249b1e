// ============================================================================
// vdiv_div_recur.v -- radix-4 SRT recurrence, one step a cycle
// ============================================================================

module vdiv_div_recur (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        start,
    input  wire        advance,
    input  wire [5:0]  step_count,
    input  wire [64:0] prep_residual,
    input  wire [3:0]  prep_estimate,
    input  wire [63:0] prep_divisor,
    input  wire [5:0]  prep_count,
    input  wire [5:0]  prep_shift,
    input  wire        prep_remainder,
    input  wire        prep_negate,
    input  wire        prep_force_ones,
    input  wire [1:0]  prep_sew,
    input  wire [9:0]  prep_info,
    output reg  [67:0] residual_sum,
    output reg  [67:0] residual_carry,
    output wire [63:0] quotient,
    output wire [63:0] quotient_minus,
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
    // On-the-fly conversion in place
    // ------------------------------------------------------------------------

    // Each digit is written at its own bit pair, pair prep_count on the start
    // step and one lower on every later step, so that the quotient ends
    // right-aligned. The start step clears Q and QM, so the pair to be
    // written is 0 in both, and the copy of a negative or positive digit
    // changes only the pairs above it where QM = Q - 4^position borrows.
    // Above the first digit both words stay 0, which is exact for the word
    // that the final stage takes.

    // write position
    wire [5:0] position     = start ? prep_count : step_count - 6'd1;
    wire [3:0] pair_hot     = 4'b0001 << position[1:0];
    wire [7:0] group_hot    = {7'd0, ~position[5]} << position[4:2];
    wire [7:0] group_higher = 8'hfe << position[4:2];

    // digit pair
    wire [1:0] quotient_pair = {digit_two | digit_minus, digit_one};
    wire [1:0] minus_pair    = {~digit_plus & ~digit_two, ~digit_one};
    wire [7:0] pair_mask     = {{2{pair_hot[3]}}, {2{pair_hot[2]}}, {2{pair_hot[1]}}, {2{pair_hot[0]}}};
    wire [7:0] quotient_byte = pair_mask & {4{quotient_pair}};
    wire [7:0] minus_byte    = pair_mask & {4{minus_pair}};

    // copies
    wire take_minus = ~start & digit_minus;
    wire keep_plain = ~start & ~digit_minus;
    wire take_plain = ~start & digit_plus;
    wire keep_minus = ~start & ~digit_plus;

    wire [63:0] next_quotient = ({64{take_minus}} & quotient_minus) | ({64{keep_plain}} & quotient);
    wire [63:0] next_minus    = ({64{take_plain}} & quotient) | ({64{keep_minus}} & quotient_minus);

    // A borrow can pass the top of the last written group only while the
    // digits from that top down to the last written pair are all 0. The
    // start step leaves no borrow, since Q and QM are equal above it.
    reg  borrow_run;
    wire digit_zero      = ~digit_one & ~digit_two;
    wire borrow_run_next = ~start & digit_zero & (pair_hot[3] | borrow_run);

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
        borrow_run <= borrow_run_next;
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

    // Q and QM take a clock by groups of eight bits: all on the start step,
    // then the group written, the next one up when the pair above the write
    // position is its lowest, and the higher ones on a borrow run. A
    // remainder never reads Q or QM, so its element leaves them still. The
    // group gates sit behind the step gate, so that an idle divider stops
    // them too.
    wire       quotient_start = start & ~prep_remainder;
    wire       quotient_step  = advance & ~remainder;
    wire [7:0] group_next     = {group_hot[6:0], 1'b0} & {8{pair_hot[3]}};
    wire [7:0] group_borrow   = group_higher & {8{borrow_run}};
    wire [7:0] group_enable   = {8{quotient_start}} | ({8{quotient_step}} & (group_hot | group_next | group_borrow));

    genvar group;

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_quotient
            wire      group_clk;
            reg [7:0] quotient_bits;
            reg [7:0] minus_bits;

            vdiv_clock_gate u_group_gate (
                .clk         (step_clk),
                .enable      (group_enable[group]),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk) begin
                quotient_bits <= next_quotient[8*group +: 8] | ({8{group_hot[group]}} & quotient_byte);
                minus_bits <= next_minus[8*group +: 8] | ({8{group_hot[group]}} & minus_byte);
            end

            assign quotient[8*group +: 8]       = quotient_bits;
            assign quotient_minus[8*group +: 8] = minus_bits;
        end
    endgenerate

endmodule
