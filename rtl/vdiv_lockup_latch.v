// ============================================================================
// vdiv_lockup_latch.v -- scan lockup latch, transparent while clk is low
// ============================================================================

module vdiv_lockup_latch (
    input  wire clk,
    input  wire d,
    output wire q
);

    DLLx1_ASAP7_75t_L u_latch (
        .D   (d),
        .CLK (clk),
        .Q   (q)
    );

endmodule
