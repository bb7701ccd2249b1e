// ============================================================================
// vdiv_divider.v -- one radix-4 SRT integer divider
// ============================================================================

module vdiv_divider (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [1:0]  in_op,
    input  wire [1:0]  in_sew,
    input  wire [63:0] in_dividend,
    input  wire [63:0] in_divisor,
    input  wire [9:0]  in_info,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_result,
    output wire [9:0]  out_info
);

    // handshakes
    wire       setup_take;
    wire       setup_advance;
    wire       recur_start;
    wire       recur_advance;
    wire       final_take;
    wire       final_advance_second;
    wire       final_advance_third;
    wire [5:0] prep_count;
    wire [5:0] step_count;

    vdiv_div_control u_control (
        .clk                  (clk),
        .rst                  (rst),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .out_ready            (out_ready),
        .out_valid            (out_valid),
        .prep_count           (prep_count),
        .setup_take           (setup_take),
        .setup_advance        (setup_advance),
        .recur_start          (recur_start),
        .recur_advance        (recur_advance),
        .step_count           (step_count),
        .final_take           (final_take),
        .final_advance_second (final_advance_second),
        .final_advance_third  (final_advance_third)
    );

    // setup
    wire [64:0] prep_residual;
    wire [3:0]  prep_estimate;
    wire [63:0] prep_divisor;
    wire [5:0]  prep_shift;
    wire        prep_remainder;
    wire        prep_negate;
    wire        prep_force_ones;
    wire [1:0]  prep_sew;
    wire [9:0]  prep_info;

    vdiv_div_setup u_setup (
        .clk             (clk),
        .scan_en         (scan_en),
        .take            (setup_take),
        .advance         (setup_advance),
        .in_op           (in_op),
        .in_sew          (in_sew),
        .in_dividend     (in_dividend),
        .in_divisor      (in_divisor),
        .in_info         (in_info),
        .prep_residual   (prep_residual),
        .prep_estimate   (prep_estimate),
        .prep_divisor    (prep_divisor),
        .prep_count      (prep_count),
        .prep_shift      (prep_shift),
        .prep_remainder  (prep_remainder),
        .prep_negate     (prep_negate),
        .prep_force_ones (prep_force_ones),
        .prep_sew        (prep_sew),
        .prep_info       (prep_info)
    );

    // recurrence
    wire [67:0] residual_sum;
    wire [67:0] residual_carry;
    wire [63:0] quotient;
    wire [63:0] quotient_minus;
    wire [63:0] divisor;
    wire [5:0]  shift;
    wire        remainder;
    wire        negate;
    wire        force_ones;
    wire [1:0]  sew;
    wire [9:0]  recur_info;

    vdiv_div_recur u_recur (
        .clk             (clk),
        .scan_en         (scan_en),
        .start           (recur_start),
        .advance         (recur_advance),
        .step_count      (step_count),
        .prep_residual   (prep_residual),
        .prep_estimate   (prep_estimate),
        .prep_divisor    (prep_divisor),
        .prep_count      (prep_count),
        .prep_shift      (prep_shift),
        .prep_remainder  (prep_remainder),
        .prep_negate     (prep_negate),
        .prep_force_ones (prep_force_ones),
        .prep_sew        (prep_sew),
        .prep_info       (prep_info),
        .residual_sum    (residual_sum),
        .residual_carry  (residual_carry),
        .quotient        (quotient),
        .quotient_minus  (quotient_minus),
        .divisor         (divisor),
        .shift           (shift),
        .remainder       (remainder),
        .negate          (negate),
        .force_ones      (force_ones),
        .sew             (sew),
        .info            (recur_info)
    );

    // final stage

    vdiv_div_final u_final (
        .clk            (clk),
        .scan_en        (scan_en),
        .take           (final_take),
        .advance_second (final_advance_second),
        .advance_third  (final_advance_third),
        .residual_sum   (residual_sum),
        .residual_carry (residual_carry),
        .quotient       (quotient),
        .quotient_minus (quotient_minus),
        .divisor        (divisor),
        .shift          (shift),
        .remainder      (remainder),
        .negate         (negate),
        .force_ones     (force_ones),
        .sew            (sew),
        .info           (recur_info),
        .out_result     (out_result),
        .out_info       (out_info)
    );

endmodule
