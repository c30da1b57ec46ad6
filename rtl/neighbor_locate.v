// Finds the pair, macroblock and 4x4 block that hold one neighbor location of an MBAFF macroblock.
module neighbor_locate (
    input              chroma,
    input              current_frame,
    input              current_top,
    input        [3:0] available,       // pairs A, B, C, D inside the picture and the slice
    input        [3:0] pair_field,      // pairs A, B, C, D are field pairs
    input signed [5:0] location_x,
    input signed [5:0] location_y,
    output       [1:0] status,
    output       [4:0] pair,            // one-hot current, A, B, C, D
    output             bottom,
    output       [1:0] block_x,
    output       [1:0] block_y,
    output             field
);

    localparam CURRENT = 0;
    localparam PAIR_A = 1;
    localparam PAIR_B = 2;
    localparam PAIR_C = 3;
    localparam PAIR_D = 4;

    localparam NONE = 2'd0;
    localparam AVAILABLE = 2'd1;
    localparam INSIDE = 2'd2;

    // MACROBLOCK SIZE
    wire signed [5:0] size = chroma ? 6'sd8 : 6'sd16;
    wire signed [5:0] half = chroma ? 6'sd4 : 6'sd8;

    // REGIONS
    wire left = location_x < 6'sd0;
    wire right = location_x >= size;
    wire above = location_y < 6'sd0;
    wire below = location_y >= size;
    wire interior = !left && !right && !above && !below;
    wire outside = !above && (right || below);

    wire a_field = pair_field[0];
    wire b_field = pair_field[1];
    wire c_field = pair_field[2];
    wire d_field = pair_field[3];
    wire frame_bottom = current_frame && !current_top;

    // VERTICAL POSITIONS OF TABLE 6-4
    wire signed [5:0] y_double = location_y <<< 1;
    wire signed [5:0] y_half = location_y >>> 1;
    wire signed [5:0] y_lifted = (location_y + size) >>> 1;
    wire y_upper = location_y < half;
    wire signed [5:0] y_interleaved = y_double + (current_top ? 6'sd0 : 6'sd1) - (y_upper ? 6'sd0 : size);

    // TABLE 6-4
    // Above the macroblock yM is yN or 2yN, and both fall in the bottom block row, so only the A
    // field case of a frame bottom macroblock needs its own yM.
    reg        [4:0] table_pair;
    reg              table_bottom;
    reg signed [5:0] table_y;
    reg              table_none;

    always @* begin
        table_pair = 5'd0;
        table_bottom = 1'b0;
        table_y = location_y;
        table_none = 1'b0;
        if (above && left) begin
            if (frame_bottom) begin
                table_pair[PAIR_A] = 1'b1;
                if (a_field)
                    table_y = y_lifted;
            end else begin
                table_pair[PAIR_D] = 1'b1;
                table_bottom = current_frame || !current_top || !d_field;
            end
        end else if (above && right) begin
            table_none = frame_bottom;
            table_pair[PAIR_C] = 1'b1;
            table_bottom = current_frame || !current_top || !c_field;
        end else if (above) begin
            if (frame_bottom) begin
                table_pair[CURRENT] = 1'b1;
            end else begin
                table_pair[PAIR_B] = 1'b1;
                table_bottom = current_frame || !current_top || !b_field;
            end
        end else begin
            table_pair[PAIR_A] = 1'b1;
            if (current_frame && a_field) begin
                table_bottom = location_y[0];
                table_y = current_top ? y_half : y_lifted;
            end else if (!current_frame && !a_field) begin
                table_bottom = !y_upper;
                table_y = y_interleaved;
            end else begin
                table_bottom = !current_top;
            end
        end
    end

    // AVAILABILITY
    wire pair_available = table_pair[CURRENT] || |(table_pair[4:1] & available);
    wire found = !interior && !outside && !table_none && pair_available;

    assign status = interior ? INSIDE : found ? AVAILABLE : NONE;
    assign pair = found ? table_pair : 5'd0;
    assign bottom = found && table_bottom;

    // NEIGHBOR BLOCK
    // xW and yW are the location modulo the macroblock size, so their low bits give the block.
    wire [1:0] column = chroma ? {1'b0, location_x[2]} : location_x[3:2];
    wire [1:0] row = chroma ? {1'b0, table_y[2]} : table_y[3:2];

    assign block_x = found ? column : 2'd0;
    assign block_y = found ? row : 2'd0;

    // NEIGHBOR FIELD FLAG
    assign field = |(pair[4:1] & pair_field) || (pair[CURRENT] && !current_frame);

endmodule
