// ============================================================================
// vdiv_bist.v -- March C- memory BIST controller and broadcast
// ============================================================================

module vdiv_bist (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        bist_mode,
    input  wire        unit_idle,
    input  wire [23:0] lane_fail,

    output wire        block_issue,
    output wire        pending,
    output wire        active,
    output reg         done,
    output reg  [23:0] fail,

    output wire [3:0]  pair_active,
    output wire [3:0]  pair_clear,
    output wire [3:0]  pair_we,
    output wire [3:0]  pair_re,
    output wire [27:0] pair_addr,
    output wire [3:0]  pair_checker,
    output wire [31:0] pair_invert,
    output wire [31:0] pair_mask
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] WAIT  = 3'd1;
    localparam [2:0] RUN   = 3'd2;
    localparam [2:0] FLUSH = 3'd3;

    localparam [3:0] LAST_ELEMENT = 4'd13;

    // The last read reaches fail_q of the deepest lane pair 8 edges after it
    // leaves the operation register, and a cleared flag reaches the last lane
    // input register after 5. Both waits leave a margin for the lane.
    localparam [4:0] FLUSH_CYCLES   = 5'd16;
    localparam [2:0] RESTORE_CYCLES = 3'd6;

    localparam PAIRS = 4;

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    wire mode_sync;

    vdiv_sync #(
        .WIDTH (1)
    ) u_mode_sync (
        .clk (clk),
        .d   (bist_mode),
        .q   (mode_sync)
    );

    // taken is not cleared by the core reset. A request that arrives during
    // the reset is served after it, and a bist_mode left at 1 after a run or
    // an aborted run starts no new run.
    reg taken;

    always @(posedge clk) begin
        taken <= mode_sync & (taken | ~rst);
    end

    reg  [2:0] state;
    reg        ctl_active;
    reg  [2:0] restore_count;

    wire request;
    wire abort;

    assign request = mode_sync & ~taken;
    assign abort = ~mode_sync & (state != IDLE);
    assign block_issue = request | (state != IDLE) | ctl_active | (restore_count != 3'd0);

    // Every register below but the state is clocked only from a request
    // until the collars are back, and on the reset.
    wire run_clk;

    vdiv_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (rst | block_issue),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    // ------------------------------------------------------------------------
    // March sequence
    // ------------------------------------------------------------------------

    // Elements 0 to 5 are March C- on the solid background, 6 to 11 on the
    // checkerboard, 12 and 13 the byte mask pass. Inversion gives the write
    // data and, for a read, the expected word relative to the background.
    // Each masked write carries data that differs from the bytes it excludes
    // in one of the two byte groups, so a byte enable stuck on shows.
    reg [3:0] element;
    reg [2:0] step;
    reg [6:0] address;

    reg       op_write;
    reg [7:0] op_invert;
    reg [7:0] op_mask;
    reg       op_final;

    always @(*) begin
        op_write = 1'b0;
        op_invert = 8'h00;
        op_mask = 8'hff;
        op_final = 1'b1;
        case (element)
            4'd0, 4'd6, 4'd12: begin
                op_write = 1'b1;
            end
            4'd1, 4'd3, 4'd7, 4'd9: begin
                op_write = step[0];
                op_invert = {8{step[0]}};
                op_final = step[0];
            end
            4'd2, 4'd4, 4'd8, 4'd10: begin
                op_write = step[0];
                op_invert = {8{~step[0]}};
                op_final = step[0];
            end
            4'd13: begin
                op_write = ~step[0];
                op_final = step == 3'd7;
                case (step)
                    3'd0: begin
                        op_invert = 8'hff;
                        op_mask = 8'h55;
                    end
                    3'd1: op_invert = 8'h55;
                    3'd2: op_mask = 8'haa;
                    3'd3: op_invert = 8'h55;
                    3'd4: op_mask = 8'h55;
                    3'd5: op_invert = 8'h00;
                    3'd6: begin
                        op_invert = 8'hff;
                        op_mask = 8'haa;
                    end
                    default: op_invert = 8'haa;
                endcase
            end
            default: begin
                op_write = 1'b0;
            end
        endcase
    end

    wire op_checker;
    wire descending;
    wire next_descending;
    wire address_end;

    assign op_checker = (element >= 4'd6) & (element <= 4'd11);
    assign descending = (element == 4'd3) | (element == 4'd4) | (element == 4'd9) | (element == 4'd10);
    assign next_descending = (element == 4'd2) | (element == 4'd3) | (element == 4'd8) | (element == 4'd9);
    assign address_end = descending ? (address == 7'd0) : (address == 7'd127);

    wire march_end;

    assign march_end = op_final & address_end & (element == LAST_ELEMENT);

    always @(posedge run_clk) begin
        if (state != RUN) begin
            element <= 4'd0;
            step <= 3'd0;
            address <= 7'd0;
        end else if (!op_final) begin
            step <= step + 3'd1;
        end else begin
            step <= 3'd0;
            if (address_end) begin
                element <= element + 4'd1;
                address <= next_descending ? 7'd127 : 7'd0;
            end else if (descending) begin
                address <= address - 7'd1;
            end else begin
                address <= address + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    reg  [4:0]  flush_count;
    reg  [23:0] fail_q;

    wire start;
    wire finish;

    assign start = (state == WAIT) & unit_idle & mode_sync;
    assign finish = (state == FLUSH) & (flush_count == 5'd0) & mode_sync;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else if (abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (unit_idle) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (march_end) begin
                        state <= FLUSH;
                    end
                end
                default: begin
                    if (flush_count == 5'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge run_clk) begin
        if (state != FLUSH) begin
            flush_count <= FLUSH_CYCLES - 5'd1;
        end else begin
            flush_count <= flush_count - 5'd1;
        end
    end

    always @(posedge run_clk) begin
        if (rst) begin
            ctl_active <= 1'b0;
        end else if (start) begin
            ctl_active <= 1'b1;
        end else if (finish | abort) begin
            ctl_active <= 1'b0;
        end
    end

    always @(posedge run_clk) begin
        if (rst) begin
            restore_count <= 3'd0;
        end else if (ctl_active & (finish | abort)) begin
            restore_count <= RESTORE_CYCLES;
        end else if (restore_count != 3'd0) begin
            restore_count <= restore_count - 3'd1;
        end
    end

    always @(posedge run_clk) begin
        fail_q <= lane_fail;
    end

    always @(posedge run_clk) begin
        if (rst | start | abort) begin
            done <= 1'b0;
            fail <= 24'd0;
        end else if (finish) begin
            done <= 1'b1;
            fail <= fail_q;
        end
    end

    assign pending = state == WAIT;
    assign active = ctl_active;

    // ------------------------------------------------------------------------
    // Operation register
    // ------------------------------------------------------------------------

    reg       ctl_clear;
    reg       ctl_we;
    reg       ctl_re;
    reg [6:0] ctl_addr;
    reg       ctl_checker;
    reg [7:0] ctl_invert;
    reg [7:0] ctl_mask;

    wire op_valid;

    assign op_valid = (state == RUN) & ~abort;

    always @(posedge run_clk) begin
        if (rst) begin
            ctl_clear <= 1'b0;
            ctl_we <= 1'b0;
            ctl_re <= 1'b0;
        end else begin
            ctl_clear <= start;
            ctl_we <= op_valid & op_write;
            ctl_re <= op_valid & ~op_write;
        end
    end

    always @(posedge run_clk) begin
        ctl_addr <= address;
        ctl_checker <= op_checker;
        ctl_invert <= op_invert;
        ctl_mask <= op_mask;
    end

    // ------------------------------------------------------------------------
    // Broadcast pipeline, one stage per lane pair
    // ------------------------------------------------------------------------

    reg [PAIRS-1:0] stage_active;
    reg [PAIRS-1:0] stage_clear;
    reg [PAIRS-1:0] stage_we;
    reg [PAIRS-1:0] stage_re;
    reg [6:0]       stage_addr    [0:PAIRS-1];
    reg [PAIRS-1:0] stage_checker;
    reg [7:0]       stage_invert  [0:PAIRS-1];
    reg [7:0]       stage_mask    [0:PAIRS-1];

    integer pair;

    always @(posedge run_clk) begin
        if (rst) begin
            stage_active <= {PAIRS{1'b0}};
            stage_clear <= {PAIRS{1'b0}};
            stage_we <= {PAIRS{1'b0}};
            stage_re <= {PAIRS{1'b0}};
        end else begin
            stage_active <= {stage_active[PAIRS-2:0], ctl_active};
            stage_clear <= {stage_clear[PAIRS-2:0], ctl_clear};
            stage_we <= {stage_we[PAIRS-2:0], ctl_we};
            stage_re <= {stage_re[PAIRS-2:0], ctl_re};
        end
    end

    always @(posedge run_clk) begin
        stage_checker <= {stage_checker[PAIRS-2:0], ctl_checker};
        stage_addr[0] <= ctl_addr;
        stage_invert[0] <= ctl_invert;
        stage_mask[0] <= ctl_mask;
        for (pair = 1; pair < PAIRS; pair = pair + 1) begin
            stage_addr[pair] <= stage_addr[pair-1];
            stage_invert[pair] <= stage_invert[pair-1];
            stage_mask[pair] <= stage_mask[pair-1];
        end
    end

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : g_pair
            assign pair_addr[7*p +: 7] = stage_addr[p];
            assign pair_invert[8*p +: 8] = stage_invert[p];
            assign pair_mask[8*p +: 8] = stage_mask[p];
        end
    endgenerate

    assign pair_active = stage_active;
    assign pair_clear = stage_clear;
    assign pair_we = stage_we;
    assign pair_re = stage_re;
    assign pair_checker = stage_checker;

endmodule
