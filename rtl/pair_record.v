// Edge records of the pair in one slot, built from the units' write-backs.
module pair_record #(
    parameter SLOT = 0,
    parameter SLOT_BITS = 1
) (
    input                  clock,
    input                  test_enable,
    input                  clear,
    input                  field,
    input            [1:0] skip,
    input                  entropy_valid,
    input  [SLOT_BITS-1:0] entropy_slot,
    input                  entropy_bottom,
    input           [57:0] entropy_word,     // bit 57 marks a summary word
    input                  intra_valid,
    input  [SLOT_BITS-1:0] intra_slot,
    input                  intra_bottom,
    input           [17:0] intra_word,
    input                  vector_valid,
    input  [SLOT_BITS-1:0] vector_slot,
    input                  vector_bottom,
    input            [3:0] vector_block,
    input           [63:0] vector_word,
    output       [893:0]   rows,             // bottom rows, top macroblock first
    output       [893:0]   columns           // right columns
);

    localparam EDGE_BITS = 447;
    localparam BLOCK_BITS = 101;

    // Edge positions 0 to 3 are the bottom row, x = 0 to 3; positions 4 to 6 are the right column,
    // y = 0 to 2. Block 15 is position 3 in both edges.
    wire [2*7*BLOCK_BITS-1:0] blocks;
    wire [2*7-1:0]            direct;
    wire [2*47-1:0]           summaries;

    genvar m, p;
    generate
        for (m = 0; m < 2; m = m + 1) begin : macroblock

            // WRITE-BACK DECODE
            localparam integer BOTTOM = m;
            localparam integer INDEX = SLOT;

            wire entropy_here = entropy_valid && entropy_slot == INDEX[SLOT_BITS-1:0] && entropy_bottom == BOTTOM[0];
            wire intra_here = intra_valid && intra_slot == INDEX[SLOT_BITS-1:0] && intra_bottom == BOTTOM[0];
            wire vector_here = vector_valid && vector_slot == INDEX[SLOT_BITS-1:0] && vector_bottom == BOTTOM[0];
            wire summary_write = entropy_here && entropy_word[57];
            wire block_write = entropy_here && !entropy_word[57];
            wire [1:0] intra_row = intra_word[17:16];

            // SUMMARY
            wire summary_clock;
            reg [46:0] summary;              // Cr and Cb total_coeff of chroma blocks 1 to 3, cbf_dc, flags 15:2

            clock_gate u_summary_gate (
                .clock(clock),
                .enable(clear || summary_write),
                .test_enable(test_enable),
                .gated_clock(summary_clock)
            );

            always @(posedge summary_clock)
                summary <= clear ? 47'd0 : {entropy_word[56:42], entropy_word[36:22], entropy_word[16:0]};

            assign summaries[m*47 +: 47] = summary;

            // BOTTOM ROW MODES
            wire bottom_modes_clock;
            reg [15:0] bottom_modes;

            clock_gate u_bottom_modes_gate (
                .clock(clock),
                .enable(clear || (intra_here && intra_row == 2'd3)),
                .test_enable(test_enable),
                .gated_clock(bottom_modes_clock)
            );

            always @(posedge bottom_modes_clock)
                bottom_modes <= clear ? 16'd0 : intra_word[15:0];

            for (p = 0; p < 7; p = p + 1) begin : position

                localparam [3:0] BLOCK = p < 4 ? 4'd12 + p : 4'd4 * (p - 4) + 4'd3;

                wire vector_write = vector_here && vector_block == BLOCK;
                wire parse_write = block_write && entropy_word[3:0] == BLOCK;

                // MOTION
                wire motion_clock;
                reg [51:0] motion;           // L1 mvy and mvx, L0 mvy and mvx

                clock_gate u_motion_gate (
                    .clock(clock),
                    .enable(clear || vector_write),
                    .test_enable(test_enable),
                    .gated_clock(motion_clock)
                );

                always @(posedge motion_clock)
                    motion <= clear ? 52'd0 : {vector_word[57:32], vector_word[25:0]};

                // REFERENCE INDICES
                // The entropy unit writes the parsed index and the vector unit the final one, never
                // in the same cycle for one pair.
                wire reference_clock;
                reg [11:0] reference;        // L1, L0

                clock_gate u_reference_gate (
                    .clock(clock),
                    .enable(clear || vector_write || parse_write),
                    .test_enable(test_enable),
                    .gated_clock(reference_clock)
                );

                always @(posedge reference_clock)
                    reference <= clear ? 12'd0 : vector_write ? {vector_word[63:58], vector_word[31:26]} : entropy_word[48:37];

                // DIRECT, MVD AND TOTAL_COEFF
                wire parse_clock;
                reg [33:0] parse;            // direct, total_coeff, mvd L1 y, L1 x, L0 y, L0 x

                clock_gate u_parse_gate (
                    .clock(clock),
                    .enable(clear || parse_write),
                    .test_enable(test_enable),
                    .gated_clock(parse_clock)
                );

                always @(posedge parse_clock)
                    parse <= clear ? 34'd0 : {entropy_word[49], entropy_word[36:4]};

                // INTRA MODE
                wire [3:0] mode;

                if (p < 4) begin : bottom_mode
                    assign mode = bottom_modes[4*p +: 4];
                end else begin : column_entry
                    localparam integer ROW = p - 4;

                    wire column_mode_clock;
                    reg [3:0] column_mode;

                    clock_gate u_column_mode_gate (
                        .clock(clock),
                        .enable(clear || (intra_here && intra_row == ROW[1:0])),
                        .test_enable(test_enable),
                        .gated_clock(column_mode_clock)
                    );

                    always @(posedge column_mode_clock)
                        column_mode <= clear ? 4'd0 : intra_word[15:12];

                    assign mode = column_mode;
                end

                assign blocks[(7*m+p)*BLOCK_BITS +: BLOCK_BITS] = {mode, parse[32:0], reference[11:6], motion[51:26], reference[5:0], motion[25:0]};
                assign direct[7*m+p] = parse[33];
            end

            // EDGES
            wire [BLOCK_BITS-1:0] block_0 = blocks[(7*m+0)*BLOCK_BITS +: BLOCK_BITS];
            wire [BLOCK_BITS-1:0] block_1 = blocks[(7*m+1)*BLOCK_BITS +: BLOCK_BITS];
            wire [BLOCK_BITS-1:0] block_2 = blocks[(7*m+2)*BLOCK_BITS +: BLOCK_BITS];
            wire [BLOCK_BITS-1:0] block_3 = blocks[(7*m+3)*BLOCK_BITS +: BLOCK_BITS];
            wire [BLOCK_BITS-1:0] block_4 = blocks[(7*m+4)*BLOCK_BITS +: BLOCK_BITS];
            wire [BLOCK_BITS-1:0] block_5 = blocks[(7*m+5)*BLOCK_BITS +: BLOCK_BITS];
            wire [BLOCK_BITS-1:0] block_6 = blocks[(7*m+6)*BLOCK_BITS +: BLOCK_BITS];
            wire [15:0] flags = {summaries[m*47 +: 14], skip[m], field};
            wire [2:0] cbf_dc = summaries[m*47+14 +: 3];
            wire [4:0] cb_1 = summaries[m*47+17 +: 5];
            wire [4:0] cb_2 = summaries[m*47+22 +: 5];
            wire [4:0] cb_3 = summaries[m*47+27 +: 5];
            wire [4:0] cr_1 = summaries[m*47+32 +: 5];
            wire [4:0] cr_2 = summaries[m*47+37 +: 5];
            wire [4:0] cr_3 = summaries[m*47+42 +: 5];

            wire [6:0] block_direct = direct[7*m +: 7];

            assign rows[m*EDGE_BITS +: EDGE_BITS] = {block_direct[3:0], cr_3, cr_2, cb_3, cb_2, cbf_dc, flags, block_3, block_2, block_1, block_0};
            assign columns[m*EDGE_BITS +: EDGE_BITS] = {block_direct[3], block_direct[6:4], cr_3, cr_1, cb_3, cb_1, cbf_dc, flags, block_3, block_6, block_5, block_4};
        end
    endgenerate

endmodule
