// Line store of bottom edges for 128 pair columns in eight single-port SRAMs.
module line_store #(
    parameter PAIRS = 2
) (
    input                    clock,
    input                    test_enable,
    input                    read,
    input                    write,
    input  [7:0]             address,        // pair column, bottom macroblock
    input  [2*PAIRS-1:0]     select,         // retiring slot s, macroblock m at 2s+m
    input  [2*PAIRS*447-1:0] slot_rows,
    output [446:0]           read_word,
    output reg [446:0]       write_word
);

    localparam BLOCK_BITS = 101;

    // RETIRING EDGE
    integer i;

    always @* begin
        write_word = 447'd0;
        for (i = 0; i < 2 * PAIRS; i = i + 1)
            write_word = write_word | ({447{select[i]}} & slot_rows[i*447 +: 447]);
    end

    // WORDS
    // The edge splits into four motion words, the 112-bit mvd row, the intra word and the flags.
    wire [111:0] mvd_row;
    wire [19:0]  totals;
    wire [15:0]  modes;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : block
            assign mvd_row[28*k +: 28] = write_word[BLOCK_BITS*k+64 +: 28];
            assign totals[5*k +: 5] = write_word[BLOCK_BITS*k+92 +: 5];
            assign modes[4*k +: 4] = write_word[BLOCK_BITS*k+97 +: 4];
        end
    endgenerate

    wire [63:0] intra_in = {1'b0, write_word[446:443], write_word[422:420], write_word[442:423], totals, modes};

    // MACROS
    wire [255:0] motion_out;
    wire [63:0]  mvd_low_out;
    wire [47:0]  mvd_high_out;
    wire [62:0]  intra_out;
    wire         unused_intra_out;
    wire [15:0]  flags_out;

    sram_256x64 u_mv0 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(write_word[0*BLOCK_BITS +: 64]),
        .read_data(motion_out[0 +: 64])
    );

    sram_256x64 u_mv1 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(write_word[1*BLOCK_BITS +: 64]),
        .read_data(motion_out[64 +: 64])
    );

    sram_256x64 u_mv2 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(write_word[2*BLOCK_BITS +: 64]),
        .read_data(motion_out[128 +: 64])
    );

    sram_256x64 u_mv3 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(write_word[3*BLOCK_BITS +: 64]),
        .read_data(motion_out[192 +: 64])
    );

    sram_256x64 u_mvd64 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(mvd_row[63:0]),
        .read_data(mvd_low_out)
    );

    sram_256x48 u_mvd48 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(mvd_row[111:64]),
        .read_data(mvd_high_out)
    );

    sram_256x64 u_intra64 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(intra_in),
        .read_data({unused_intra_out, intra_out})
    );

    sram_256x16 u_flags16 (
        .clock(clock),
        .read(read),
        .write(write),
        .address(address),
        .write_data(write_word[419:404]),
        .read_data(flags_out)
    );

    // CAPTURE
    // Every macro output goes straight into a flop, because clock to data out takes most of the cycle. The outputs
    // change only at a read, so the capture flops are clocked only in the cycle after one.
    reg [255:0] motion_capture;
    reg [111:0] mvd_capture;
    reg [62:0]  intra_capture;
    reg [15:0]  flags_capture;
    reg         read_done;
    wire        capture_clock;

    always @(posedge clock)
        read_done <= read;

    clock_gate u_capture_gate (
        .clock(clock),
        .enable(read_done),
        .test_enable(test_enable),
        .gated_clock(capture_clock)
    );

    always @(posedge capture_clock) begin
        motion_capture <= motion_out;
        mvd_capture <= {mvd_high_out, mvd_low_out};
        intra_capture <= intra_out;
        flags_capture <= flags_out;
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : edge_block
            assign read_word[BLOCK_BITS*k +: BLOCK_BITS] = {intra_capture[4*k +: 4], intra_capture[16+5*k +: 5], mvd_capture[28*k +: 28], motion_capture[64*k +: 64]};
        end
    endgenerate

    assign read_word[419:404] = flags_capture;
    assign read_word[422:420] = intra_capture[58:56];
    assign read_word[442:423] = intra_capture[55:36];
    assign read_word[446:443] = intra_capture[62:59];

endmodule
