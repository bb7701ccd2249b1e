// ============================================================================
// vdiv_regs_core.v -- core registers and clk side of the register port
// ============================================================================

module vdiv_regs_core (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        req_level,
    input  wire        req_we,
    input  wire [4:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg         ack_level,
    output reg  [31:0] ack_rdata,

    output reg         enable,

    input  wire [7:0]  slots_used,
    input  wire [4:0]  uops_used,
    input  wire        bist_active,
    input  wire        bist_pending,
    input  wire        bist_done,
    input  wire [23:0] bist_fail,

    input  wire        issued,
    input  wire        opnd_valid,
    input  wire        beat_accept,
    input  wire        group_done,
    input  wire        wb_stall
);

    `include "vdiv_params.vh"

    // Port edge of a beat to lane 0's opnd_accept register
    localparam ACCEPT_LATENCY = 2;

    localparam [4:0] ADDR_ID            = 5'h00;
    localparam [4:0] ADDR_CTRL          = 5'h01;
    localparam [4:0] ADDR_STATUS        = 5'h02;
    localparam [4:0] ADDR_ISSUED        = 5'h03;
    localparam [4:0] ADDR_BEATS_DROPPED = 5'h04;
    localparam [4:0] ADDR_GROUPS_DONE   = 5'h05;
    localparam [4:0] ADDR_BIST_RESULT   = 5'h06;
    localparam [4:0] ADDR_WB_STALLS     = 5'h07;

    localparam [3:0]  DIVIDER_COUNT = NUM_DIVIDERS;
    localparam [3:0]  LANE_COUNT    = NUM_LANES;
    localparam [15:0] VERSION       = 16'h0003;

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    wire req_sync;
    wire waiting;
    wire serve;
    wire write;

    vdiv_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (req_level),
        .q   (req_sync)
    );

    // The acknowledge level follows the request level and is not reset, so a
    // core reset never breaks a handshake. A request that arrives during the
    // reset waits and is served after it.
    assign waiting = req_sync & ~ack_level;
    assign serve = waiting & ~rst;
    assign write = serve & req_we;

    always @(posedge clk) begin
        ack_level <= req_sync & (ack_level | ~rst);
    end

    // ------------------------------------------------------------------------
    // Beat drop detect
    // ------------------------------------------------------------------------

    reg [ACCEPT_LATENCY:0] beat_seen;
    reg                    accept_q;

    wire beat_dropped;

    always @(posedge clk) begin
        if (rst) begin
            beat_seen <= {(ACCEPT_LATENCY+1){1'b0}};
            accept_q <= 1'b0;
        end else begin
            beat_seen <= {beat_seen[ACCEPT_LATENCY-1:0], opnd_valid};
            accept_q <= beat_accept;
        end
    end

    assign beat_dropped = beat_seen[ACCEPT_LATENCY] & ~accept_q;

    // ------------------------------------------------------------------------
    // Control and counters
    // ------------------------------------------------------------------------

    reg [31:0] issued_count;
    reg [31:0] dropped_count;
    reg [31:0] groups_count;
    reg [31:0] stall_count;

    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b1;
        end else if (write && req_addr == ADDR_CTRL) begin
            enable <= req_wdata[0];
        end
    end

    // A counter is clocked on its own event, on the reset and while a
    // request waits, so that an access to any address reaches it.
    wire issued_clk;
    wire dropped_clk;
    wire groups_clk;
    wire stall_clk;

    vdiv_clock_gate u_issued_gate (
        .clk         (clk),
        .enable      (rst | waiting | issued),
        .test_enable (scan_en),
        .gated_clk   (issued_clk)
    );

    vdiv_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (rst | waiting | beat_dropped),
        .test_enable (scan_en),
        .gated_clk   (dropped_clk)
    );

    vdiv_clock_gate u_groups_gate (
        .clk         (clk),
        .enable      (rst | waiting | group_done),
        .test_enable (scan_en),
        .gated_clk   (groups_clk)
    );

    vdiv_clock_gate u_stall_gate (
        .clk         (clk),
        .enable      (rst | waiting | wb_stall),
        .test_enable (scan_en),
        .gated_clk   (stall_clk)
    );

    // A write clears a counter and wins over a count in the same cycle.
    // WB_STALLS below is the exception.
    always @(posedge issued_clk) begin
        if (rst) begin
            issued_count <= 32'd0;
        end else if (write && req_addr == ADDR_ISSUED) begin
            issued_count <= 32'd0;
        end else if (issued) begin
            issued_count <= issued_count + 32'd1;
        end
    end

    always @(posedge dropped_clk) begin
        if (rst) begin
            dropped_count <= 32'd0;
        end else if (write && req_addr == ADDR_BEATS_DROPPED) begin
            dropped_count <= 32'd0;
        end else if (beat_dropped) begin
            dropped_count <= dropped_count + 32'd1;
        end
    end

    always @(posedge groups_clk) begin
        if (rst) begin
            groups_count <= 32'd0;
        end else if (write && req_addr == ADDR_GROUPS_DONE) begin
            groups_count <= 32'd0;
        end else if (group_done) begin
            groups_count <= groups_count + 32'd1;
        end
    end

    // Any access to WB_STALLS clears it: a read returns the count and
    // restarts it. A stall registered in the clearing cycle is the first
    // count of the new interval, so no stall is lost or counted twice.
    always @(posedge stall_clk) begin
        if (rst) begin
            stall_count <= 32'd0;
        end else if (serve && req_addr == ADDR_WB_STALLS) begin
            stall_count <= {31'd0, wb_stall};
        end else if (wb_stall) begin
            stall_count <= stall_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_data;

    wire busy;
    wire bist_pass;

    assign busy = uops_used != 5'd0;
    assign bist_pass = bist_done & (bist_fail == 24'd0);

    always @(*) begin
        case (req_addr)
            ADDR_ID:            read_data = {VERSION, 8'd0, LANE_COUNT, DIVIDER_COUNT};
            ADDR_CTRL:          read_data = {31'd0, enable};
            ADDR_STATUS:        read_data = {11'd0, uops_used, slots_used, 5'd0, bist_pending, bist_active, busy};
            ADDR_ISSUED:        read_data = issued_count;
            ADDR_BEATS_DROPPED: read_data = dropped_count;
            ADDR_GROUPS_DONE:   read_data = groups_count;
            ADDR_BIST_RESULT:   read_data = {bist_fail, 6'd0, bist_pass, bist_done};
            ADDR_WB_STALLS:     read_data = stall_count;
            default:            read_data = 32'd0;
        endcase
    end

    // Held until the next request, so that it crosses to reg_clk unchanged
    // while the acknowledge level is high.
    wire serve_clk;

    vdiv_clock_gate u_serve_gate (
        .clk         (clk),
        .enable      (serve),
        .test_enable (scan_en),
        .gated_clk   (serve_clk)
    );

    always @(posedge serve_clk) begin
        ack_rdata <= req_we ? 32'd0 : read_data;
    end

endmodule
