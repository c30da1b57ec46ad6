// Motion vector port: neighbor A to D requests, responses and vector write-backs.
module vector_port #(
    parameter PAIRS = 2,
    parameter ENTRIES = PAIRS + 2,                  // derived
    parameter SLOT_BITS = PAIRS > 2 ? 2 : 1,        // derived
    parameter ENTRY_BITS = ENTRIES > 4 ? 3 : 2      // derived
) (
    input                          clock,
    input                          reset,
    input                          run,
    input                          test_enable,

    // PORT
    input                          request_valid,
    output                         request_ready,
    input      [6:0]               request_word,      // list, w - 1, y, x
    output                         response_valid,
    input                          response_ready,
    output     [191:0]             response_data,
    input                          writeback_valid,
    output                         writeback_ready,
    input      [63:0]              writeback_word,

    // SCHEDULER
    input                          current_active,
    input                          current_bottom,
    input                          current_active_next,
    output                         ending,
    input      [SLOT_BITS-1:0]     pair_slot,         // context of the pair under reconstruction
    input                          pair_frame,
    input      [3:0]               pair_available,
    input      [ENTRY_BITS-1:0]    pair_above,
    input      [3:0]               pair_field,

    // CONTEXT
    input      [2*ENTRIES*447-1:0] window_rows,
    input      [893:0]             left_columns,
    input      [2*PAIRS*447-1:0]   slot_rows,

    // RECORD WRITE
    output reg                     write_valid,
    output                         write_bottom,
    output reg [3:0]               write_block,
    output reg [63:0]              write_word
);

    localparam FLAGS_BASE = 404;
    localparam WINDOW = 2 * ENTRIES;
    localparam ABOVE_SOURCES = WINDOW + PAIRS;        // window, then the own top macroblock
    localparam D_SOURCES = 2 + WINDOW + PAIRS;        // left column, window, own top macroblock

    // WRITE-BACK
    // Sixteen words per macroblock in raster order, so a counter names the block.
    reg [3:0] block_count;

    assign writeback_ready = current_active && run;

    wire writeback_accept = writeback_valid && writeback_ready;

    assign ending = writeback_accept && block_count == 4'd15;

    always @(posedge clock) begin
        if (reset) begin
            write_valid <= 1'b0;
            block_count <= 4'd0;
        end else begin
            write_valid <= writeback_accept;
            if (writeback_accept)
                block_count <= block_count + 4'd1;
        end
    end

    // The macroblock current in a cycle serves a write-back and a request taken in that cycle.
    reg taken_bottom;

    always @(posedge clock)
        taken_bottom <= current_bottom;

    // The write-back word loads only with an accepted write-back, so it changes in no cycle in which
    // write_valid reads it.
    wire write_clock;

    clock_gate u_write_gate (
        .clock(clock),
        .enable(writeback_accept),
        .test_enable(test_enable),
        .gated_clock(write_clock)
    );

    always @(posedge write_clock) begin
        write_block <= block_count;
        write_word <= writeback_word;
    end

    assign write_bottom = taken_bottom;

    // STAGE 1: REQUEST
    reg       request_open;
    reg       issued_valid;
    reg [6:0] issued_word;

    assign request_ready = request_open && run;

    wire request_accept = request_valid && request_ready;

    always @(posedge clock) begin
        if (reset)
            issued_valid <= 1'b0;
        else
            issued_valid <= request_accept;
    end

    always @(posedge clock)
        issued_word <= request_word;

    // STAGE 2: LOCATE
    wire [1:0] x = issued_word[1:0];
    wire [1:0] y = issued_word[3:2];
    wire [2:0] x_after = {1'b0, x} + {1'b0, issued_word[5:4]} + 3'd1;
    wire       list = issued_word[6];

    wire signed [5:0] x_here = {2'b00, x, 2'b00};
    wire signed [5:0] x_left = x_here - 6'sd1;
    wire signed [5:0] x_right = {1'b0, x_after, 2'b00};
    wire signed [5:0] y_here = {2'b00, y, 2'b00};
    wire signed [5:0] y_above = y_here - 6'sd1;

    wire [7:0]  status;
    wire [19:0] pair;
    wire [3:0]  bottom;
    wire [7:0]  block_x;
    wire [7:0]  block_y;
    wire [3:0]  neighbor_field;
    wire [23:0] location_x = {x_left, x_right, x_here, x_left};
    wire [23:0] location_y = {y_above, y_above, y_above, y_here};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : locate
            neighbor_locate u_locate (
                .chroma(1'b0),
                .current_frame(pair_frame),
                .current_top(!taken_bottom),
                .available(pair_available),
                .pair_field(pair_field),
                .location_x(location_x[6*n +: 6]),
                .location_y(location_y[6*n +: 6]),
                .status(status[2*n +: 2]),
                .pair(pair[5*n +: 5]),
                .bottom(bottom[n]),
                .block_x(block_x[2*n +: 2]),
                .block_y(block_y[2*n +: 2]),
                .field(neighbor_field[n])
            );
        end
    endgenerate

    // SOURCE SELECT
    // As on the intra port, with the list folded into the lanes: lane 4l+k of a record is block k
    // of list l. Own-slot sources of C never use block 0.
    wire [4:0] a_pair = pair[0 +: 5];
    wire [4:0] b_pair = pair[5 +: 5];
    wire [4:0] c_pair = pair[10 +: 5];
    wire [4:0] d_pair = pair[15 +: 5];

    wire [3:0] a_row = 4'd1 << block_y[1:0];
    wire [3:0] b_column = 4'd1 << block_x[3:2];
    wire [3:0] c_column = 4'd1 << block_x[5:4];
    wire [3:0] d_row = 4'd1 << block_y[7:6];

    wire [7:0] a_lists = list ? {a_row, 4'd0} : {4'd0, a_row};
    wire [7:0] b_lists = list ? {b_column, 4'd0} : {4'd0, b_column};
    wire [7:0] c_lists = list ? {c_column, 4'd0} : {4'd0, c_column};
    wire [5:0] c_top_lists = list ? {c_column[3:1], 3'd0} : {3'd0, c_column[3:1]};
    wire [7:0] d_row_lists = list ? {d_row, 4'd0} : {4'd0, d_row};
    wire [1:0] d_corner_lists = list ? 2'b10 : 2'b01;

    wire [15:0]         a_lanes;
    wire [8*WINDOW-1:0] b_window_lanes;
    wire [8*PAIRS-1:0]  b_top_lanes;
    wire [8*WINDOW-1:0] c_window_lanes;
    wire [6*PAIRS-1:0]  c_top_lanes;
    wire [15:0]         d_left_lanes;
    wire [2*WINDOW-1:0] d_corner_lanes;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : left_source
            localparam integer BOTTOM = i;

            assign a_lanes[8*i +: 8] = {8{a_pair[1] && bottom[0] == BOTTOM[0]}} & a_lists;
            assign d_left_lanes[8*i +: 8] = {8{d_pair[1] && bottom[3] == BOTTOM[0]}} & d_row_lists;
        end

        for (i = 0; i < WINDOW; i = i + 1) begin : window_source
            localparam integer ENTRY = i / 2;
            localparam integer BOTTOM = i % 2;
            localparam integer ENTRY_BEFORE = (i / 2 + ENTRIES - 1) % ENTRIES;
            localparam integer ENTRY_AFTER = (i / 2 + 1) % ENTRIES;

            wire b_hit = b_pair[2] && pair_above == ENTRY[ENTRY_BITS-1:0] && bottom[1] == BOTTOM[0];
            wire c_hit = ((c_pair[2] && pair_above == ENTRY[ENTRY_BITS-1:0]) || (c_pair[3] && pair_above == ENTRY_BEFORE[ENTRY_BITS-1:0])) && bottom[2] == BOTTOM[0];
            wire d_hit = d_pair[4] && pair_above == ENTRY_AFTER[ENTRY_BITS-1:0] && bottom[3] == BOTTOM[0];

            assign b_window_lanes[8*i +: 8] = {8{b_hit}} & b_lists;
            assign c_window_lanes[8*i +: 8] = {8{c_hit}} & c_lists;
            assign d_corner_lanes[2*i +: 2] = {2{d_hit}} & d_corner_lists;
        end

        for (i = 0; i < PAIRS; i = i + 1) begin : top_source
            localparam integer SLOT = i;

            wire own = pair_slot == SLOT[SLOT_BITS-1:0];

            assign b_top_lanes[8*i +: 8] = {8{b_pair[0] && own}} & b_lists;
            assign c_top_lanes[6*i +: 6] = {6{c_pair[0] && own}} & c_top_lists;
        end
    endgenerate

    // STAGE 2 REGISTERS
    // D on the row above is the block left of B's, so its selects there are B's shifted by one
    // block. Only the above-left pair's corner block and the left column are stored for D. The
    // neighbor block index is kept where it is not implied by the source.
    reg                        located_valid;
    reg [7:0]                  located_status;
    reg [3:0]                  located_field;
    reg [3:0]                  located_frame_over_field;
    reg [3:0]                  located_field_over_frame;
    reg [1:0]                  located_a_row;
    reg [1:0]                  located_b_column;
    reg [1:0]                  located_c_column;
    reg [3:0]                  located_d_block;
    reg [15:0]                 located_a_lanes;
    reg [8*ABOVE_SOURCES-1:0]  located_b_lanes;
    reg [8*WINDOW+6*PAIRS-1:0] located_c_lanes;
    reg [16+2*WINDOW-1:0]      located_d_lanes;

    always @(posedge clock) begin
        if (reset)
            located_valid <= 1'b0;
        else
            located_valid <= issued_valid;
    end

    // The stage's data load only behind an issued request, so they change in no cycle in which
    // located_valid reads them.
    wire located_clock;

    clock_gate u_located_gate (
        .clock(clock),
        .enable(issued_valid),
        .test_enable(test_enable),
        .gated_clock(located_clock)
    );

    generate
        for (n = 0; n < 4; n = n + 1) begin : relation
            always @(posedge located_clock) begin
                located_frame_over_field[n] <= pair_frame && neighbor_field[n];
                located_field_over_frame[n] <= !pair_frame && !neighbor_field[n] && status[2*n +: 2] == 2'd1;
            end
        end
    endgenerate

    always @(posedge located_clock) begin
        located_status <= status;
        located_field <= neighbor_field;
        located_a_row <= block_y[1:0];
        located_b_column <= block_x[3:2];
        located_c_column <= block_x[5:4];
        located_d_block <= {block_y[7:6], block_x[7:6]};
        located_a_lanes <= a_lanes;
        located_b_lanes <= {b_top_lanes, b_window_lanes};
        located_c_lanes <= {c_top_lanes, c_window_lanes};
        located_d_lanes <= {d_corner_lanes, d_left_lanes};
    end

    // STAGE 3: GATHER AND REMAP
    wire [PAIRS*447-1:0] top_rows;
    wire [PAIRS*8-1:0]   c_top_select;
    wire [PAIRS*8-1:0]   d_top_select;
    wire [WINDOW*8-1:0]  d_window_select;

    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : top_edge
            wire [5:0] c_top = located_c_lanes[8*WINDOW+6*i +: 6];
            wire [7:0] b_top = located_b_lanes[8*WINDOW+8*i +: 8];

            assign top_rows[447*i +: 447] = slot_rows[2*447*i +: 447];
            assign c_top_select[8*i +: 8] = {c_top[5:3], 1'b0, c_top[2:0], 1'b0};
            assign d_top_select[8*i +: 8] = {1'b0, b_top[7:5], 1'b0, b_top[3:1]};
        end

        for (i = 0; i < WINDOW; i = i + 1) begin : window_edge
            wire [7:0] b_window = located_b_lanes[8*i +: 8];
            wire [1:0] corner = located_d_lanes[16+2*i +: 2];

            assign d_window_select[8*i +: 8] = {corner[1], b_window[7:5], corner[0], b_window[3:1]};
        end
    endgenerate

    wire [2*447-1:0]             a_edges = left_columns;
    wire [ABOVE_SOURCES*447-1:0] above_edges = {top_rows, window_rows};
    wire [D_SOURCES*447-1:0]     d_edges = {top_rows, window_rows, left_columns};

    wire [8*ABOVE_SOURCES-1:0] b_select = located_b_lanes;
    wire [8*ABOVE_SOURCES-1:0] c_select = {c_top_select, located_c_lanes[8*WINDOW-1:0]};
    wire [8*D_SOURCES-1:0]     d_select = {d_top_select, d_window_select, located_d_lanes[15:0]};

    wire [2*8*32-1:0]             a_source_lanes;
    wire [1:0]                    a_source_shared;
    wire [ABOVE_SOURCES*8*32-1:0] above_source_lanes;
    wire [ABOVE_SOURCES-1:0]      above_source_shared;
    wire [D_SOURCES*8*32-1:0]     d_source_lanes;
    wire [D_SOURCES-1:0]          d_source_shared;
    wire [1:0]                    a_source_select;
    wire [ABOVE_SOURCES-1:0]      b_source_select;
    wire [ABOVE_SOURCES-1:0]      c_source_select;
    wire [D_SOURCES-1:0]          d_source_select;

    // Lanes carry one list's mvx, mvy and ref; the shared field is the intra flag.
    genvar k;
    generate
        for (i = 0; i < 2; i = i + 1) begin : a_fields
            for (k = 0; k < 8; k = k + 1) begin : lane
                assign a_source_lanes[32*(8*i+k) +: 32] = a_edges[447*i+101*(k%4)+32*(k/4) +: 32];
            end
            assign a_source_shared[i] = a_edges[447*i+FLAGS_BASE+2];
            assign a_source_select[i] = |located_a_lanes[8*i +: 8];
        end

        for (i = 0; i < ABOVE_SOURCES; i = i + 1) begin : above_fields
            for (k = 0; k < 8; k = k + 1) begin : lane
                assign above_source_lanes[32*(8*i+k) +: 32] = above_edges[447*i+101*(k%4)+32*(k/4) +: 32];
            end
            assign above_source_shared[i] = above_edges[447*i+FLAGS_BASE+2];
            assign b_source_select[i] = |b_select[8*i +: 8];
            assign c_source_select[i] = |c_select[8*i +: 8];
        end

        for (i = 0; i < D_SOURCES; i = i + 1) begin : d_fields
            for (k = 0; k < 8; k = k + 1) begin : lane
                assign d_source_lanes[32*(8*i+k) +: 32] = d_edges[447*i+101*(k%4)+32*(k/4) +: 32];
            end
            assign d_source_shared[i] = d_edges[447*i+FLAGS_BASE+2];
            assign d_source_select[i] = |d_select[8*i +: 8];
        end
    endgenerate

    wire [127:0] motion;
    wire [3:0]   intra;

    neighbor_gather #(
        .SOURCES(2),
        .LANES(8),
        .LANE_WIDTH(32),
        .SHARED_WIDTH(1)
    ) u_gather_a (
        .lanes(a_source_lanes),
        .shared(a_source_shared),
        .lane_select(located_a_lanes),
        .source_select(a_source_select),
        .lane(motion[0 +: 32]),
        .shared_field(intra[0])
    );

    neighbor_gather #(
        .SOURCES(ABOVE_SOURCES),
        .LANES(8),
        .LANE_WIDTH(32),
        .SHARED_WIDTH(1)
    ) u_gather_b (
        .lanes(above_source_lanes),
        .shared(above_source_shared),
        .lane_select(b_select),
        .source_select(b_source_select),
        .lane(motion[32 +: 32]),
        .shared_field(intra[1])
    );

    neighbor_gather #(
        .SOURCES(ABOVE_SOURCES),
        .LANES(8),
        .LANE_WIDTH(32),
        .SHARED_WIDTH(1)
    ) u_gather_c (
        .lanes(above_source_lanes),
        .shared(above_source_shared),
        .lane_select(c_select),
        .source_select(c_source_select),
        .lane(motion[64 +: 32]),
        .shared_field(intra[2])
    );

    neighbor_gather #(
        .SOURCES(D_SOURCES),
        .LANES(8),
        .LANE_WIDTH(32),
        .SHARED_WIDTH(1)
    ) u_gather_d (
        .lanes(d_source_lanes),
        .shared(d_source_shared),
        .lane_select(d_select),
        .source_select(d_source_select),
        .lane(motion[96 +: 32]),
        .shared_field(intra[3])
    );

    // RESPONSE FIELDS
    // The buffer keeps the significant bits of each field: ref 7, mvx 14 and mvy 13 bits, and the
    // part of the block index that the source does not fix. A lies in block column 3, B and C in
    // block row 3.
    wire [151:0] body;

    generate
        for (n = 0; n < 4; n = n + 1) begin : format
            wire [39:0] remapped;            // mvy, mvx, ref

            field_remap #(
                .ENTROPY(0)
            ) u_remap (
                .frame_over_field(located_frame_over_field[n]),
                .field_over_frame(located_field_over_frame[n]),
                .lane(motion[32*n +: 32]),
                .remapped(remapped)
            );

            assign body[38*n +: 38] = {remapped[36:24], remapped[21:8], remapped[6:0], intra[n], located_field[n], located_status[2*n +: 2]};
        end
    endgenerate

    wire [161:0] response = {located_d_block, body[114 +: 38], located_c_column, body[76 +: 38], located_b_column, body[38 +: 38], located_a_row, body[0 +: 38]};

    // RESPONSE BUFFER
    wire         response_pop = response_valid && response_ready;
    wire [2:0]   buffered_count;
    wire         buffer_valid;
    wire [161:0] buffered;

    response_buffer #(
        .WIDTH(162)
    ) u_buffer (
        .clock(clock),
        .reset(reset),
        .test_enable(test_enable),
        .push(located_valid),
        .push_data(response),
        .pop(response_pop),
        .valid(buffer_valid),
        .data(buffered),
        .count(buffered_count)
    );

    assign response_valid = buffer_valid && run;

    wire [37:0] a_body = buffered[0 +: 38];
    wire [37:0] b_body = buffered[40 +: 38];
    wire [37:0] c_body = buffered[80 +: 38];
    wire [37:0] d_body = buffered[120 +: 38];
    wire [15:0] block = {buffered[161:158], {2{c_body[0]}}, buffered[119:118], {2{b_body[0]}}, buffered[79:78], buffered[39:38], {2{a_body[0]}}};
    wire [151:0] bodies = {d_body, c_body, b_body, a_body};

    generate
        for (n = 0; n < 4; n = n + 1) begin : widen
            wire [37:0] field = bodies[38*n +: 38];

            assign response_data[48*n +: 48] = {block[4*n +: 4], {3{field[37]}}, field[37:25], {2{field[24]}}, field[24:11], field[10], field[10:4], field[3:0]};
        end
    endgenerate

    // REQUEST CREDIT
    // Four responses fit in the buffer, so a request is taken only while those in the stages and
    // the buffer leave room for its response. The port's own handshakes only steer the last select.
    wire [2:0] outstanding = buffered_count + {2'b00, located_valid} + {2'b00, issued_valid};
    wire       room = response_pop ? (request_accept ? outstanding <= 3'd3 : outstanding <= 3'd4) : (request_accept ? outstanding <= 3'd2 : outstanding <= 3'd3);

    always @(posedge clock) begin
        if (reset)
            request_open <= 1'b0;
        else
            request_open <= current_active_next && room;
    end

endmodule
