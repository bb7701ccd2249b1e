// ============================================================================
// vdiv_drain.v -- group tracker and result bank drain reads
// ============================================================================

module vdiv_drain (
    input  wire        clk,
    input  wire        rst,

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

    always @(posedge clk) begin
        if (rst) begin
            drain_ptr <= 8'd0;
            table_index <= 4'd0;
            group <= 3'd0;
        end else if (go) begin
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

    always @(posedge clk) begin
        if (go) begin
            drain_slot <= drain_ptr[6:0];
        end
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

    reg        meta_valid [0:READ_LATENCY];
    reg  [5:0] meta_tag   [0:READ_LATENCY];
    reg  [2:0] meta_group [0:READ_LATENCY];
    reg        meta_last  [0:READ_LATENCY];
    reg  [6:0] meta_bytes [0:READ_LATENCY];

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

    always @(posedge clk) begin
        meta_tag[0] <= table_tag;
        meta_group[0] <= group;
        meta_last[0] <= group_last;
        meta_bytes[0] <= group_bytes;
        for (stage = 1; stage <= READ_LATENCY; stage = stage + 1) begin
            meta_tag[stage] <= meta_tag[stage-1];
            meta_group[stage] <= meta_group[stage-1];
            meta_last[stage] <= meta_last[stage-1];
            meta_bytes[stage] <= meta_bytes[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Fill of the writeback buffer
    // ------------------------------------------------------------------------

    assign fill_valid = meta_valid[READ_LATENCY];
    assign fill_tag = meta_tag[READ_LATENCY];
    assign fill_group = meta_group[READ_LATENCY];
    assign fill_last = meta_last[READ_LATENCY];
    assign fill_bytes = meta_bytes[READ_LATENCY];

endmodule
