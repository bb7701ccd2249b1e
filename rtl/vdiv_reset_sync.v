// ============================================================================
// vdiv_reset_sync.v -- reset synchronizer, active-high output
// ============================================================================

module vdiv_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    wire rst_n_sync;

    vdiv_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign rst = ~rst_n_sync;

endmodule
