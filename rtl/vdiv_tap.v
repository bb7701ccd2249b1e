// ============================================================================
// vdiv_tap.v -- IEEE 1149.1 test access port
// ============================================================================

module vdiv_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,

    output reg         test_mode,
    output reg         bist_mode,

    input  wire        bist_done,
    input  wire        bist_active,
    input  wire [23:0] bist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hf;
    localparam [3:0] RUN_TEST_IDLE    = 4'hc;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'he;
    localparam [3:0] SHIFT_IR         = 4'ha;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hb;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hd;

    localparam [3:0] IDCODE      = 4'b0001;
    localparam [3:0] SCAN_CFG    = 4'b0010;
    localparam [3:0] BIST_RUN    = 4'b0011;
    localparam [3:0] BIST_STATUS = 4'b0100;

    localparam [31:0] IDCODE_VALUE = 32'h50001001;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Status from the clk domain
    // ------------------------------------------------------------------------

    wire [1:0] state_sync;

    vdiv_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .clk (tck),
        .d   ({bist_active, bist_done}),
        .q   (state_sync)
    );

    // The fail bits are not synchronized bit by bit. They are held in the clk
    // domain from the edge that sets done, so they are taken once the
    // synchronized done has risen, and kept while it stays high. This avoids
    // a capture that shows done with fail bits not yet through.
    reg        done_seen;
    reg [23:0] fail_held;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            fail_held <= 24'd0;
        end else begin
            done_seen <= state_sync[0];
            if (state_sync[0] & ~done_seen) begin
                fail_held <= bist_fail;
            end
        end
    end

    wire [25:0] status_sync;

    assign status_sync = {fail_held & {24{done_seen}}, state_sync[1], done_seen};

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // One shift register serves every data register. Its length follows the
    // instruction, and every code not listed selects BYPASS.
    reg [31:0] dr_shift;
    reg [31:0] dr_capture;
    reg [31:0] dr_shifted;

    always @(*) begin
        case (instruction)
            IDCODE: begin
                dr_capture = IDCODE_VALUE;
                dr_shifted = {tdi, dr_shift[31:1]};
            end
            SCAN_CFG: begin
                dr_capture = {31'd0, test_mode};
                dr_shifted = {31'd0, tdi};
            end
            BIST_RUN: begin
                dr_capture = {31'd0, bist_mode};
                dr_shifted = {31'd0, tdi};
            end
            BIST_STATUS: begin
                dr_capture = {6'd0, status_sync};
                dr_shifted = {6'd0, tdi, dr_shift[25:1]};
            end
            default: begin
                dr_capture = 32'd0;
                dr_shifted = {31'd0, tdi};
            end
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            dr_shift <= dr_capture;
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // ------------------------------------------------------------------------
    // Test mode and BIST mode
    // ------------------------------------------------------------------------

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_mode <= 1'b0;
            bist_mode <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode <= 1'b0;
            bist_mode <= 1'b0;
        end else if (state == UPDATE_DR) begin
            if (instruction == SCAN_CFG) begin
                test_mode <= dr_shift[0];
            end
            if (instruction == BIST_RUN) begin
                bist_mode <= dr_shift[0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
