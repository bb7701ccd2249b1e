// ============================================================================
// lane_tb.sv -- self-checking testbench of one lane
// ============================================================================

module lane_tb;

    // ------------------------------------------------------------------------
    // Clock, counters and results
    // ------------------------------------------------------------------------

    localparam int SLOTS = 128;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic error(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at edge %0d: %s", cycle, message);
        end
    endtask

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane under test
    // ------------------------------------------------------------------------

    logic        rst_n = 1'b0;
    logic [2:0]  lane_id = 3'd0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    wire  [7:0]  scan_out;
    logic        opnd_valid = 1'b0;
    logic [5:0]  opnd_tag = 6'd0;
    logic [2:0]  opnd_group = 3'd0;
    logic [63:0] opnd_dividend = 64'd0;
    logic [63:0] opnd_divisor = 64'd0;
    logic        desc_valid = 1'b0;
    logic [1:0]  desc_op = 2'd0;
    logic [1:0]  desc_sew = 2'd0;
    logic [9:0]  desc_vl = 10'd0;
    logic [5:0]  desc_tag = 6'd0;
    logic [2:0]  desc_last = 3'd0;
    logic [6:0]  desc_slot = 7'd0;
    logic        drain_valid = 1'b0;
    logic [6:0]  drain_slot = 7'd0;
    wire  [63:0] drain_data;
    wire  [7:0]  cmpl_ptr;
    wire         opnd_accept;
    logic        bist_active = 1'b0;
    logic        bist_clear = 1'b0;
    logic        bist_we = 1'b0;
    logic        bist_re = 1'b0;
    logic [6:0]  bist_addr = 7'd0;
    logic        bist_checker = 1'b0;
    logic [7:0]  bist_invert = 8'd0;
    logic [7:0]  bist_mask = 8'hff;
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
    // Reference arithmetic
    // ------------------------------------------------------------------------

    function automatic int sew_bits(input logic [1:0] sew);
        return 8 << sew;
    endfunction

    function automatic logic [63:0] extend(input logic [63:0] value, input logic [1:0] sew, input bit signed_op);
        int bits = sew_bits(sew);
        logic [63:0] result = value;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (bit_index >= bits) begin
                result[bit_index] = signed_op ? value[bits-1] : 1'b0;
            end
        end
        return result;
    endfunction

    function automatic logic [63:0] truncate(input logic [63:0] value, input logic [1:0] sew);
        int bits = sew_bits(sew);
        logic [63:0] result = value;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (bit_index >= bits) begin
                result[bit_index] = 1'b0;
            end
        end
        return result;
    endfunction

    function automatic logic [63:0] reference(input logic [1:0] op, input logic [1:0] sew, input logic [63:0] dividend, input logic [63:0] divisor);
        bit signed_op = op[0];
        bit remainder = op[1];
        logic [63:0] a = extend(dividend, sew, signed_op);
        logic [63:0] b = extend(divisor, sew, signed_op);
        logic [63:0] result;
        if (b == 64'd0) begin
            result = remainder ? a : {64{1'b1}};
        end else if (signed_op && a == 64'h8000_0000_0000_0000 && b == {64{1'b1}}) begin
            result = remainder ? 64'd0 : a;
        end else if (signed_op) begin
            result = remainder ? $signed(a) % $signed(b) : $signed(a) / $signed(b);
        end else begin
            result = remainder ? a % b : a / b;
        end
        return truncate(result, sew);
    endfunction

    // ------------------------------------------------------------------------
    // Operand generation
    // ------------------------------------------------------------------------

    function automatic logic [63:0] random_word();
        return {$urandom(), $urandom()};
    endfunction

    function automatic logic [63:0] random_operand(input logic [1:0] sew, input bit is_divisor);
        int bits = sew_bits(sew);
        logic [63:0] most_negative = 64'd1 << (bits - 1);
        int kind = $urandom_range(0, 9);
        case (kind)
            0: return 64'd0;
            1: return 64'd1;
            2: return {64{1'b1}};
            3: return most_negative;
            4: return most_negative - 64'd1;
            5: return {60'd0, 4'($urandom())};
            6: return is_divisor ? {56'd0, 8'($urandom())} : random_word();
            default: return random_word();
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Micro-ops and slots
    // ------------------------------------------------------------------------

    localparam int UOPS = 4096;

    logic [1:0]  uop_op     [UOPS];
    logic [1:0]  uop_sew    [UOPS];
    logic [9:0]  uop_vl     [UOPS];
    logic [5:0]  uop_tag    [UOPS];
    int          uop_groups [UOPS];
    logic [6:0]  uop_slot   [UOPS];
    int          uop_pushed [UOPS];
    logic [63:0] uop_dividend [UOPS][8];
    logic [63:0] uop_divisor  [UOPS][8];

    int uop_count = 0;
    int push_index = 0;
    int beat_uop = 0;
    int beat_next_group = 0;
    int drained_uops = 0;

    // Result bank shadow
    logic [63:0] shadow       [SLOTS];
    logic [7:0]  shadow_known [SLOTS];

    // Per-slot state of the slot's current group
    int          slot_uop      [SLOTS];
    int          slot_group    [SLOTS];
    logic [63:0] slot_expected [SLOTS];
    logic [7:0]  slot_pending  [SLOTS];
    int          slot_last_write [SLOTS];
    int          slot_beat_edge [SLOTS];
    int          slot_complete_edge [SLOTS];

    logic [7:0] alloc_pointer = 8'd0;
    logic [7:0] drain_pointer = 8'd0;
    logic [7:0] free_pointer = 8'd0;
    int         uops_in_flight = 0;
    int         tag_counter = 0;

    int beat_lag = 1;
    int push_percent = 60;
    int beat_percent = 80;
    int drain_percent = 80;
    int junk_percent = 10;
    bit traffic_enable = 1'b0;

    function automatic int group_count(input logic [1:0] sew, input logic [9:0] vl);
        int elements_per_group = 512 / sew_bits(sew);
        int groups = (int'(vl) + elements_per_group - 1) / elements_per_group;
        return groups < 1 ? 1 : groups;
    endfunction

    function automatic int vlmax(input logic [1:0] sew);
        return 4096 / sew_bits(sew);
    endfunction

    // First element of this lane in a group, and elements per lane word
    function automatic int lane_first(input logic [1:0] sew, input int group);
        int per_word = 64 / sew_bits(sew);
        return group * 8 * per_word + int'(lane_id) * per_word;
    endfunction

    task automatic add_uop(input logic [1:0] op, input logic [1:0] sew, input int vl);
        int index = uop_count;
        uop_op[index] = op;
        uop_sew[index] = sew;
        uop_vl[index] = 10'(vl);
        uop_tag[index] = 6'(tag_counter);
        tag_counter++;
        uop_groups[index] = group_count(sew, 10'(vl));
        uop_pushed[index] = -1;
        for (int group = 0; group < 8; group++) begin
            uop_dividend[index][group] = 64'd0;
            uop_divisor[index][group] = 64'd0;
            for (int element = 0; element < 64 / sew_bits(sew); element++) begin
                uop_dividend[index][group] |= truncate(random_operand(sew, 1'b0), sew) << (element * sew_bits(sew));
                uop_divisor[index][group] |= truncate(random_operand(sew, 1'b1), sew) << (element * sew_bits(sew));
            end
        end
        uop_count++;
    endtask

    task automatic add_random_uop();
        logic [1:0] sew = 2'($urandom());
        int vl;
        case ($urandom_range(0, 3))
            0: vl = $urandom_range(0, 16);
            1: vl = vlmax(sew);
            default: vl = $urandom_range(0, vlmax(sew));
        endcase
        add_uop(2'($urandom()), sew, vl);
    endtask

    function automatic int slots_free();
        return SLOTS - int'(8'(alloc_pointer - free_pointer));
    endfunction

    // Expected word of a slot: results in body bytes, old content elsewhere
    task automatic allocate(input int index);
        logic [1:0] sew = uop_sew[index];
        int bits = sew_bits(sew);
        uop_slot[index] = alloc_pointer[6:0];
        for (int group = 0; group < uop_groups[index]; group++) begin
            logic [6:0] slot = 7'(alloc_pointer + 8'(group));
            logic [63:0] expected = shadow[slot];
            logic [7:0] known = shadow_known[slot];
            logic [7:0] pending = 8'd0;
            for (int element = 0; element < 64 / bits; element++) begin
                if (lane_first(sew, group) + element < int'(uop_vl[index])) begin
                    logic [63:0] result = reference(uop_op[index], sew, uop_dividend[index][group] >> (element * bits), uop_divisor[index][group] >> (element * bits));
                    for (int byte_index = 0; byte_index < bits / 8; byte_index++) begin
                        int position = element * bits / 8 + byte_index;
                        expected[8*position +: 8] = result[8*byte_index +: 8];
                        known[position] = 1'b1;
                        pending[position] = 1'b1;
                    end
                end
            end
            slot_uop[slot] = index;
            slot_group[slot] = group;
            slot_expected[slot] = expected;
            slot_pending[slot] = pending;
            slot_last_write[slot] = -1;
            slot_complete_edge[slot] = -1;
            shadow[slot] = expected;
            shadow_known[slot] = known;
        end
        alloc_pointer = alloc_pointer + 8'(uop_groups[index]);
        uops_in_flight++;
    endtask

    // ------------------------------------------------------------------------
    // Stimulus, one decision per cycle at the falling edge
    // ------------------------------------------------------------------------

    typedef struct {
        int   edge_number;
        logic [6:0] slot;
        bit   is_last;
        int   uop;
    } drain_record_t;

    drain_record_t drain_queue[$];
    int accept_expected[$];

    bit manual = 1'b0;

    always @(negedge clk) begin
        int next_edge;
        next_edge = cycle + 1;

        if (!manual) begin
            desc_valid <= 1'b0;
            opnd_valid <= 1'b0;
            drain_valid <= 1'b0;
        end

        if (traffic_enable && rst_n && !manual) begin

            // Descriptor push
            if (push_index < uop_count && uops_in_flight < 16 && slots_free() >= uop_groups[push_index] && $urandom_range(1, 100) <= push_percent) begin
                allocate(push_index);
                desc_valid <= 1'b1;
                desc_op <= uop_op[push_index];
                desc_sew <= uop_sew[push_index];
                desc_vl <= uop_vl[push_index];
                desc_tag <= uop_tag[push_index];
                desc_last <= 3'(uop_groups[push_index] - 1);
                desc_slot <= uop_slot[push_index];
                uop_pushed[push_index] = next_edge;
                push_index++;
            end

            // Operand beat, or a beat the lane must drop
            if (beat_uop < push_index && uop_pushed[beat_uop] + beat_lag <= next_edge && $urandom_range(1, 100) <= beat_percent) begin
                logic [6:0] slot;
                slot = 7'(uop_slot[beat_uop] + beat_next_group);
                opnd_valid <= 1'b1;
                opnd_tag <= uop_tag[beat_uop];
                opnd_group <= 3'(beat_next_group);
                opnd_dividend <= uop_dividend[beat_uop][beat_next_group];
                opnd_divisor <= uop_divisor[beat_uop][beat_next_group];
                slot_beat_edge[slot] = next_edge;
                accept_expected.push_back(next_edge + 1);
                beat_next_group++;
                if (beat_next_group == uop_groups[beat_uop]) begin
                    beat_uop++;
                    beat_next_group = 0;
                end
            end else if ($urandom_range(1, 100) <= junk_percent) begin
                opnd_valid <= 1'b1;
                opnd_dividend <= random_word();
                opnd_divisor <= random_word();
                if (beat_uop < push_index) begin
                    if ($urandom_range(0, 1) == 1) begin
                        opnd_tag <= uop_tag[beat_uop] ^ 6'(1 << $urandom_range(0, 5));
                        opnd_group <= 3'(beat_next_group);
                    end else begin
                        opnd_tag <= uop_tag[beat_uop];
                        opnd_group <= 3'(beat_next_group + $urandom_range(1, 7));
                    end
                end else begin
                    opnd_tag <= 6'($urandom());
                    opnd_group <= 3'($urandom());
                end
            end

            // Drain read of the oldest complete slot
            if (drain_pointer != alloc_pointer && 8'(cmpl_ptr - drain_pointer) >= 8'd1 && 8'(cmpl_ptr - drain_pointer) <= 8'd128 && $urandom_range(1, 100) <= drain_percent) begin
                logic [6:0] slot;
                int index;
                drain_record_t record;
                slot = drain_pointer[6:0];
                index = slot_uop[slot];
                drain_valid <= 1'b1;
                drain_slot <= slot;
                record.edge_number = next_edge;
                record.slot = slot;
                record.uop = index;
                record.is_last = slot_group[slot] == uop_groups[index] - 1;
                drain_queue.push_back(record);
                drain_pointer = drain_pointer + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drain data, exactly three cycles after drain_valid
    // ------------------------------------------------------------------------

    int drains_checked = 0;

    always @(negedge clk) begin
        while (drain_queue.size() > 0 && drain_queue[0].edge_number + 3 == cycle + 1) begin
            drain_record_t record;
            logic [63:0] expected;
            logic [7:0] known;
            record = drain_queue.pop_front();
            expected = slot_expected[record.slot];
            known = shadow_known[record.slot];
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
                if (known[byte_index] && drain_data[8*byte_index +: 8] !== expected[8*byte_index +: 8]) begin
                    error($sformatf("drain slot %0d uop %0d: data %h expected %h known %b", record.slot, record.uop, drain_data, expected, known));
                    break;
                end
            end
            drains_checked++;
            free_pointer = free_pointer + 8'd1;
            if (record.is_last) begin
                uops_in_flight--;
                drained_uops++;
            end
        end
        if (drain_queue.size() > 0 && drain_queue[0].edge_number + 3 < cycle + 1) begin
            error("drain record missed");
            void'(drain_queue.pop_front());
        end
    end

    // ------------------------------------------------------------------------
    // Beat acceptance, one cycle after the lane input register
    // ------------------------------------------------------------------------

    int beats_accepted = 0;

    always @(negedge clk) begin
        bit expected;
        expected = accept_expected.size() > 0 && accept_expected[0] == cycle;
        if (expected) begin
            void'(accept_expected.pop_front());
        end
        if (rst_n && opnd_accept !== expected) begin
            error($sformatf("opnd_accept %b, expected %b", opnd_accept, expected));
        end
        if (opnd_accept === 1'b1) begin
            beats_accepted++;
        end
    end

    // ------------------------------------------------------------------------
    // Result bank writes
    // ------------------------------------------------------------------------

    int result_writes = 0;
    logic [63:0] test_mode_write = 64'd0;
    int last_write_edge = -1;
    int first_write_edge = -1;
    int writes_counted = 0;

    always @(posedge clk) begin
        logic        enable;
        logic [6:0]  address;
        logic [63:0] data;
        logic [63:0] mask;
        enable = dut.u_result_collar.u_bank.u_macro.wen_in;
        address = dut.u_result_collar.u_bank.u_macro.waddr_in;
        data = dut.u_result_collar.u_bank.u_macro.wdata_in;
        mask = dut.u_result_collar.u_bank.u_macro.wmask_in;
        if (enable === 1'b1 && !dut.bist_active_q && test_mode) begin
            test_mode_write = data;
        end
        if (enable === 1'b1 && !dut.bist_active_q && rst_n) begin
            logic [7:0] byte_mask;
            bit mask_ok;
            mask_ok = 1'b1;
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
                byte_mask[byte_index] = mask[8*byte_index];
                if (mask[8*byte_index +: 8] != {8{mask[8*byte_index]}}) begin
                    mask_ok = 1'b0;
                end
            end
            if (!mask_ok) begin
                error($sformatf("result write mask %h not byte aligned", mask));
            end else if ((byte_mask & ~slot_pending[address]) != 8'd0) begin
                error($sformatf("result write slot %0d bytes %b outside the body or written twice (pending %b)", address, byte_mask, slot_pending[address]));
            end else begin
                for (int byte_index = 0; byte_index < 8; byte_index++) begin
                    if (byte_mask[byte_index] && data[8*byte_index +: 8] !== slot_expected[address][8*byte_index +: 8]) begin
                        error($sformatf("result write slot %0d data %h expected %h mask %b", address, data, slot_expected[address], byte_mask));
                        break;
                    end
                end
                slot_pending[address] &= ~byte_mask;
                slot_last_write[address] = cycle + 1;
                last_write_edge = cycle + 1;
                if (first_write_edge < 0) begin
                    first_write_edge = cycle + 1;
                end
                writes_counted++;
            end
            result_writes++;
        end
    end

    // ------------------------------------------------------------------------
    // Completion pointer
    // ------------------------------------------------------------------------

    logic [7:0] pointer_seen = 8'd0;
    int pointer_advances = 0;
    int last_pointer_edge = -1;

    always @(posedge clk) begin
        if (!rst_n || dut.reset) begin
            pointer_seen <= 8'd0;
        end
    end

    always @(negedge clk) begin
        if (rst_n && !dut.reset && cmpl_ptr !== pointer_seen) begin
            logic [6:0] slot;
            slot = pointer_seen[6:0];
            if (cmpl_ptr !== 8'(pointer_seen + 8'd1)) begin
                error($sformatf("cmpl_ptr jumped from %0d to %0d", pointer_seen, cmpl_ptr));
            end else if (8'(alloc_pointer - pointer_seen) == 8'd0 || 8'(alloc_pointer - pointer_seen) > 8'd128) begin
                error($sformatf("cmpl_ptr passed unallocated slot %0d", pointer_seen));
            end else if (slot_pending[slot] != 8'd0) begin
                error($sformatf("cmpl_ptr passed slot %0d with bytes %b unwritten", slot, slot_pending[slot]));
            end else if (slot_last_write[slot] > cycle - 2) begin
                error($sformatf("cmpl_ptr passed slot %0d at edge %0d, written at %0d", slot, cycle, slot_last_write[slot]));
            end
            slot_complete_edge[slot] = cycle;
            pointer_seen <= cmpl_ptr;
            pointer_advances++;
            last_pointer_edge = cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Design rules seen inside the lane
    // ------------------------------------------------------------------------

    int descriptor_overflows = 0;
    int bank_collisions = 0;

    always @(posedge clk) begin
        if (dut.u_desc.push_valid && dut.u_desc.queue_full && !dut.reset) begin
            descriptor_overflows++;
            error("descriptor pushed into a full queue");
        end
        if (dut.u_dividend_collar.u_bank.u_macro.wen_in === 1'b1 && dut.u_dividend_collar.u_bank.u_macro.ren_in === 1'b1 && dut.u_dividend_collar.u_bank.u_macro.waddr_in == dut.u_dividend_collar.u_bank.u_macro.raddr_in) begin
            bank_collisions++;
        end
        if (dut.u_divisor_collar.u_bank.u_macro.wen_in === 1'b1 && dut.u_divisor_collar.u_bank.u_macro.ren_in === 1'b1 && dut.u_divisor_collar.u_bank.u_macro.waddr_in == dut.u_divisor_collar.u_bank.u_macro.raddr_in) begin
            bank_collisions++;
        end
        if (dut.u_result_collar.u_bank.u_macro.wen_in === 1'b1 && dut.u_result_collar.u_bank.u_macro.ren_in === 1'b1 && dut.u_result_collar.u_bank.u_macro.waddr_in == dut.u_result_collar.u_bank.u_macro.raddr_in) begin
            bank_collisions++;
        end
    end

    // First element taken by a divider
    int first_take_edge = -1;

    always @(posedge clk) begin
        if (first_take_edge < 0 && dut.take_valid) begin
            first_take_edge = cycle + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic reset_lane(input logic [2:0] new_lane_id);
        traffic_enable = 1'b0;
        rst_n <= 1'b0;
        wait_cycles(4);
        lane_id <= new_lane_id;
        wait_cycles(2);
        drain_queue.delete();
        accept_expected.delete();
        uop_count = 0;
        push_index = 0;
        beat_uop = 0;
        beat_next_group = 0;
        drained_uops = 0;
        alloc_pointer = 8'd0;
        drain_pointer = 8'd0;
        free_pointer = 8'd0;
        uops_in_flight = 0;
        // Bytes whose write a reset cut off hold older data
        for (int slot = 0; slot < SLOTS; slot++) begin
            shadow_known[slot] &= ~slot_pending[slot];
            slot_pending[slot] = 8'd0;
            slot_last_write[slot] = -1;
        end
        rst_n <= 1'b1;
        wait_cycles(1);
    endtask

    // Runs every added micro-op to its drain, or gives up after a limit
    task automatic run_traffic(input int limit);
        int start = cycle;
        traffic_enable = 1'b1;
        while (drained_uops < uop_count && cycle - start < limit) begin
            wait_cycles(1);
        end
        traffic_enable = 1'b0;
        wait_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // BIST operations, as the controller issues them
    // ------------------------------------------------------------------------

    task automatic bist_op(input bit write, input bit read, input int address, input bit checkerboard, input logic [7:0] invert, input logic [7:0] mask);
        bist_we <= write;
        bist_re <= read;
        bist_addr <= 7'(address);
        bist_checker <= checkerboard;
        bist_invert <= invert;
        bist_mask <= mask;
        wait_cycles(1);
        bist_we <= 1'b0;
        bist_re <= 1'b0;
    endtask

    task automatic bist_begin();
        bist_active <= 1'b1;
        bist_clear <= 1'b1;
        wait_cycles(1);
        bist_clear <= 1'b0;
        wait_cycles(1);
    endtask

    task automatic bist_end();
        wait_cycles(4);
        bist_active <= 1'b0;
        wait_cycles(2);
    endtask

    task automatic march(input bit checkerboard);
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(1, 0, address, checkerboard, 8'h00, 8'hff);
        end
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(0, 1, address, checkerboard, 8'h00, 8'hff);
            bist_op(1, 0, address, checkerboard, 8'hff, 8'hff);
        end
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(0, 1, address, checkerboard, 8'hff, 8'hff);
            bist_op(1, 0, address, checkerboard, 8'h00, 8'hff);
        end
        for (int address = SLOTS - 1; address >= 0; address--) begin
            bist_op(0, 1, address, checkerboard, 8'h00, 8'hff);
            bist_op(1, 0, address, checkerboard, 8'hff, 8'hff);
        end
        for (int address = SLOTS - 1; address >= 0; address--) begin
            bist_op(0, 1, address, checkerboard, 8'hff, 8'hff);
            bist_op(1, 0, address, checkerboard, 8'h00, 8'hff);
        end
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(0, 1, address, checkerboard, 8'h00, 8'hff);
        end
    endtask

    // Every byte sees a write of new data with its enable off as well as on,
    // so both a stuck-on and a stuck-off byte enable change the merged word.
    task automatic mask_pass();
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(1, 0, address, 1'b0, 8'h00, 8'hff);
        end
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(1, 0, address, 1'b0, 8'hff, 8'h55);
            bist_op(0, 1, address, 1'b0, 8'h55, 8'hff);
            bist_op(1, 0, address, 1'b0, 8'h00, 8'haa);
            bist_op(0, 1, address, 1'b0, 8'h55, 8'hff);
            bist_op(1, 0, address, 1'b0, 8'h00, 8'h55);
            bist_op(0, 1, address, 1'b0, 8'h00, 8'hff);
            bist_op(1, 0, address, 1'b0, 8'hff, 8'haa);
            bist_op(0, 1, address, 1'b0, 8'haa, 8'hff);
        end
    endtask

    // Checkerboard in every result word, known to the shadow
    task automatic prefill_result_bank();
        bist_begin();
        for (int address = 0; address < SLOTS; address++) begin
            bist_op(1, 0, address, 1'b1, 8'h00, 8'hff);
            shadow[address] = address[0] ? {8{8'haa}} : {8{8'h55}};
            shadow_known[address] = 8'hff;
        end
        bist_end();
    endtask

    task automatic set_fault(input int bank, input logic [63:0] flip, input logic [7:0] stuck);
        case (bank)
            0: begin
                dut.u_dividend_collar.u_bank.u_macro.fault_flip = flip;
                dut.u_dividend_collar.u_bank.u_macro.fault_stuck_byte = stuck;
            end
            1: begin
                dut.u_divisor_collar.u_bank.u_macro.fault_flip = flip;
                dut.u_divisor_collar.u_bank.u_macro.fault_stuck_byte = stuck;
            end
            default: begin
                dut.u_result_collar.u_bank.u_macro.fault_flip = flip;
                dut.u_result_collar.u_bank.u_macro.fault_stuck_byte = stuck;
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    function automatic logic [63:0] replicate(input logic [63:0] value, input logic [1:0] sew);
        logic [63:0] word;
        word = 64'd0;
        for (int element = 0; element < 64 / sew_bits(sew); element++) begin
            word |= truncate(value, sew) << (element * sew_bits(sew));
        end
        return word;
    endfunction

    int seed;
    int mark;
    int beat_edge;
    int read_edge;
    logic [63:0] sample;
    logic [63:0] bypass_data;
    logic [63:0] macro_word;
    logic [63:0] most_negative;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int slot = 0; slot < SLOTS; slot++) begin
            shadow[slot] = 64'd0;
            shadow_known[slot] = 8'd0;
            slot_pending[slot] = 8'd0;
            slot_last_write[slot] = -1;
        end

        // Reset and fault-free BIST
        reset_lane(3'd0);
        check(cmpl_ptr == 8'd0 && opnd_accept == 1'b0 && bist_fail == 3'd0, "reset state");
        scan_in <= 8'ha5;
        wait_cycles(1);
        check(scan_out === 8'ha5, "scan lockup latches pass scan_in while clk is low");
        scan_in <= 8'd0;

        bist_begin();
        march(1'b0);
        march(1'b1);
        mask_pass();
        bist_end();
        check(bist_fail == 3'b000, "BIST March C- and mask pass on good macros");

        // Latency of one full-width element on an idle lane
        prefill_result_bank();
        reset_lane(3'd2);
        beat_lag = 1;
        push_percent = 100;
        beat_percent = 100;
        drain_percent = 100;
        junk_percent = 0;
        add_uop(2'd0, 2'd3, 8);
        uop_dividend[0][0] = {64{1'b1}};
        uop_divisor[0][0] = 64'd1;
        first_take_edge = -1;
        last_write_edge = -1;
        last_pointer_edge = -1;
        run_traffic(200);
        beat_edge = slot_beat_edge[0];
        $display("latency: push edge %0d, beat edge %0d, divider takes %0d, result write %0d, cmpl_ptr %0d", uop_pushed[0], beat_edge, first_take_edge, last_write_edge, last_pointer_edge);
        check(drained_uops == 1 && beat_edge == uop_pushed[0] + 1, "beat taken one cycle after its descriptor");
        check(first_take_edge == beat_edge + 4, "element into a divider at beat edge + 4");
        check(last_write_edge == beat_edge + 43, "result bank write at beat edge + 43 (44 cycles)");
        check(last_pointer_edge == beat_edge + 45, "cmpl_ptr advance at beat edge + 45");

        // Special operands for every operation and width
        reset_lane(3'd7);
        for (int sew = 0; sew < 4; sew++) begin
            for (int op = 0; op < 4; op++) begin
                most_negative = 64'd1 << (sew_bits(2'(sew)) - 1);
                add_uop(2'(op), 2'(sew), vlmax(2'(sew)));
                uop_dividend[uop_count-1][0] = {64{1'b1}};
                uop_divisor[uop_count-1][0] = replicate(64'd1, 2'(sew));
                uop_dividend[uop_count-1][1] = {64{1'b1}};
                uop_divisor[uop_count-1][1] = 64'd0;
                uop_dividend[uop_count-1][2] = replicate(most_negative, 2'(sew));
                uop_divisor[uop_count-1][2] = {64{1'b1}};
                uop_dividend[uop_count-1][3] = replicate(most_negative, 2'(sew));
                uop_divisor[uop_count-1][3] = replicate(64'd1, 2'(sew));
                uop_dividend[uop_count-1][4] = 64'd0;
                uop_divisor[uop_count-1][4] = 64'd0;
                uop_dividend[uop_count-1][5] = replicate(most_negative - 64'd1, 2'(sew));
                uop_divisor[uop_count-1][5] = replicate(most_negative, 2'(sew));
            end
        end
        mark = errors;
        run_traffic(20000);
        check(drained_uops == uop_count && errors == mark, "special operands, every SEW and op");

        // Every width and op with tail elements, back to back
        prefill_result_bank();
        reset_lane(3'd5);
        for (int sew = 0; sew < 4; sew++) begin
            for (int op = 0; op < 4; op++) begin
                add_uop(2'(op), 2'(sew), $urandom_range(1, vlmax(2'(sew))));
                add_uop(2'(op), 2'(sew), 0);
                add_uop(2'(op), 2'(sew), lane_first(2'(sew), 0) + 1);
                add_uop(2'(op), 2'(sew), lane_first(2'(sew), $urandom_range(0, 7)) + $urandom_range(0, 64 / sew_bits(2'(sew))));
            end
        end
        mark = errors;
        run_traffic(40000);
        check(drained_uops == uop_count && errors == mark, "every SEW and op with tail elements");

        // Dividers held off after the first element of a slot has gone
        reset_lane(3'd0);
        add_uop(2'd0, 2'd0, 64);
        uop_dividend[uop_count-1][0] = 64'h0102_0304_0506_0708;
        uop_divisor[uop_count-1][0] = 64'hf0f0_f0f0_f0f0_f0f0;
        mark = errors;
        traffic_enable = 1'b1;
        while (dut.u_dispatch.word_count != 4'd7) begin
            wait_cycles(1);
        end
        force dut.divider_ready = '0;
        wait_cycles(40);
        release dut.divider_ready;
        run_traffic(2000);
        check(drained_uops == uop_count && errors == mark, "slot stays incomplete while the dispatcher holds its elements");

        // Random traffic with dropped beats over several laps of the ring
        reset_lane(3'd6);
        push_percent = 50;
        beat_percent = 70;
        drain_percent = 60;
        junk_percent = 15;
        for (int index = 0; index < 400; index++) begin
            add_random_uop();
        end
        mark = errors;
        run_traffic(200000);
        $display("random: %0d micro-ops, %0d beats accepted, %0d result writes, %0d drains, cmpl_ptr %0d, advances %0d", uop_count, beats_accepted, result_writes, drains_checked, cmpl_ptr, pointer_advances);
        check(drained_uops == uop_count && errors == mark, "random traffic and drains");
        check(pointer_advances > 2 * 256, "cmpl_ptr wrapped more than twice");

        // Drain latency with back-to-back reads of distinct words
        reset_lane(3'd1);
        push_percent = 100;
        beat_percent = 100;
        drain_percent = 0;
        junk_percent = 0;
        for (int index = 0; index < 12; index++) begin
            add_uop(2'd0, 2'd3, 64);
        end
        traffic_enable = 1'b1;
        wait_cycles(1500);
        mark = errors;
        drains_checked = 0;
        drain_percent = 100;
        run_traffic(1000);
        check(drained_uops == uop_count && errors == mark && drains_checked == 96, "drain data exactly 3 cycles after drain_valid");

        // Full-width throughput, every divider busy
        reset_lane(3'd2);
        push_percent = 100;
        beat_percent = 100;
        drain_percent = 100;
        junk_percent = 0;
        for (int index = 0; index < 16; index++) begin
            add_uop(2'(index), 2'd3, 64);
            for (int group = 0; group < 8; group++) begin
                uop_dividend[index][group] = 64'h7fff_ffff_ffff_ffff;
                uop_divisor[index][group] = 64'd1;
            end
        end
        mark = errors;
        first_write_edge = -1;
        writes_counted = 0;
        run_traffic(10000);
        $display("throughput: %0d results in %0d cycles with %0d dividers", writes_counted, last_write_edge - first_write_edge, dut.NUM_DIVIDERS);
        check(drained_uops == uop_count && errors == mark && (writes_counted - 1) * 34 >= dut.NUM_DIVIDERS * (last_write_edge - first_write_edge), "full-width elements retire NUM_DIVIDERS per 34 cycles");

        // Sustained full-width stream, descriptors every cycle
        reset_lane(3'd3);
        drain_percent = 30;
        for (int index = 0; index < 200; index++) begin
            add_uop(2'($urandom()), 2'd3, $urandom_range(1, 64));
        end
        mark = errors;
        run_traffic(100000);
        check(drained_uops == uop_count && errors == mark, "sustained full-width stream");

        // Reset in the middle of traffic
        reset_lane(3'd4);
        push_percent = 70;
        beat_percent = 70;
        drain_percent = 70;
        for (int index = 0; index < 40; index++) begin
            add_random_uop();
        end
        traffic_enable = 1'b1;
        wait_cycles(300);
        traffic_enable = 1'b0;
        manual = 1'b1;
        rst_n <= 1'b0;
        opnd_valid <= 1'b0;
        desc_valid <= 1'b0;
        drain_valid <= 1'b0;
        wait_cycles(2);
        opnd_valid <= 1'b1;
        opnd_tag <= uop_tag[0];
        opnd_group <= 3'd0;
        desc_valid <= 1'b1;
        desc_tag <= uop_tag[0];
        desc_last <= 3'd0;
        wait_cycles(3);
        check(cmpl_ptr == 8'd0 && opnd_accept == 1'b0 && dut.u_desc.push_pointer == 5'd0 && dut.u_complete.track_valid == 0, "reset clears the lane and refuses beats and descriptors");
        opnd_valid <= 1'b0;
        desc_valid <= 1'b0;
        manual = 1'b0;

        // First cycle after reset: descriptor at the first edge, beat at the next
        reset_lane(3'd4);
        push_percent = 100;
        beat_percent = 100;
        drain_percent = 100;
        for (int index = 0; index < 10; index++) begin
            add_random_uop();
        end
        mark = errors;
        run_traffic(20000);
        check(drained_uops == uop_count && errors == mark && uop_pushed[0] == slot_beat_edge[0] - 1, "traffic from the first cycle after a mid-traffic reset");

        // Test mode returns the collar write data
        reset_lane(3'd0);
        add_uop(2'd0, 2'd3, 8);
        uop_dividend[0][0] = 64'd1000;
        uop_divisor[0][0] = 64'd7;
        drain_percent = 0;
        test_mode <= 1'b1;
        wait_cycles(1);
        traffic_enable = 1'b1;
        wait_cycles(80);
        traffic_enable = 1'b0;
        wait_cycles(2);
        check(test_mode_write == 64'd142, "test mode operands come from the collar write data");
        manual = 1'b1;
        macro_word = dut.u_result_collar.u_bank.u_macro.memory[100];
        drain_valid <= 1'b1;
        drain_slot <= 7'd100;
        wait_cycles(1);
        drain_valid <= 1'b0;
        wait_cycles(1);
        bypass_data = dut.u_result_collar.function_write_data;
        wait_cycles(2);
        sample = drain_data;
        $display("test mode: drain returns %h, result write data %h, macro word %h", sample, bypass_data, macro_word);
        check(sample === bypass_data && sample !== macro_word, "test mode drain returns the write data, not the macro");
        manual = 1'b0;
        test_mode <= 1'b0;
        wait_cycles(2);

        // Stuck-on byte write enables: March C- passes, the mask pass fails
        for (int stuck = 0; stuck < 2; stuck++) begin
            set_fault(2, 64'd0, stuck == 0 ? 8'h01 : 8'h80);
            bist_begin();
            march(1'b0);
            march(1'b1);
            wait_cycles(3);
            sample = {61'd0, bist_fail};
            mask_pass();
            bist_end();
            check(sample[2:0] == 3'b000 && bist_fail == 3'b100, $sformatf("mask pass finds a stuck-on byte %0d write enable in the result bank", stuck == 0 ? 0 : 7));
            set_fault(2, 64'd0, 8'h00);
        end

        // Flipped read bits in the operand banks
        set_fault(0, 64'h0000_0000_0002_0000, 8'h00);
        bist_begin();
        march(1'b0);
        bist_end();
        check(bist_fail == 3'b001, "March finds a flipped bit in the dividend bank");
        set_fault(0, 64'd0, 8'h00);

        set_fault(1, 64'h8000_0000_0000_0000, 8'h00);
        bist_begin();
        march(1'b1);
        bist_end();
        check(bist_fail == 3'b010, "March finds a flipped bit in the divisor bank");
        set_fault(1, 64'd0, 8'h00);
        bist_clear <= 1'b1;
        wait_cycles(1);
        bist_clear <= 1'b0;
        wait_cycles(2);
        check(bist_fail == 3'b000, "bist_clear clears the fail bits");

        // Rules over the whole run
        check(descriptor_overflows == 0, "descriptor queue never pushed when full");
        check(bank_collisions == 0, "no bank read and write of one address in one cycle");
        check(errors == 0, $sformatf("no checker errors (%0d)", errors));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "lane_tb failed");
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "lane_tb timeout");
    end

endmodule
