// ============================================================================
// divider_tb.sv -- unit testbench of one divider
// ============================================================================

module divider_tb;

    localparam MAX_VECTORS    = 4096;
    localparam FULL_STEPS     = 33;
    localparam FULL_LATENCY   = 37;
    localparam TIMEOUT_EDGES  = 400000;

    // ------------------------------------------------------------------------
    // Clock, design and vectors
    // ------------------------------------------------------------------------

    reg clk = 1'b0;

    always #5 clk = ~clk;

    reg         rst;
    reg         in_valid;
    reg  [1:0]  in_op;
    reg  [1:0]  in_sew;
    reg  [63:0] in_dividend;
    reg  [63:0] in_divisor;
    reg  [9:0]  in_info;
    reg         out_ready;
    wire        in_ready;
    wire        out_valid;
    wire [63:0] out_result;
    wire [9:0]  out_info;
    wire [5:0]  stage_valid;
    wire [41:0] stage_slot;

    // stage occupancy, read from inside the unit under test
    assign stage_valid = {dut.u_control.final_third_valid, dut.u_control.final_second_valid,
                          dut.u_control.final_first_valid, dut.u_control.recur_valid,
                          dut.u_control.setup_second_valid, dut.u_control.setup_first_valid};
    assign stage_slot  = {dut.out_info[9:3], dut.u_final.second_info_reg[9:3],
                          dut.u_final.first_info_reg[9:3], dut.recur_info[9:3],
                          dut.prep_info[9:3], dut.u_setup.first_info_reg[9:3]};

    vdiv_divider dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_op       (in_op),
        .in_sew      (in_sew),
        .in_dividend (in_dividend),
        .in_divisor  (in_divisor),
        .in_info     (in_info),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_result  (out_result),
        .out_info    (out_info)
    );

    reg [63:0] words [0:6*MAX_VECTORS];
    integer    vector_count;
    reg [1023:0] vector_file;

    function [1:0] vector_op(input integer index);
        vector_op = words[1 + 6*index][1:0];
    endfunction

    function [1:0] vector_sew(input integer index);
        vector_sew = words[2 + 6*index][1:0];
    endfunction

    function [63:0] vector_dividend(input integer index);
        vector_dividend = words[3 + 6*index];
    endfunction

    function [63:0] vector_divisor(input integer index);
        vector_divisor = words[4 + 6*index];
    endfunction

    function [63:0] vector_result(input integer index);
        vector_result = words[5 + 6*index];
    endfunction

    function integer vector_steps(input integer index);
        vector_steps = words[6 + 6*index];
    endfunction

    function integer vector_latency(input integer index);
        vector_latency = 4 + ((vector_steps(index) > 0) ? vector_steps(index) : 1);
    endfunction

    // ------------------------------------------------------------------------
    // Edge counter, results and random numbers
    // ------------------------------------------------------------------------

    integer edges = 0;
    integer passed = 0;
    integer failed = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    task automatic check(input bit ok, input string message);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 20) begin
                $display("FAIL at edge %0d: %s", edges, message);
            end
        end
    endtask

    reg [31:0] random_state = 32'h1234_5678;

    task automatic next_random(output reg [31:0] value);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        value = random_state;
    endtask

    // Inputs change at the falling edge and transfers happen at the next
    // rising edge, numbered edges + 1.

    task automatic offer(input integer index);
        in_valid = 1'b1;
        in_op = vector_op(index);
        in_sew = vector_sew(index);
        in_dividend = vector_dividend(index);
        in_divisor = vector_divisor(index);
        in_info = index[9:0];
    endtask

    task automatic withdraw;
        in_valid = 1'b0;
        in_op = 2'bxx;
        in_sew = 2'bxx;
        in_dividend = {64{1'bx}};
        in_divisor = {64{1'bx}};
        in_info = {10{1'bx}};
    endtask

    task automatic check_result(input integer index);
        check(out_result === vector_result(index) && out_info === index[9:0],
              $sformatf("vector %0d op %0d sew %0d %h / %h gave %h info %0d, expected %h",
                        index, vector_op(index), vector_sew(index), vector_dividend(index),
                        vector_divisor(index), out_result, out_info, vector_result(index)));
    endtask

    // The valid stages, oldest first, must hold exactly the elements taken
    // and not yet given, in order.
    task automatic check_stages(input integer oldest, input integer in_flight);
        integer stage;
        integer found;
        integer index;
        found = 0;
        for (stage = 5; stage >= 0; stage = stage - 1) begin
            if (stage_valid[stage]) begin
                index = oldest + found;
                check(stage_slot[7*stage +: 7] === index[9:3],
                      $sformatf("stage %0d holds slot %0d, expected %0d", stage,
                                stage_slot[7*stage +: 7], index[9:3]));
                found = found + 1;
            end
        end
        check(found == in_flight, $sformatf("%0d stages valid, %0d elements in flight", found,
                                            in_flight));
    endtask

    task automatic reset_design;
        rst = 1'b1;
        withdraw();
        out_ready = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Registers that an element leaves still
    // ------------------------------------------------------------------------

    // Q and QM may move only at an edge that steps a quotient element, and
    // the final stage's fraction only at an edge that takes a remainder. The
    // words are sampled at each falling edge and compared at the next.
    reg [127:0] held_words;
    reg [63:0]  held_fraction;
    reg         words_still = 1'b0;
    reg         fraction_still = 1'b0;
    integer     still_words = 0;
    integer     still_fractions = 0;

    always @(negedge clk) begin
        if (words_still) begin
            check({dut.quotient, dut.quotient_minus} === held_words,
                  "Q or QM moved at an edge without a quotient step");
            still_words = still_words + 1;
        end
        if (fraction_still) begin
            check(dut.u_final.first_fraction === held_fraction,
                  "the final fraction moved at an edge without a remainder");
            still_fractions = still_fractions + 1;
        end
        held_words = {dut.quotient, dut.quotient_minus};
        held_fraction = dut.u_final.first_fraction;
        words_still = ~((dut.u_control.start & ~dut.prep_remainder) |
                        (dut.u_control.stepping & ~dut.remainder));
        fraction_still = ~(dut.u_control.handoff & dut.remainder);
    end

    // ------------------------------------------------------------------------
    // Isolated elements: result and exact latency
    // ------------------------------------------------------------------------

    task automatic run_isolated;
        integer index;
        integer taken;
        integer full_width;
        full_width = 0;
        for (index = 0; index < vector_count; index = index + 1) begin
            @(negedge clk);
            check(in_ready === 1'b1 && stage_valid === 6'd0, "idle divider not ready");
            offer(index);
            taken = edges + 1;
            @(negedge clk);
            withdraw();
            while (out_valid !== 1'b1 && edges < taken + 40) begin
                @(negedge clk);
            end
            check_result(index);
            check(edges - taken == vector_latency(index),
                  $sformatf("vector %0d with %0d steps: latency %0d edges, expected %0d",
                            index, vector_steps(index), edges - taken, vector_latency(index)));
            if (vector_steps(index) == FULL_STEPS) begin
                full_width = full_width + 1;
                check(edges - taken == FULL_LATENCY, "full-width element not 38 cycles");
            end
        end
        check(full_width > 0, "no full-width vector");
        $display("isolated: %0d vectors, %0d full-width at %0d edges", vector_count, full_width,
                 FULL_LATENCY);
    endtask

    // ------------------------------------------------------------------------
    // Stream with random back-pressure
    // ------------------------------------------------------------------------

    task automatic run_stream(input integer first, input integer total, input integer stall_share);
        integer    offered;
        integer    expected;
        integer    give_up;
        reg [31:0] draw;
        reg        held_valid;
        reg [63:0] held_result;
        reg [9:0]  held_info;
        offered = 0;
        expected = 0;
        held_valid = 1'b0;
        give_up = edges + 40 * total + 200;
        while (expected < total && edges < give_up) begin
            @(negedge clk);

            check_stages(first + expected, offered - expected);

            // an output refused at the last edge must still be there
            if (held_valid) begin
                check(out_valid === 1'b1 && out_result === held_result && out_info === held_info,
                      "output changed while out_ready was low");
            end

            if (offered < total) begin
                offer(first + offered);
            end else begin
                withdraw();
            end
            next_random(draw);
            out_ready = (draw[7:0] >= stall_share);

            // transfers at the coming edge
            if (in_valid && in_ready) begin
                offered = offered + 1;
            end
            held_valid = out_valid & ~out_ready;
            held_result = out_result;
            held_info = out_info;
            if (out_valid && out_ready) begin
                check_result(first + expected);
                expected = expected + 1;
            end
        end
        check(expected == total, $sformatf("stream ended with %0d of %0d results", expected, total));
        @(negedge clk);
        withdraw();
        out_ready = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Back-to-back full-width elements: one result every 33 cycles
    // ------------------------------------------------------------------------

    task automatic run_full_width;
        integer index;
        integer offered;
        integer results;
        integer first_taken;
        integer last_result;
        integer full[0:7];
        integer found;
        found = 0;
        for (index = 0; index < vector_count && found < 8; index = index + 1) begin
            if (vector_steps(index) == FULL_STEPS) begin
                full[found] = index;
                found = found + 1;
            end
        end
        offered = 0;
        results = 0;
        first_taken = 0;
        last_result = 0;
        out_ready = 1'b1;
        while (results < found && edges < TIMEOUT_EDGES) begin
            @(negedge clk);
            if (offered < found) begin
                offer(full[offered]);
            end else begin
                withdraw();
            end
            if (in_valid && in_ready) begin
                if (offered == 0) begin
                    first_taken = edges + 1;
                end
                offered = offered + 1;
            end
            if (out_valid) begin
                check_result(full[results]);
                if (results == 0) begin
                    check(edges - first_taken == FULL_LATENCY, "first full-width result late");
                end else begin
                    check(edges - last_result == FULL_STEPS,
                          $sformatf("full-width results %0d edges apart", edges - last_result));
                end
                last_result = edges;
                results = results + 1;
            end
        end
        check(found == 8, "fewer than eight full-width vectors");
        $display("back-to-back: %0d full-width results %0d edges apart", results, FULL_STEPS);
        @(negedge clk);
        withdraw();
    endtask

    // ------------------------------------------------------------------------
    // Reset in mid-traffic
    // ------------------------------------------------------------------------

    task automatic run_reset;
        integer    index;
        integer    cycle;
        integer    taken;
        reg [31:0] draw;
        for (cycle = 0; cycle < 60; cycle = cycle + 1) begin
            @(negedge clk);
            next_random(draw);
            offer(draw[10:0] % vector_count);
            out_ready = draw[12];
        end
        rst = 1'b1;
        @(negedge clk);
        withdraw();
        @(negedge clk);
        check(in_ready === 1'b0, "in_ready high during reset");
        check(out_valid === 1'b0 && stage_valid === 6'd0, "elements left after reset");
        rst = 1'b0;

        // an element in the first cycle after reset
        out_ready = 1'b1;
        index = 3;
        offer(index);
        #1;
        check(in_ready === 1'b1, "in_ready low after reset");
        taken = edges + 1;
        @(negedge clk);
        withdraw();
        while (out_valid !== 1'b1 && edges < taken + 40) begin
            check(out_valid === 1'b0, "result of an element from before the reset");
            @(negedge clk);
        end
        check_result(index);
        check(edges - taken == vector_latency(index), "latency after reset");
        @(negedge clk);
        check(out_valid === 1'b0 && stage_valid === 6'd0, "extra result after reset");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/cases/divider_vectors.txt";
        end
        $readmemh(vector_file, words);
        vector_count = words[0];
        if (vector_count < 1 || vector_count > MAX_VECTORS) begin
            $display("FAIL no vectors in %0s", vector_file);
            $fatal(1);
        end

        reset_design();
        run_isolated();
        run_stream(0, vector_count, 0);
        run_stream(0, vector_count, 80);
        run_stream(0, vector_count, 200);
        run_full_width();
        run_reset();

        check(still_words > 0 && still_fractions > 0, "no edge left Q, QM or the fraction still");
        $display("still: Q and QM at %0d edges, fraction at %0d edges", still_words, still_fractions);

        $display("divider_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #(10 * TIMEOUT_EDGES);
        $display("FAIL timeout");
        $fatal(1);
    end

endmodule
