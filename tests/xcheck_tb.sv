// ============================================================================
// xcheck_tb.sv -- unknown control outputs of the top netlist after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real         CLK_PERIOD_NS = 1.25;
    localparam real         REG_PERIOD_NS = 5.0;
    localparam real         TCK_PERIOD_NS = 20.0;
    localparam int          RESET_CYCLES  = 24;
    localparam int          RUN_CYCLES    = 400;
    localparam int          READY_LIMIT   = 6;
    localparam int          WB_LIMIT      = 120;
    localparam int          REG_TIMEOUT   = 24;
    localparam logic [5:0]  TAG           = 6'd5;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic         reg_clk       = 1'b0;
    logic         reg_rst_n     = 1'b0;
    logic         tck           = 1'b0;
    logic         trst_n        = 1'b0;

    logic         issue_valid   = 1'b0;
    wire          issue_ready;
    logic [1:0]   issue_op      = 2'd0;
    logic [1:0]   issue_sew     = 2'd0;
    logic [9:0]   issue_vl      = 10'd0;
    logic [5:0]   issue_tag     = 6'd0;

    logic         opnd_valid    = 1'b0;
    logic [5:0]   opnd_tag      = 6'd0;
    logic [2:0]   opnd_group    = 3'd0;
    logic [511:0] opnd_dividend = '0;
    logic [511:0] opnd_divisor  = '0;

    wire          wb_valid;
    logic         wb_gnt        = 1'b1;
    wire  [5:0]   wb_tag;
    wire  [2:0]   wb_group;
    wire  [511:0] wb_data;
    wire  [63:0]  wb_be;

    wire          wake_valid;
    wire  [5:0]   wake_tag;
    wire  [2:0]   wake_group;

    logic         reg_req       = 1'b0;
    logic         reg_we        = 1'b0;
    logic [4:0]   reg_addr      = 5'd0;
    logic [31:0]  reg_wdata     = 32'd0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    logic         tms           = 1'b1;
    logic         tdi           = 1'b0;
    wire          tdo;
    wire  [7:0]   scan_out;

    vdiv_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .tck           (tck),
        .trst_n        (trst_n),
        .issue_valid   (issue_valid),
        .issue_ready   (issue_ready),
        .issue_op      (issue_op),
        .issue_sew     (issue_sew),
        .issue_vl      (issue_vl),
        .issue_tag     (issue_tag),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend),
        .opnd_divisor  (opnd_divisor),
        .wb_valid      (wb_valid),
        .wb_gnt        (wb_gnt),
        .wb_tag        (wb_tag),
        .wb_group      (wb_group),
        .wb_data       (wb_data),
        .wb_be         (wb_be),
        .wake_valid    (wake_valid),
        .wake_tag      (wake_tag),
        .wake_group    (wake_group),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    `include "xcheck_force.svh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(0.4);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
    initial begin
        #(3.3);
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end

    // ------------------------------------------------------------------------
    // Unknown control outputs, once each reset has acted
    // ------------------------------------------------------------------------

    // Edges count from the first rising edge, at which every reset is
    // already low. issue_ready and wb_valid are 0 from cycle r+3 and
    // wake_valid from r+4 (seen at the edges that end those cycles), reg_ack
    // once the two-stage synchronizer has passed the reset, tdo at once.
    localparam int CORE_ACTED = 4;
    localparam int WAKE_ACTED = 5;
    localparam int REG_ACTED  = 4;

    int clk_edges = 0;
    int reg_edges = 0;
    int tck_edges = 0;

    int unknown [5];
    int checked [5];
    string names [5] = '{"issue_ready", "wb_valid", "wake_valid", "reg_ack", "tdo"};
    realtime first_unknown [5];

    function automatic void watch(input int index, input logic value);
        checked[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown[index]++;
        end
    endfunction

    // Unknown values before the resets act show that the run starts from X.
    int early_unknown = 0;
    int rdata_unknown = 0;
    int rdata_checked = 0;

    always @(posedge clk) begin
        if (clk_edges < CORE_ACTED && $isunknown({issue_ready, wb_valid})) begin
            early_unknown++;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_edges >= REG_ACTED) begin
            rdata_checked++;
            if ($isunknown(reg_rdata)) rdata_unknown++;
        end
    end

    always @(posedge clk) begin
        clk_edges <= clk_edges + 1;
        if (clk_edges >= CORE_ACTED) begin
            watch(0, issue_ready);
            watch(1, wb_valid);
        end
        if (clk_edges >= WAKE_ACTED) begin
            watch(2, wake_valid);
        end
    end

    always @(posedge reg_clk) begin
        reg_edges <= reg_edges + 1;
        if (reg_edges >= REG_ACTED) begin
            watch(3, reg_ack);
        end
    end

    always @(posedge tck) begin
        tck_edges <= tck_edges + 1;
        watch(4, tdo);
    end

    // Values while the core reset is held
    int held_high = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0 && clk_edges >= WAKE_ACTED) begin
            if (issue_ready !== 1'b0 || wb_valid !== 1'b0 || wake_valid !== 1'b0) begin
                held_high++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data seen with the valids
    // ------------------------------------------------------------------------

    int          wb_count   = 0;
    int          wake_count = 0;
    logic [5:0]  seen_tag;
    logic [2:0]  seen_group;
    logic [63:0] seen_be;
    logic [511:0] seen_data;

    always @(posedge clk) begin
        if (wb_valid === 1'b1 && wb_gnt === 1'b1) begin
            wb_count++;
            seen_tag   = wb_tag;
            seen_group = wb_group;
            seen_be    = wb_be;
            seen_data  = wb_data;
        end
        if (wake_valid === 1'b1) begin
            wake_count++;
            $display("WAKE tag %h group %h", wake_tag, wake_group);
        end
    end

    // ------------------------------------------------------------------------
    // Register port and TAP
    // ------------------------------------------------------------------------

    task automatic reg_read(input logic [4:0] address);
        bit acknowledged;
        logic [31:0] data;
        acknowledged = 1'b0;
        data = 'x;
        @(negedge reg_clk);
        reg_we   = 1'b0;
        reg_addr = address;
        reg_req  = 1'b1;
        for (int i = 0; i < REG_TIMEOUT && !acknowledged; i++) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1) begin
                data = reg_rdata;
                acknowledged = 1'b1;
            end
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (2) @(negedge reg_clk);
        $display("REG address %h acknowledged %b data %h unknown_bits %0d", address, acknowledged, data,
                 count_unknown(data));
    endtask

    function automatic int count_unknown(input logic [511:0] value);
        int count = 0;
        for (int i = 0; i < 512; i++) begin
            if ($isunknown(value[i])) count++;
        end
        return count;
    endfunction

    task automatic tap_step(input logic mode, input logic data, output logic out);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
        @(negedge tck);
    endtask

    task automatic read_idcode();
        logic [31:0] data;
        logic out;
        repeat (5) tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 32; i++) begin
            tap_step(i == 31, 1'b0, data[i]);
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        $display("IDCODE %h", data);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [63:0] dividend [8];
    logic [63:0] divisor  [8];
    int          ready_cycles;
    int          wb_cycles;
    int          wrong;

    initial begin
        for (int i = 0; i < 8; i++) begin
            dividend[i] = {32'h9e3779b9 * (i + 1), 32'h7f4a7c15 ^ (i * 32'h01000193)};
            divisor[i]  = (i == 3) ? 64'd0 : 64'h1_0000 + i * 64'h2b;
        end

        // Every reset is low from the start, with the clocks running. The
        // test reset is released after two tck cycles, the register port
        // after six reg_clk cycles and the core after RESET_CYCLES.
        repeat (2) @(negedge tck);
        #1 trst_n = 1'b1;
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        while (clk_edges < RESET_CYCLES) @(negedge clk);
        $display("RESET held %0d", held_high);
        rst_n = 1'b1;

        ready_cycles = 0;
        while (issue_ready !== 1'b1 && ready_cycles < 4 * READY_LIMIT) begin
            @(negedge clk);
            ready_cycles++;
        end
        $display("READY after %0d cycles", ready_cycles);
        force_unknown();

        // One micro-op of one group, DIVU on 64-bit elements
        // issue_ready comes from a register, so its value at the falling
        // edge decides the acceptance at the next rising edge.
        @(negedge clk);
        issue_valid = 1'b1;
        issue_op    = 2'd0;
        issue_sew   = 2'd3;
        issue_vl    = 10'd8;
        issue_tag   = TAG;
        while (issue_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        issue_valid = 1'b0;
        repeat (4) @(negedge clk);
        for (int i = 0; i < 8; i++) begin
            opnd_dividend[64 * i +: 64] = dividend[i];
            opnd_divisor[64 * i +: 64]  = divisor[i];
        end
        opnd_valid = 1'b1;
        opnd_tag   = TAG;
        opnd_group = 3'd0;
        @(negedge clk);
        opnd_valid = 1'b0;

        fork
            reg_read(5'h00);
            read_idcode();
        join
        reg_read(5'h02);

        wb_cycles = 0;
        while (wb_count == 0 && wb_cycles < WB_LIMIT) begin
            @(negedge clk);
            wb_cycles++;
        end
        wrong = 0;
        for (int i = 0; i < 8; i++) begin
            if (seen_data[64 * i +: 64] !== (divisor[i] == 0 ? {64{1'b1}} : dividend[i] / divisor[i])) begin
                wrong++;
            end
        end
        $display("WB count %0d tag %h group %h be %h unknown_bits %0d wrong_elements %0d", wb_count, seen_tag,
                 seen_group, seen_be, count_unknown(seen_data), wrong);

        reg_read(5'h03);
        reg_read(5'h06);
        while (clk_edges < RESET_CYCLES + RUN_CYCLES) @(negedge clk);
        $display("WAKE count %0d", wake_count);
        $display("EARLY unknown %0d", early_unknown);
        $display("RDATA unknown %0d of %0d", rdata_unknown, rdata_checked);
        for (int i = 0; i < 5; i++) begin
            $display("CONTROL %s checked %0d unknown %0d first %0.3fns", names[i], checked[i], unknown[i],
                     first_unknown[i]);
        end
        $display("XCHECK DONE");
        $finish;
    end

endmodule
