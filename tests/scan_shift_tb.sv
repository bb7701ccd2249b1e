// ============================================================================
// scan_shift_tb.sv -- scan shift through the netlist's eight chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic       clk       = 1'b0;
    logic       tck       = 1'b0;
    logic       trst_n    = 1'b0;
    logic       tms       = 1'b1;
    logic       tdi       = 1'b0;
    wire        tdo;
    logic       test_mode = 1'b0;
    logic       scan_en   = 1'b1;
    logic [7:0] scan_in   = 'x;
    wire  [7:0] scan_out;

    // Shift runs clk and reg_clk in phase at 100 MHz.
    always #5 clk = ~clk;

`ifdef TOP_LEVEL
    always #10 tck = ~tck;

    vdiv_top dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .reg_clk   (clk),
        .reg_rst_n (1'b1),
        .tck       (tck),
        .trst_n    (trst_n),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    vdiv_lane dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .lane_id   (3'd0),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Run settings, pattern and stage checks
    // ------------------------------------------------------------------------

    `include "scan_shift_setup.svh"

    int         checked    [8];
    int         mismatches [8];
    logic [7:0] pattern    [CYCLES];

    // A stage's output at the end of cycle t is the bit shifted in depth
    // cycles earlier, inverted by the stage's parity.
    function automatic void peek(input int t, input int stage, input int chain, input int depth,
                                 input logic parity, input logic value);
        logic expected;
        expected = pattern[t - depth][chain] ^ parity;
        checked[chain]++;
        if (value !== expected) begin
            if (mismatches[chain] < 5) begin
                $display("STAGE %0d chain %0d cycle %0d holds %b, expected %b", stage, chain, t, value,
                         expected);
            end
            mismatches[chain]++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------------

    // tms and tdi change after the falling edge and tdo is read at the rising
    task automatic tap_step(input logic mode, input logic data, output logic out);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
        @(negedge tck);
    endtask

    task automatic tap_ir(input logic [3:0] code);
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], out);
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic out;
        data_out = '0;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], data_out[i]);
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    // SCAN_CFG is written with 1 and read back, which writes 1 again.
    task automatic set_test_mode();
        logic [31:0] captured;
        logic        out;
        @(negedge tck);
        #1 trst_n = 1'b1;
        @(negedge tck);
        repeat (5) tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_ir(4'b0010);
        tap_dr(1, 32'd1, captured);
        tap_dr(1, 32'd1, captured);
        $display("TAP test_mode %b", captured[0]);
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int result;

    initial begin
        $readmemh(PATTERN_FILE, pattern);
        result = $fopen(RESULT_FILE, "w");
        if (result == 0) begin
            $display("cannot write %s", RESULT_FILE);
            $finish;
        end

`ifdef TOP_LEVEL
        set_test_mode();
`else
        test_mode = 1'b1;
        $display("TAP test_mode 1");
`endif

        // scan_en is high from the start, so no capture makes a stage known
        // before the pattern reaches it. In cycle t the bit enters while clk
        // is high, behind the closed entry latch, and scan_out is read late
        // in the low phase.
        for (int t = 0; t < CYCLES; t++) begin
            @(posedge clk);
            #1 scan_in = pattern[t];
            #7;
            $fwrite(result, "%0d %b\n", t, scan_out);
            if (t >= SNAPSHOT && t < SNAPSHOT + SNAPSHOTS) begin
                peek_all(t);
            end
        end
        $fclose(result);

        for (int chain = 0; chain < 8; chain++) begin
            $display("STAGES chain %0d checked %0d mismatches %0d", chain, checked[chain], mismatches[chain]);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
