// ============================================================================
// vdiv_bank.v -- one 128x64 register-file macro
// ============================================================================

module vdiv_bank (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,

    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    // ------------------------------------------------------------------------
    // Port clocks
    // ------------------------------------------------------------------------

    // The macro draws power at every edge of a port clock, enabled or not, so
    // each port is clocked only in the cycles that read or write it.
    wire read_clk;
    wire write_clk;

    vdiv_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    vdiv_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
