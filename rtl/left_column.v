// Right edges of the last retired pair.
module left_column #(
    parameter PAIRS = 2
) (
    input                        clock,
    input                        test_enable,
    input  [1:0]                 write,          // per macroblock
    input  [2*PAIRS-1:0]         select,         // slot s, macroblock m at 2s+m
    input  [2*PAIRS*447-1:0]     slot_columns,
    output [893:0]               columns
);

    // RETIRING EDGE
    reg [446:0] retiring;
    integer i;

    always @* begin
        retiring = 447'd0;
        for (i = 0; i < 2 * PAIRS; i = i + 1)
            retiring = retiring | ({447{select[i]}} & slot_columns[i*447 +: 447]);
    end

    // STORAGE
    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : macroblock
            wire edge_clock;
            reg [446:0] stored;

            clock_gate u_gate (
                .clock(clock),
                .enable(write[m]),
                .test_enable(test_enable),
                .gated_clock(edge_clock)
            );

            always @(posedge edge_clock)
                stored <= retiring;

            assign columns[m*447 +: 447] = stored;
        end
    endgenerate

endmodule
