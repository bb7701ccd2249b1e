// ============================================================================
// vdiv_lzc64.v -- leading-zero count of a 64-bit word
// ============================================================================

module vdiv_lzc64 (
    input  wire [63:0] value,
    output wire [6:0]  count
);

    // Each level picks the first non-zero block of four from the top. The
    // block index is {all of the top two zero, top zero and (second non-zero
    // or third zero)}, the usual priority encoding of four zero flags.

    // nibbles
    wire [15:0] nibble_zero;
    wire [31:0] nibble_count;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : g_nibble
            wire [3:0] bits = value[4*nibble+3:4*nibble];
            assign nibble_zero[nibble] = ~|bits;
            assign nibble_count[2*nibble+1] = ~bits[3] & ~bits[2];
            assign nibble_count[2*nibble] = ~bits[3] & (bits[2] | ~bits[1]);
        end
    endgenerate

    // groups of 16 bits
    wire [3:0]  group_zero;
    wire [15:0] group_count;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire [3:0] zero = nibble_zero[4*group+3:4*group];
            wire [7:0] counts = nibble_count[8*group+7:8*group];
            wire [1:0] first;
            assign first[1] = zero[3] & zero[2];
            assign first[0] = zero[3] & (~zero[2] | zero[1]);
            assign group_zero[group] = &zero;
            assign group_count[4*group+3:4*group+2] = first;
            assign group_count[4*group+1:4*group] = counts[2*(3-first) +: 2];
        end
    endgenerate

    // word
    wire [1:0] first_group;
    wire [3:0] inner_count;

    assign first_group[1] = group_zero[3] & group_zero[2];
    assign first_group[0] = group_zero[3] & (~group_zero[2] | group_zero[1]);
    assign inner_count = group_count[4*(3-first_group) +: 4];

    assign count = (&group_zero) ? 7'd64 : {1'b0, first_group, inner_count};

endmodule
