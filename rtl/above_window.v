// Bottom edges of the pair row above, one entry per pair column in use.
module above_window #(
    parameter ENTRIES = 4
) (
    input                          clock,
    input                          test_enable,
    input        [2*ENTRIES-1:0]   read_fill,     // entry e, macroblock m at 2e+m
    input        [2*ENTRIES-1:0]   retire_fill,
    input        [446:0]           read_word,
    input        [446:0]           retire_word,
    output       [2*ENTRIES*447-1:0] rows
);

    genvar i;
    generate
        for (i = 0; i < 2 * ENTRIES; i = i + 1) begin : edge_store
            wire edge_clock;
            reg [446:0] stored;

            clock_gate u_gate (
                .clock(clock),
                .enable(read_fill[i] || retire_fill[i]),
                .test_enable(test_enable),
                .gated_clock(edge_clock)
            );

            always @(posedge edge_clock)
                stored <= retire_fill[i] ? retire_word : read_word;

            assign rows[i*447 +: 447] = stored;
        end
    endgenerate

endmodule
