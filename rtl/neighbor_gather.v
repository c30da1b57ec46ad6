// One-hot AND-OR selection of a neighbor's fields across the context records.
module neighbor_gather #(
    parameter SOURCES = 2,
    parameter LANES = 4,
    parameter LANE_WIDTH = 1,
    parameter SHARED_WIDTH = 1
) (
    input      [SOURCES*LANES*LANE_WIDTH-1:0] lanes,
    input      [SOURCES*SHARED_WIDTH-1:0]     shared,
    input      [SOURCES*LANES-1:0]            lane_select,
    input      [SOURCES-1:0]                  source_select,
    output reg [LANE_WIDTH-1:0]               lane,
    output reg [SHARED_WIDTH-1:0]             shared_field
);

    // PER-BLOCK FIELDS
    always @* begin : block_fields
        integer i;

        lane = {LANE_WIDTH{1'b0}};
        for (i = 0; i < SOURCES * LANES; i = i + 1)
            lane = lane | ({LANE_WIDTH{lane_select[i]}} & lanes[i*LANE_WIDTH +: LANE_WIDTH]);
    end

    // PER-MACROBLOCK FIELDS
    always @* begin : macroblock_fields
        integer i;

        shared_field = {SHARED_WIDTH{1'b0}};
        for (i = 0; i < SOURCES; i = i + 1)
            shared_field = shared_field | ({SHARED_WIDTH{source_select[i]}} & shared[i*SHARED_WIDTH +: SHARED_WIDTH]);
    end

endmodule
