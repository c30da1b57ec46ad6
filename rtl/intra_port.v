// Intra prediction port: neighbor A to D requests, responses and mode write-backs.
module intra_port #(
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
    input      [5:0]               request_word,      // w - 1, y, x
    output                         response_valid,
    input                          response_ready,
    output     [47:0]              response_data,
    input                          writeback_valid,
    output                         writeback_ready,
    input      [18:0]              writeback_word,    // last, row, modes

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
    output reg [17:0]              write_word
);

    localparam FLAGS_BASE = 404;
    localparam WINDOW = 2 * ENTRIES;
    localparam ABOVE_SOURCES = WINDOW + PAIRS;        // window, then the own top macroblock
    localparam D_SOURCES = 2 + WINDOW + PAIRS;        // left column, window, own top macroblock

    // WRITE-BACK
    assign writeback_ready = current_active && run;
    assign ending = writeback_valid && writeback_ready && writeback_word[18];

    always @(posedge clock) begin
        if (reset)
            write_valid <= 1'b0;
        else
            write_valid <= writeback_valid && writeback_ready;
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
        .enable(writeback_valid && writeback_ready),
        .test_enable(test_enable),
        .gated_clock(write_clock)
    );

    always @(posedge write_clock)
        write_word <= writeback_word[17:0];

    assign write_bottom = taken_bottom;

    // STAGE 1: REQUEST
    reg       request_open;
    reg       issued_valid;
    reg [5:0] issued_word;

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
    // Pair A comes from the left column, B, C and D from their window entries, and the top
    // macroblock of the own pair from its slot. The above-right and above-left columns sit in the
    // window entries after and before the above column. Own-slot sources of C never use block 0.
    wire [4:0] a_pair = pair[0 +: 5];
    wire [4:0] b_pair = pair[5 +: 5];
    wire [4:0] c_pair = pair[10 +: 5];
    wire [4:0] d_pair = pair[15 +: 5];

    wire [3:0] a_row = 4'd1 << block_y[1:0];
    wire [3:0] b_column = 4'd1 << block_x[3:2];
    wire [3:0] c_column = 4'd1 << block_x[5:4];
    wire [3:0] d_row = 4'd1 << block_y[7:6];

    wire [7:0]          a_lanes;
    wire [4*WINDOW-1:0] b_window_lanes;
    wire [4*PAIRS-1:0]  b_top_lanes;
    wire [4*WINDOW-1:0] c_window_lanes;
    wire [3*PAIRS-1:0]  c_top_lanes;
    wire [7:0]          d_left_lanes;
    wire [WINDOW-1:0]   d_corner_lanes;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : left_source
            localparam integer BOTTOM = i;

            assign a_lanes[4*i +: 4] = {4{a_pair[1] && bottom[0] == BOTTOM[0]}} & a_row;
            assign d_left_lanes[4*i +: 4] = {4{d_pair[1] && bottom[3] == BOTTOM[0]}} & d_row;
        end

        for (i = 0; i < WINDOW; i = i + 1) begin : window_source
            localparam integer ENTRY = i / 2;
            localparam integer BOTTOM = i % 2;
            localparam integer ENTRY_BEFORE = (i / 2 + ENTRIES - 1) % ENTRIES;
            localparam integer ENTRY_AFTER = (i / 2 + 1) % ENTRIES;

            wire b_hit = b_pair[2] && pair_above == ENTRY[ENTRY_BITS-1:0] && bottom[1] == BOTTOM[0];
            wire c_hit = ((c_pair[2] && pair_above == ENTRY[ENTRY_BITS-1:0]) || (c_pair[3] && pair_above == ENTRY_BEFORE[ENTRY_BITS-1:0])) && bottom[2] == BOTTOM[0];

            assign b_window_lanes[4*i +: 4] = {4{b_hit}} & b_column;
            assign c_window_lanes[4*i +: 4] = {4{c_hit}} & c_column;
            assign d_corner_lanes[i] = d_pair[4] && pair_above == ENTRY_AFTER[ENTRY_BITS-1:0] && bottom[3] == BOTTOM[0];
        end

        for (i = 0; i < PAIRS; i = i + 1) begin : top_source
            localparam integer SLOT = i;

            wire own = pair_slot == SLOT[SLOT_BITS-1:0];

            assign b_top_lanes[4*i +: 4] = {4{b_pair[0] && own}} & b_column;
            assign c_top_lanes[3*i +: 3] = {3{c_pair[0] && own}} & c_column[3:1];
        end
    endgenerate

    // STAGE 2 REGISTERS
    // D on the row above is the block left of B's, so its selects there are B's shifted by one
    // block. Only the above-left pair's corner block and the left column are stored for D.
    reg                        located_valid;
    reg [7:0]                  located_status;
    reg [3:0]                  located_field;
    reg [7:0]                  located_a_lanes;
    reg [4*ABOVE_SOURCES-1:0]  located_b_lanes;
    reg [4*WINDOW+3*PAIRS-1:0] located_c_lanes;
    reg [8+WINDOW-1:0]         located_d_lanes;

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

    always @(posedge located_clock) begin
        located_status <= status;
        located_field <= neighbor_field;
        located_a_lanes <= a_lanes;
        located_b_lanes <= {b_top_lanes, b_window_lanes};
        located_c_lanes <= {c_top_lanes, c_window_lanes};
        located_d_lanes <= {d_corner_lanes, d_left_lanes};
    end

    // STAGE 3: GATHER
    wire [PAIRS*447-1:0] top_rows;
    wire [PAIRS*4-1:0]   c_top_select;
    wire [PAIRS*4-1:0]   d_top_select;
    wire [WINDOW*4-1:0]  d_window_select;

    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : top_edge
            wire [3:0] b_top = located_b_lanes[4*WINDOW+4*i +: 4];

            assign top_rows[447*i +: 447] = slot_rows[2*447*i +: 447];
            assign c_top_select[4*i +: 4] = {located_c_lanes[4*WINDOW+3*i +: 3], 1'b0};
            assign d_top_select[4*i +: 4] = {1'b0, b_top[3:1]};
        end

        for (i = 0; i < WINDOW; i = i + 1) begin : window_edge
            wire [3:0] b_window = located_b_lanes[4*i +: 4];

            assign d_window_select[4*i +: 4] = {located_d_lanes[8+i], b_window[3:1]};
        end
    endgenerate

    wire [2*447-1:0]             a_edges = left_columns;
    wire [ABOVE_SOURCES*447-1:0] above_edges = {top_rows, window_rows};
    wire [D_SOURCES*447-1:0]     d_edges = {top_rows, window_rows, left_columns};

    wire [4*ABOVE_SOURCES-1:0] b_select = located_b_lanes;
    wire [4*ABOVE_SOURCES-1:0] c_select = {c_top_select, located_c_lanes[4*WINDOW-1:0]};
    wire [4*D_SOURCES-1:0]     d_select = {d_top_select, d_window_select, located_d_lanes[7:0]};

    wire [2*4*4-1:0]             a_source_lanes;
    wire [2*4-1:0]               a_source_shared;
    wire [ABOVE_SOURCES*4*4-1:0] above_source_lanes;
    wire [ABOVE_SOURCES*4-1:0]   above_source_shared;
    wire [D_SOURCES*4*4-1:0]     d_source_lanes;
    wire [D_SOURCES*4-1:0]       d_source_shared;
    wire [1:0]                   a_source_select;
    wire [ABOVE_SOURCES-1:0]     b_source_select;
    wire [ABOVE_SOURCES-1:0]     c_source_select;
    wire [D_SOURCES-1:0]         d_source_select;

    // Lanes carry the block's intra mode; the shared field is flags 5:2.
    genvar k;
    generate
        for (i = 0; i < 2; i = i + 1) begin : a_fields
            for (k = 0; k < 4; k = k + 1) begin : block
                assign a_source_lanes[4*(4*i+k) +: 4] = a_edges[447*i+101*k+97 +: 4];
            end
            assign a_source_shared[4*i +: 4] = a_edges[447*i+FLAGS_BASE+2 +: 4];
            assign a_source_select[i] = |located_a_lanes[4*i +: 4];
        end

        for (i = 0; i < ABOVE_SOURCES; i = i + 1) begin : above_fields
            for (k = 0; k < 4; k = k + 1) begin : block
                assign above_source_lanes[4*(4*i+k) +: 4] = above_edges[447*i+101*k+97 +: 4];
            end
            assign above_source_shared[4*i +: 4] = above_edges[447*i+FLAGS_BASE+2 +: 4];
            assign b_source_select[i] = |b_select[4*i +: 4];
            assign c_source_select[i] = |c_select[4*i +: 4];
        end

        for (i = 0; i < D_SOURCES; i = i + 1) begin : d_fields
            for (k = 0; k < 4; k = k + 1) begin : block
                assign d_source_lanes[4*(4*i+k) +: 4] = d_edges[447*i+101*k+97 +: 4];
            end
            assign d_source_shared[4*i +: 4] = d_edges[447*i+FLAGS_BASE+2 +: 4];
            assign d_source_select[i] = |d_select[4*i +: 4];
        end
    endgenerate

    wire [15:0] mode;
    wire [15:0] flags;

    neighbor_gather #(
        .SOURCES(2),
        .LANES(4),
        .LANE_WIDTH(4),
        .SHARED_WIDTH(4)
    ) u_gather_a (
        .lanes(a_source_lanes),
        .shared(a_source_shared),
        .lane_select(located_a_lanes),
        .source_select(a_source_select),
        .lane(mode[0 +: 4]),
        .shared_field(flags[0 +: 4])
    );

    neighbor_gather #(
        .SOURCES(ABOVE_SOURCES),
        .LANES(4),
        .LANE_WIDTH(4),
        .SHARED_WIDTH(4)
    ) u_gather_b (
        .lanes(above_source_lanes),
        .shared(above_source_shared),
        .lane_select(b_select),
        .source_select(b_source_select),
        .lane(mode[4 +: 4]),
        .shared_field(flags[4 +: 4])
    );

    neighbor_gather #(
        .SOURCES(ABOVE_SOURCES),
        .LANES(4),
        .LANE_WIDTH(4),
        .SHARED_WIDTH(4)
    ) u_gather_c (
        .lanes(above_source_lanes),
        .shared(above_source_shared),
        .lane_select(c_select),
        .source_select(c_source_select),
        .lane(mode[8 +: 4]),
        .shared_field(flags[8 +: 4])
    );

    neighbor_gather #(
        .SOURCES(D_SOURCES),
        .LANES(4),
        .LANE_WIDTH(4),
        .SHARED_WIDTH(4)
    ) u_gather_d (
        .lanes(d_source_lanes),
        .shared(d_source_shared),
        .lane_select(d_select),
        .source_select(d_source_select),
        .lane(mode[12 +: 4]),
        .shared_field(flags[12 +: 4])
    );

    // RESPONSE FIELDS
    // flags 5:2 are transform8x8, pcm, intra16x16 and intra.
    wire [47:0] response;

    generate
        for (n = 0; n < 4; n = n + 1) begin : format
            wire intra = flags[4*n];
            wire intra16x16 = flags[4*n+1];
            wire pcm = flags[4*n+2];
            wire transform8x8 = flags[4*n+3];

            assign response[12*n +: 12] = {intra16x16, transform8x8, mode[4*n +: 4], pcm, intra && !intra16x16 && !pcm, intra, located_field[n], located_status[2*n +: 2]};
        end
    endgenerate

    // RESPONSE BUFFER
    wire       response_pop = response_valid && response_ready;
    wire [2:0]   buffered_count;
    wire       buffer_valid;

    response_buffer #(
        .WIDTH(48)
    ) u_buffer (
        .clock(clock),
        .reset(reset),
        .test_enable(test_enable),
        .push(located_valid),
        .push_data(response),
        .pop(response_pop),
        .valid(buffer_valid),
        .data(response_data),
        .count(buffered_count)
    );

    assign response_valid = buffer_valid && run;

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
