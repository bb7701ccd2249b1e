// ============================================================================
// lane_pins_tb.sv -- lane scan, queue bound and BIST reads at its pins
// ============================================================================

module lane_pins_tb;

    // ------------------------------------------------------------------------
    // Clock, edge count and errors
    // ------------------------------------------------------------------------

    real period_ns = 1.25;

    logic clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    int edge_count = 0;
    always @(posedge clk) edge_count <= edge_count + 1;

    int errors = 0;

    function automatic void error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at edge %0d: %s", edge_count, message);
        end
    endfunction

    initial begin
        #(20000 * period_ns);
        $display("BENCH FAIL watchdog expired at edge %0d", edge_count);
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------------------
    // Lane under test
    // ------------------------------------------------------------------------

    logic        rst_n         = 1'b0;
    logic [2:0]  lane_id       = 3'd0;
    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = 8'd0;
    wire  [7:0]  scan_out;
    logic        opnd_valid    = 1'b0;
    logic [5:0]  opnd_tag      = 6'd0;
    logic [2:0]  opnd_group    = 3'd0;
    logic [63:0] opnd_dividend = 64'd0;
    logic [63:0] opnd_divisor  = 64'd0;
    logic        desc_valid    = 1'b0;
    logic [1:0]  desc_op       = 2'd0;
    logic [1:0]  desc_sew      = 2'd0;
    logic [9:0]  desc_vl       = 10'd0;
    logic [5:0]  desc_tag      = 6'd0;
    logic [2:0]  desc_last     = 3'd0;
    logic [6:0]  desc_slot     = 7'd0;
    logic        drain_valid   = 1'b0;
    logic [6:0]  drain_slot    = 7'd0;
    wire  [63:0] drain_data;
    wire  [7:0]  cmpl_ptr;
    wire         opnd_accept;
    logic        bist_active   = 1'b0;
    logic        bist_clear    = 1'b0;
    logic        bist_we       = 1'b0;
    logic        bist_re       = 1'b0;
    logic [6:0]  bist_addr     = 7'd0;
    logic        bist_checker  = 1'b0;
    logic [7:0]  bist_invert   = 8'd0;
    logic [7:0]  bist_mask     = 8'hff;
    wire  [2:0]  bist_fail;

    vdiv_lane dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_id       (lane_id),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .opnd_valid    (opnd_valid),
        .opnd_tag      (opnd_tag),
        .opnd_group    (opnd_group),
        .opnd_dividend (opnd_dividend),
        .opnd_divisor  (opnd_divisor),
        .desc_valid    (desc_valid),
        .desc_op       (desc_op),
        .desc_sew      (desc_sew),
        .desc_vl       (desc_vl),
        .desc_tag      (desc_tag),
        .desc_last     (desc_last),
        .desc_slot     (desc_slot),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_data    (drain_data),
        .cmpl_ptr      (cmpl_ptr),
        .opnd_accept   (opnd_accept),
        .bist_active   (bist_active),
        .bist_clear    (bist_clear),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_checker  (bist_checker),
        .bist_invert   (bist_invert),
        .bist_mask     (bist_mask),
        .bist_fail     (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Reference results
    // ------------------------------------------------------------------------

    function automatic logic [7:0] divu8(input logic [7:0] dividend, input logic [7:0] divisor);
        return divisor == 8'd0 ? 8'hff : dividend / divisor;
    endfunction

    function automatic logic [63:0] divu8_word(input logic [63:0] dividend, input logic [63:0] divisor);
        logic [63:0] word;
        for (int index = 0; index < 8; index++) begin
            word[8*index +: 8] = divu8(dividend[8*index +: 8], divisor[8*index +: 8]);
        end
        return word;
    endfunction

    function automatic logic [63:0] div64(input logic [63:0] dividend, input logic [63:0] divisor);
        if (divisor == 64'd0) begin
            return {64{1'b1}};
        end else if (dividend == 64'h8000_0000_0000_0000 && divisor == {64{1'b1}}) begin
            return dividend;
        end
        return $signed(dividend) / $signed(divisor);
    endfunction

    // Words of 0x00 and 0xff bytes, so that a BIST read with a solid
    // background can name them in bist_invert
    function automatic logic [63:0] solid_word(input logic [7:0] bytes);
        logic [63:0] word;
        for (int index = 0; index < 8; index++) begin
            word[8*index +: 8] = {8{bytes[index]}};
        end
        return word;
    endfunction

    function automatic logic [7:0] solid_bytes(input logic [63:0] word);
        logic [7:0] bytes;
        for (int index = 0; index < 8; index++) begin
            bytes[index] = word[8*index];
            if (word[8*index +: 8] != {8{word[8*index]}}) begin
                error($sformatf("word %h is not solid", word));
            end
        end
        return bytes;
    endfunction

    // ------------------------------------------------------------------------
    // Beat acceptance and drain data at the pins
    // ------------------------------------------------------------------------

    bit          watch_accept = 1'b0;
    bit          accept_due [int];
    int          drain_due_edge [$];
    logic [63:0] drain_due_data [$];
    logic [6:0]  drain_due_slot [$];
    int          drains_checked = 0;

    always @(negedge clk) begin
        if (watch_accept) begin
            logic expected;
            expected = accept_due.exists(edge_count) ? 1'b1 : 1'b0;
            if (opnd_accept !== expected) begin
                error($sformatf("opnd_accept %b, expected %b", opnd_accept, expected));
            end
        end

        if (drain_due_edge.size() > 0 && drain_due_edge[0] == edge_count) begin
            if (drain_data !== drain_due_data[0]) begin
                error($sformatf("drain of slot %0d returned %h, expected %h", drain_due_slot[0], drain_data, drain_due_data[0]));
            end
            drains_checked++;
            void'(drain_due_edge.pop_front());
            void'(drain_due_data.pop_front());
            void'(drain_due_slot.pop_front());
        end
    end

    // ------------------------------------------------------------------------
    // Pin tasks, inputs change at the falling edge
    // ------------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic reset_lane(input logic [2:0] id);
        rst_n <= 1'b0;
        wait_cycles(4);
        lane_id <= id;
        wait_cycles(1);
        rst_n <= 1'b1;
        wait_cycles(2);
    endtask

    task automatic push(input logic [1:0] op, input logic [1:0] sew, input int vl, input logic [5:0] tag,
                        input logic [6:0] slot);
        desc_valid <= 1'b1;
        desc_op <= op;
        desc_sew <= sew;
        desc_vl <= 10'(vl);
        desc_tag <= tag;
        desc_last <= 3'd0;
        desc_slot <= slot;
        wait_cycles(1);
        desc_valid <= 1'b0;
    endtask

    // A beat sampled at edge t sets opnd_accept after edge t+1.
    task automatic beat(input logic [5:0] tag, input logic [63:0] dividend, input logic [63:0] divisor,
                        input bit taken);
        opnd_valid <= 1'b1;
        opnd_tag <= tag;
        opnd_group <= 3'd0;
        opnd_dividend <= dividend;
        opnd_divisor <= divisor;
        if (taken) begin
            accept_due[edge_count + 2] = 1'b1;
        end
        wait_cycles(1);
        opnd_valid <= 1'b0;
    endtask

    // drain_data is loaded at edge c+2 for drain_valid sampled at edge c.
    task automatic drain(input logic [6:0] slot, input logic [63:0] expected);
        drain_valid <= 1'b1;
        drain_slot <= slot;
        drain_due_edge.push_back(edge_count + 3);
        drain_due_data.push_back(expected);
        drain_due_slot.push_back(slot);
        wait_cycles(1);
        drain_valid <= 1'b0;
    endtask

    task automatic wait_pointer(input logic [7:0] target, input int limit);
        int start = edge_count;
        while (cmpl_ptr !== target && edge_count - start < limit) begin
            wait_cycles(1);
        end
        if (cmpl_ptr !== target) begin
            error($sformatf("cmpl_ptr %0d after %0d cycles, expected %0d", cmpl_ptr, limit, target));
        end
    endtask

    // ------------------------------------------------------------------------
    // Scan chains
    // ------------------------------------------------------------------------

    // The lane's flops are swapped for scan flops after placement, so the
    // chain length is found from the data and not assumed. Each flop
    // inverts, so scan_out must repeat scan_in inverted for an odd length.
    localparam int LONGEST = 1024;
    localparam int SHIFTS  = LONGEST + 256;

    logic [7:0] scan_pattern [SHIFTS];
    logic [7:0] scan_sample  [SHIFTS];
    bit         watch_scan = 1'b0;

    always @(scan_out) begin
        if (watch_scan && clk === 1'b1) begin
            error($sformatf("scan_out changed to %h while clk is high", scan_out));
        end
    end

    function automatic int chain_length(input int chain);
        for (int length = 0; length <= LONGEST; length++) begin
            bit match = 1'b1;
            for (int shift = length; shift < SHIFTS && match; shift++) begin
                if (scan_sample[shift][chain] !== (scan_pattern[shift - length][chain] ^ length[0])) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return length;
            end
        end
        return -1;
    endfunction

    task automatic scan_test();
        int shortest = LONGEST;
        int longest = 0;

        test_mode <= 1'b1;
        scan_en <= 1'b1;
        wait_cycles(2);
        watch_scan = 1'b1;

        // New bit while clk is high, sample while it is low
        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(posedge clk);
            #(period_ns / 4.0);
            scan_pattern[shift] = 8'($urandom());
            scan_in <= scan_pattern[shift];
            @(negedge clk);
            #(period_ns / 4.0);
            scan_sample[shift] = scan_out;
        end

        @(negedge clk);
        watch_scan = 1'b0;
        for (int chain = 0; chain < 8; chain++) begin
            int length = chain_length(chain);
            if (length < 0) begin
                error($sformatf("scan_out[%0d] never repeats scan_in[%0d] with the polarity of its length", chain, chain));
            end else begin
                $display("scan chain %0d: %0d flops", chain, length);
                shortest = length < shortest ? length : shortest;
                longest = length > longest ? length : longest;
            end
        end
        if (longest - shortest > longest / 100) begin
            error($sformatf("chain lengths %0d to %0d differ by more than 1%%", shortest, longest));
        end

        scan_in <= 8'd0;
        scan_en <= 1'b0;
        test_mode <= 1'b0;
        wait_cycles(2);
    endtask

    // ------------------------------------------------------------------------
    // Full descriptor queue, then BIST reads of the words it left
    // ------------------------------------------------------------------------

    localparam int QUEUE = 16;

    logic [7:0]  dividend_bytes [QUEUE];
    logic [7:0]  divisor_bytes  [QUEUE];
    logic [7:0]  result_bytes   [QUEUE];
    logic [63:0] result_word    [QUEUE];

    // Dividend and divisor bytes never both 0xff, so every quotient byte
    // is 0x00 or 0xff as well
    task automatic make_operands();
        for (int entry = 0; entry < QUEUE; entry++) begin
            logic [7:0] mixed = 8'($urandom());
            logic [7:0] select = 8'($urandom());
            dividend_bytes[entry] = entry == 0 ? 8'h00 : mixed & select;
            divisor_bytes[entry] = entry == 0 ? 8'h00 : mixed & ~select & 8'($urandom());
            result_word[entry] = divu8_word(solid_word(dividend_bytes[entry]), solid_word(divisor_bytes[entry]));
            result_bytes[entry] = solid_bytes(result_word[entry]);
        end
    endtask

    task automatic queue_test();
        logic [5:0]  extra_tag = 6'd40;
        logic [63:0] dividend;
        logic [63:0] divisor;

        make_operands();
        watch_accept = 1'b1;

        // Sixteen one-group micro-ops fill the queue, since no beat has come
        for (int entry = 0; entry < QUEUE; entry++) begin
            push(2'd0, 2'd0, 64, 6'(entry + 1), 7'(entry));
        end

        // The seventeenth push must be ignored
        push(2'd0, 2'd0, 64, extra_tag, 7'(QUEUE));
        wait_cycles(2);

        beat(extra_tag, {64{1'b1}}, 64'd1, 1'b0);
        for (int entry = 0; entry < QUEUE; entry++) begin
            beat(6'(entry + 1), solid_word(dividend_bytes[entry]), solid_word(divisor_bytes[entry]), 1'b1);
        end

        wait_pointer(8'(QUEUE), 3000);
        for (int entry = 0; entry < QUEUE; entry++) begin
            drain(7'(entry), result_word[entry]);
        end
        wait_cycles(4);

        // Nothing is left for a beat of the ignored micro-op
        beat(extra_tag, {64{1'b1}}, 64'd1, 1'b0);
        wait_cycles(80);
        if (cmpl_ptr !== 8'(QUEUE)) begin
            error($sformatf("cmpl_ptr moved to %0d with the queue empty", cmpl_ptr));
        end

        // The queue takes descriptors again once entries are freed
        dividend = 64'h8000_0000_0000_0000;
        divisor = 64'hffff_ffff_ffff_fffd;
        push(2'd1, 2'd3, 8, 6'd41, 7'(QUEUE));
        beat(6'd41, dividend, divisor, 1'b1);
        wait_pointer(8'(QUEUE + 1), 200);
        drain(7'(QUEUE), div64(dividend, divisor));
        wait_cycles(4);
        watch_accept = 1'b0;
    endtask

    // A read compares every bank with the solid background under
    // bist_invert, so each bank's words are read in turn and a bank fails
    // exactly where its word differs from the word named.
    task automatic bist_read_test();
        bist_active <= 1'b1;
        wait_cycles(2);
        for (int bank = 0; bank < 3; bank++) begin
            logic [2:0] expected = 3'b000;

            bist_clear <= 1'b1;
            wait_cycles(1);
            bist_clear <= 1'b0;
            wait_cycles(1);

            for (int entry = 0; entry < QUEUE; entry++) begin
                logic [7:0] named;
                named = bank == 0 ? dividend_bytes[entry] : (bank == 1 ? divisor_bytes[entry] : result_bytes[entry]);
                expected[0] |= dividend_bytes[entry] != named;
                expected[1] |= divisor_bytes[entry] != named;
                expected[2] |= result_bytes[entry] != named;
                bist_re <= 1'b1;
                bist_addr <= 7'(entry);
                bist_checker <= 1'b0;
                bist_invert <= named;
                wait_cycles(1);
            end
            bist_re <= 1'b0;
            wait_cycles(3);
            if (bist_fail !== expected) begin
                error($sformatf("BIST reads naming bank %0d: bist_fail %b, expected %b", bank, bist_fail, expected));
            end
        end
        bist_active <= 1'b0;
        wait_cycles(2);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        scan_test();

        reset_lane(3'(seed));
        if (cmpl_ptr !== 8'd0 || opnd_accept !== 1'b0 || bist_fail !== 3'd0) begin
            error($sformatf("after reset cmpl_ptr %0d, opnd_accept %b, bist_fail %b", cmpl_ptr, opnd_accept, bist_fail));
        end
        queue_test();
        if (drains_checked != QUEUE + 1) begin
            error($sformatf("%0d drains checked, expected %0d", drains_checked, QUEUE + 1));
        end
        bist_read_test();

        $display("lane pins: %0d errors in %0d cycles", errors, edge_count);
        if (errors != 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
