// ============================================================================
// select_harness.sv -- prints the digit selection table of the RTL
// ============================================================================

module select_harness;

    reg  [6:0] estimate;
    reg  [2:0] divisor_bits;
    wire       digit_plus;
    wire       digit_one;
    wire       digit_two;

    vdiv_srt_select u_select (
        .estimate     (estimate),
        .divisor_bits (divisor_bits),
        .digit_plus   (digit_plus),
        .digit_one    (digit_one),
        .digit_two    (digit_two)
    );

    integer index;

    initial begin
        for (index = 0; index < 1024; index = index + 1) begin
            divisor_bits = index[9:7];
            estimate = index[6:0];
            #1;
            $display("SELECT %0d %0d %b %b %b", divisor_bits, estimate, digit_plus, digit_one, digit_two);
        end
        $finish;
    end

endmodule
