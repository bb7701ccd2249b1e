// ============================================================================
// vdiv_div_control.v -- divider stage valids, step counter and handshakes
// ============================================================================

module vdiv_div_control (
    input  wire       clk,
    input  wire       rst,
    input  wire       in_valid,
    output wire       in_ready,
    input  wire       out_ready,
    output wire       out_valid,
    input  wire [5:0] prep_count,
    output wire       setup_take,
    output wire       setup_advance,
    output wire       recur_start,
    output wire       recur_advance,
    output wire [5:0] step_count,
    output wire       final_take,
    output wire       final_advance_second,
    output wire       final_advance_third
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg       setup_first_valid;
    reg       setup_second_valid;
    reg       recur_valid;
    reg [5:0] recur_count;
    reg       final_first_valid;
    reg       final_second_valid;
    reg       final_third_valid;
    reg       start;

    // ------------------------------------------------------------------------
    // Moves in this cycle
    // ------------------------------------------------------------------------

    // The final stage takes a finished element only while one of its three
    // registers is empty, a condition known from registers alone. The start
    // of the next element and in_ready then depend on no input of this cycle,
    // and start itself is a register that selects the step operands early.
    wire final_full   = final_first_valid & final_second_valid & final_third_valid;
    wire recur_done   = recur_valid & (recur_count == 6'd0);
    wire handoff      = recur_done & ~final_full;
    wire stepping     = recur_valid & (recur_count != 6'd0);

    wire out_fire     = final_third_valid & out_ready;
    wire third_move   = final_second_valid & (~final_third_valid | out_ready);
    wire second_move  = final_first_valid & (~final_second_valid | third_move);

    wire setup_move   = setup_first_valid & (~setup_second_valid | start);
    wire ready        = ~rst & (~setup_first_valid | ~setup_second_valid | start);
    wire take         = in_valid & ready;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    wire       first_valid_next  = take | (setup_first_valid & ~setup_move);
    wire       second_valid_next = setup_move | (setup_second_valid & ~start);
    wire       recur_valid_next  = start | (recur_valid & ~handoff);
    wire [5:0] count_next        = start ? prep_count : (stepping ? recur_count - 6'd1 : recur_count);
    wire       final_first_next  = handoff | (final_first_valid & ~second_move);
    wire       final_second_next = second_move | (final_second_valid & ~third_move);
    wire       final_third_next  = third_move | (final_third_valid & ~out_fire);
    wire       final_full_next   = final_first_next & final_second_next & final_third_next;
    wire       done_next         = recur_valid_next & (count_next == 6'd0);
    wire       start_next        = second_valid_next & (~recur_valid_next | (done_next & ~final_full_next));

    always @(posedge clk) begin
        if (rst) begin
            setup_first_valid <= 1'b0;
            setup_second_valid <= 1'b0;
            recur_valid <= 1'b0;
            recur_count <= 6'd0;
            final_first_valid <= 1'b0;
            final_second_valid <= 1'b0;
            final_third_valid <= 1'b0;
            start <= 1'b0;
        end else begin
            setup_first_valid <= first_valid_next;
            setup_second_valid <= second_valid_next;
            recur_valid <= recur_valid_next;
            recur_count <= count_next;
            final_first_valid <= final_first_next;
            final_second_valid <= final_second_next;
            final_third_valid <= final_third_next;
            start <= start_next;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign in_ready             = ready;
    assign out_valid            = final_third_valid;
    assign setup_take           = take;
    assign setup_advance        = setup_move;
    assign recur_start          = start;
    assign recur_advance        = stepping;
    assign step_count           = recur_count;
    assign final_take           = handoff;
    assign final_advance_second = second_move;
    assign final_advance_third  = third_move;

endmodule
