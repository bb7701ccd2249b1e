// ============================================================================
// vdiv_collar.v -- BIST collar around one register-file macro
// ============================================================================

module vdiv_collar (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        function_write_enable,
    input  wire [6:0]  function_write_address,
    input  wire [63:0] function_write_data,
    input  wire [63:0] function_write_mask,
    input  wire        function_read_enable,
    input  wire [6:0]  function_read_address,
    output wire [63:0] function_read_data,

    input  wire        bist_active,
    input  wire        bist_clear,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [6:0]  bist_address,
    input  wire        bist_checker,
    input  wire [7:0]  bist_invert,
    input  wire [7:0]  bist_mask,
    output reg         bist_fail
);

    // ------------------------------------------------------------------------
    // BIST data and mask
    // ------------------------------------------------------------------------

    wire [7:0] background;
    wire [63:0] bist_data;
    wire [63:0] bist_bit_mask;

    assign background = bist_checker ? (bist_address[0] ? 8'haa : 8'h55) : 8'h00;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
            assign bist_data[8*byte_index +: 8] = background ^ {8{bist_invert[byte_index]}};
            assign bist_bit_mask[8*byte_index +: 8] = {8{bist_mask[byte_index]}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Macro input select
    // ------------------------------------------------------------------------

    wire        macro_write_enable;
    wire [6:0]  macro_write_address;
    wire [63:0] macro_write_data;
    wire [63:0] macro_write_mask;
    wire        macro_read_enable;
    wire [6:0]  macro_read_address;
    wire [63:0] macro_read_data;

    assign macro_write_enable  = bist_active ? bist_write    : function_write_enable;
    assign macro_write_address = bist_active ? bist_address  : function_write_address;
    assign macro_write_data    = bist_active ? bist_data     : function_write_data;
    assign macro_write_mask    = bist_active ? bist_bit_mask : function_write_mask;
    assign macro_read_enable   = bist_active ? bist_read     : function_read_enable;
    assign macro_read_address  = bist_active ? bist_address  : function_read_address;

    vdiv_bank u_bank (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (macro_read_enable),
        .read_address  (macro_read_address),
        .read_data     (macro_read_data),
        .write_enable  (macro_write_enable),
        .write_address (macro_write_address),
        .write_data    (macro_write_data),
        .write_mask    (macro_write_mask)
    );

    // Scan capture must never see the macro output, so test mode returns the
    // write data of the same cycle in its place.
    assign function_read_data = test_mode ? function_write_data : macro_read_data;

    // ------------------------------------------------------------------------
    // Expected data, one cycle behind the read
    // ------------------------------------------------------------------------

    reg        compare_valid;
    reg [63:0] expected_data;

    wire bist_compare;
    wire expected_clk;

    assign bist_compare = bist_active & bist_read;

    always @(posedge clk) begin
        if (reset) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= bist_compare;
        end
    end

    vdiv_clock_gate u_expected_gate (
        .clk         (clk),
        .enable      (bist_compare),
        .test_enable (scan_en),
        .gated_clk   (expected_clk)
    );

    always @(posedge expected_clk) begin
        expected_data <= bist_data;
    end

    // ------------------------------------------------------------------------
    // Sticky fail bit
    // ------------------------------------------------------------------------

    wire mismatch;

    assign mismatch = compare_valid & (macro_read_data != expected_data);

    always @(posedge clk) begin
        if (reset | bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
