// ============================================================================
// vdiv_regs_port.v -- register port, reg_clk side
// ============================================================================

module vdiv_regs_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [4:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        req_level_masked,
    output reg         req_we,
    output reg  [4:0]  req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack_level,
    input  wire [31:0] ack_rdata
);

    // ------------------------------------------------------------------------
    // Reset and acknowledge synchronizers
    // ------------------------------------------------------------------------

    wire rst;
    wire ack_sync;

    vdiv_reset_sync u_reset_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .rst   (rst)
    );

    vdiv_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (reg_clk),
        .d   (ack_level),
        .q   (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Settle after reset
    // ------------------------------------------------------------------------

    // A reset can drop the request level while the clk side answers it. Three
    // cycles let that late acknowledge rise and fall through the synchronizer
    // before a new request starts.
    reg [1:0] settle_count;

    wire settled;

    assign settled = settle_count == 2'd3;

    always @(posedge reg_clk) begin
        if (rst) begin
            settle_count <= 2'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Four-phase handshake
    // ------------------------------------------------------------------------

    reg  req_level;

    wire start;
    wire finish;

    assign start = ~req_level & settled & reg_req & ~ack_sync;
    assign finish = req_level & ack_sync;

    always @(posedge reg_clk) begin
        if (rst) begin
            req_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= finish;
            if (start) begin
                req_level <= 1'b1;
            end else if (finish) begin
                req_level <= 1'b0;
            end
        end
    end

    // The registers here clear only at the third reg_clk edge after reg_rst_n
    // falls, and until then hold their power-up or earlier values. The raw
    // reset masks the level, so that nothing the requester did not make
    // reaches the clk side while the port is held in reset.
    assign req_level_masked = req_level & reg_rst_n;

    // Read data
    wire rdata_clk;

    vdiv_clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (rst | finish),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= ack_rdata;
        end
    end

    always @(posedge reg_clk) begin
        if (start) begin
            req_we <= reg_we;
            req_addr <= reg_addr;
            req_wdata <= reg_wdata;
        end
    end

endmodule
