// ============================================================================
// vdiv_drain.v -- group tracker and result bank drain reads
// ============================================================================

module vdiv_drain (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire [63:0] cmpl_ptr,
    input  wire [7:0]  alloc_ptr,
    input  wire        wake_valid,

    output reg  [3:0]  table_index,
    input  wire [5:0]  table_tag,
    input  wire [1:0]  table_sew,
    input  wire [9:0]  table_vl,
    input  wire [2:0]  table_last,

    output reg         drain_valid,
    output reg  [6:0]  drain_slot,

    output wire        fill_valid,
    output wire [5:0]  fill_tag,
    output wire [2:0]  fill_group,
    output wire        fill_last,
    output wire [6:0]  fill_bytes
);

    `include "vdiv_params.vh"

    // Lane read latency and the buffer depth of the round trip
    localparam       READ_LATENCY = 3;
    localparam [2:0] BUFFER_DEPTH = 3'd6;

    // ------------------------------------------------------------------------
    // Completion pointers
    // ------------------------------------------------------------------------

    reg [7:0] cmpl_q [0:NUM_LANES-1];

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin
            if (rst) begin
                cmpl_q[lane] <= 8'd0;
            end else begin
                cmpl_q[lane] <= cmpl_ptr[8*lane +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head slot complete in every lane
    // ------------------------------------------------------------------------

    reg  [7:0] drain_ptr;
    reg  [NUM_LANES-1:0] passed;
    reg  [7:0] distance;

    // A lane has passed R when (cmpl - R) mod 256 lies in 1 to 128, that is
    // when bit 7 of cmpl - R - 1 is clear.
    always @(*) begin
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin
            distance = cmpl_q[lane] + ~drain_ptr;
            passed[lane] = ~distance[7];
        end
    end

    reg  [2:0] credits;

    wire complete;
    wire credit_free;
    wire go;

    assign complete = (&passed) & (drain_ptr != alloc_ptr);
    assign credit_free = (credits != BUFFER_DEPTH) | wake_valid;
    assign go = complete & credit_free;

    // ------------------------------------------------------------------------
    // Drain pointer, micro-op cursor and credits
    // ------------------------------------------------------------------------

    reg  [2:0] group;

    wire group_last;

    assign group_last = group == table_last;

    // The cursor, the read slot and the first group fields load only on a
    // drain step.
    wire advance_clk;

    vdiv_clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (rst | go),
        .test_enable (scan_en),
        .gated_clk   (advance_clk)
    );

    always @(posedge advance_clk) begin
        if (rst) begin
            drain_ptr <= 8'd0;
            table_index <= 4'd0;
            group <= 3'd0;
        end else begin
            drain_ptr <= drain_ptr + 8'd1;
            if (group_last) begin
                table_index <= table_index + 4'd1;
                group <= 3'd0;
            end else begin
                group <= group + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            credits <= 3'd0;
        end else begin
            credits <= credits + {2'd0, go} - {2'd0, wake_valid};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_valid <= 1'b0;
        end else begin
            drain_valid <= go;
        end
    end

    always @(posedge advance_clk) begin
        drain_slot <= drain_ptr[6:0];
    end

    // ------------------------------------------------------------------------
    // Group fields beside the read
    // ------------------------------------------------------------------------

    wire [9:0] body_bytes;
    wire [4:0] bytes_above;
    reg  [6:0] group_bytes;

    // Body bytes of the micro-op less 64 per earlier group, clamped to 0..64.
    assign body_bytes = table_vl << table_sew;
    assign bytes_above = {1'b0, body_bytes[9:6]} - {2'b0, group};

    always @(*) begin
        if (bytes_above[4]) begin
            group_bytes = 7'd0;
        end else if (bytes_above != 5'd0) begin
            group_bytes = 7'd64;
        end else begin
            group_bytes = {1'b0, body_bytes[5:0]};
        end
    end

    localparam META_WIDTH = 7 + 1 + 3 + 6;

    reg meta_valid [0:READ_LATENCY];

    integer stage;

    always @(posedge clk) begin
        if (rst) begin
            for (stage = 0; stage <= READ_LATENCY; stage = stage + 1) begin
                meta_valid[stage] <= 1'b0;
            end
        end else begin
            meta_valid[0] <= go;
            for (stage = 1; stage <= READ_LATENCY; stage = stage + 1) begin
                meta_valid[stage] <= meta_valid[stage-1];
            end
        end
    end

    // Each later stage loads only behind a read in the stage before it.
    wire [META_WIDTH-1:0] meta_next [0:READ_LATENCY];
    wire [META_WIDTH-1:0] meta      [0:READ_LATENCY];
    wire [READ_LATENCY:0] meta_clk;

    // Fields from the top: bytes, last, group, tag
    assign meta_next[0] = {group_bytes, group_last, group, table_tag};
    assign meta_clk[0] = advance_clk;

    genvar step;
    generate
        for (step = 1; step <= READ_LATENCY; step = step + 1) begin : g_meta_gate
            vdiv_clock_gate u_gate (
                .clk         (clk),
                .enable      (meta_valid[step-1]),
                .test_enable (scan_en),
                .gated_clk   (meta_clk[step])
            );

            assign meta_next[step] = meta[step-1];
        end

        for (step = 0; step <= READ_LATENCY; step = step + 1) begin : g_meta
            reg [META_WIDTH-1:0] word;

            always @(posedge meta_clk[step]) begin
                word <= meta_next[step];
            end

            assign meta[step] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill of the writeback buffer
    // ------------------------------------------------------------------------

    assign fill_valid = meta_valid[READ_LATENCY];
    assign fill_tag = meta[READ_LATENCY][5:0];
    assign fill_group = meta[READ_LATENCY][8:6];
    assign fill_last = meta[READ_LATENCY][9];
    assign fill_bytes = meta[READ_LATENCY][16:10];

endmodule
