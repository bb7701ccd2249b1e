// ============================================================================
// bist_tb.sv -- IDCODE and memory BIST through the TAP of the top
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

    localparam real         CLK_PERIOD_NS = 1.25;
    localparam real         REG_PERIOD_NS = 5.0;
    localparam real         TCK_PERIOD_NS = 20.0;
    localparam int          POLL_LIMIT    = 400;
    localparam int          REG_TIMEOUT   = 64;

    localparam logic [3:0]  IR_IDCODE      = 4'b0001;
    localparam logic [3:0]  IR_BIST_RUN    = 4'b0011;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
    localparam logic [4:0]  ADDR_BIST      = 5'h06;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk       = 1'b0;
    logic         rst_n     = 1'b0;
    logic         reg_clk   = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         tck       = 1'b0;
    logic         trst_n    = 1'b0;
    logic         tms       = 1'b1;
    logic         tdi       = 1'b0;
    wire          tdo;

    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [4:0]   reg_addr  = 5'd0;
    logic [31:0]  reg_wdata = 32'd0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire          issue_ready;

    vdiv_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .tck           (tck),
        .trst_n        (trst_n),
        .issue_valid   (1'b0),
        .issue_ready   (issue_ready),
        .issue_op      (2'd0),
        .issue_sew     (2'd0),
        .issue_vl      (10'd0),
        .issue_tag     (6'd0),
        .opnd_valid    (1'b0),
        .opnd_tag      (6'd0),
        .opnd_group    (3'd0),
        .opnd_dividend (512'd0),
        .opnd_divisor  (512'd0),
        .wb_gnt        (1'b1),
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
        .scan_in       (8'd0)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Phases that never meet, as the clocks are asynchronous in the unit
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

    task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], captured[i]);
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

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    task automatic reg_read(input logic [4:0] address, output logic [31:0] data, output bit acknowledged);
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
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [3:0]  captured;
    logic [31:0] data;
    logic [31:0] status;
    bit          acknowledged;
    bit          seen_active;
    int          polls;

    initial begin
        // The three resets are applied with the clocks running. The TAP is
        // released first, so that bist_mode is known before the core leaves
        // reset.
        repeat (3) @(negedge tck);
        #1 trst_n = 1'b1;
        repeat (2) @(negedge tck);
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        // Test-Logic-Reset by tms, then IDCODE, the reset instruction
        @(negedge tck);
        repeat (5) tap_step(1'b1, 1'b0, data[0]);
        tap_step(1'b0, 1'b0, data[0]);
        tap_dr(32, 32'd0, data);
        $display("IDCODE %08h", data);

        tap_ir(IR_BIST_RUN, captured);
        $display("IR captured %04b", captured);
        tap_dr(1, 32'd1, data);
        $display("BIST_RUN captured %b", data[0]);

        tap_ir(IR_BIST_STATUS, captured);
        status = 'x;
        seen_active = 1'b0;
        for (polls = 0; polls < POLL_LIMIT; polls++) begin
            tap_dr(26, 32'd0, status);
            seen_active |= status[1] === 1'b1;
            if (status[0] !== 1'b0) begin
                break;
            end
        end
        $display("BIST_STATUS %07h done %b active %b fail %06h polls %0d active_seen %b", status[25:0],
                 status[0], status[1], status[25:2], polls, seen_active);

        reg_read(ADDR_BIST, data, acknowledged);
        $display("BIST_RESULT %08h acknowledged %b", data, acknowledged);
        $display("issue_ready %b", issue_ready);
        $display("BIST DONE");
        $finish;
    end

endmodule
