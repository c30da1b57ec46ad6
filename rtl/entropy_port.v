// Entropy decoder port: neighbor A and B requests, responses and write-backs.
module entropy_port #(
    parameter PAIRS = 2,
    parameter ENTRIES = PAIRS + 2,                  // derived
    parameter SLOT_BITS = PAIRS > 2 ? 2 : 1,        // derived
    parameter ENTRY_BITS = ENTRIES > 4 ? 3 : 2      // derived
) (
    input                              clock,
    input                              reset,
    input                              run,
    input                              test_enable,

    // PORT
    input                              request_valid,
    output                             request_ready,
    input      [13:0]                  request_word,      // tag, component, y, x
    output                             response_valid,
    input                              response_ready,
    output     [127:0]                 response_data,
    input                              writeback_valid,
    output                             writeback_ready,
    input      [57:0]                  writeback_word,    // kind bit 95, bits 56:0

    // SCHEDULER
    input                              current_active,
    input      [SLOT_BITS-1:0]         current_slot,
    input                              current_bottom,
    input                              current_active_next,
    output                             ending,
    input      [SLOT_BITS-1:0]         head,
    input      [PAIRS-1:0]             slot_field,
    input      [4*PAIRS-1:0]           slot_available,
    input      [ENTRY_BITS*PAIRS-1:0]  slot_above,
    input      [ENTRIES-1:0]           entry_pending,
    input      [SLOT_BITS*ENTRIES-1:0] entry_writer,

    // CONTEXT
    input      [2*ENTRIES*447-1:0]     window_rows,
    input      [893:0]                 left_columns,
    input      [2*PAIRS*447-1:0]       slot_rows,
    input      [2*PAIRS*447-1:0]       slot_columns,

    // RECORD WRITE
    output reg                         write_valid,
    output     [SLOT_BITS-1:0]         write_slot,
    output                             write_bottom,
    output reg [57:0]                  write_word
);

    localparam FLAGS_BASE = 404;
    localparam A_SOURCES = PAIRS > 1 ? 2 + 2 * PAIRS : 2;            // left column, then the left pair's slot
    localparam B_SLOTS = PAIRS > 1 ? 2 * PAIRS : 1;
    localparam B_SOURCES = 2 * ENTRIES + B_SLOTS;                    // window, then the writer's or own slot
    localparam LANE_BITS = 50;                                       // direct, L1 ref, L0 ref, mode, total_coeff, mvd
    localparam SHARED_BITS = 39;                                     // chroma total_coeff, cbf_dc, flags
    localparam integer LAST_SLOT = PAIRS - 1;

    // INDEXED READS
    // A read by slot or entry number covers only the entries that exist, and a number past the last
    // one reads entry 0. No read is then left undefined where the count is not a power of 2.
    function automatic slot_flag;
        input [PAIRS-1:0]     flags;
        input [SLOT_BITS-1:0] slot;
        integer               s;
        begin
            slot_flag = flags[0];
            for (s = 1; s < PAIRS; s = s + 1)
                if (slot == s[SLOT_BITS-1:0])
                    slot_flag = flags[s];
        end
    endfunction

    function automatic entry_flag;
        input [ENTRIES-1:0]    flags;
        input [ENTRY_BITS-1:0] entry;
        integer                e;
        begin
            entry_flag = flags[0];
            for (e = 1; e < ENTRIES; e = e + 1)
                if (entry == e[ENTRY_BITS-1:0])
                    entry_flag = flags[e];
        end
    endfunction

    // WRITE-BACK
    // The ending of a macroblock goes to the scheduler in the cycle it is taken.
    assign writeback_ready = current_active && run;
    assign ending = writeback_valid && writeback_ready && writeback_word[57];

    always @(posedge clock) begin
        if (reset)
            write_valid <= 1'b0;
        else
            write_valid <= writeback_valid && writeback_ready;
    end

    // The macroblock current in a cycle serves a write-back and a request taken in that cycle.
    reg [SLOT_BITS-1:0] taken_slot;
    reg                 taken_bottom;

    always @(posedge clock) begin
        taken_slot <= current_slot;
        taken_bottom <= current_bottom;
    end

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
        write_word <= writeback_word;

    assign write_slot = taken_slot;
    assign write_bottom = taken_bottom;

    // STAGE 1: REQUEST
    reg                 request_open;
    reg                 issued_valid;
    reg [13:0]          issued_word;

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

    // PAIR CONTEXT
    // Taken with the request from the scheduler's state, so that the locate starts from flops. A slot
    // that is left in this cycle keeps its contents and flags for two more cycles.
    wire                  left_in_flight = current_slot != head;        // the entropy pair is not the oldest
    wire [SLOT_BITS-1:0]  left_slot = current_slot == 0 ? LAST_SLOT[SLOT_BITS-1:0] : current_slot - 1'b1;
    reg  [ENTRY_BITS-1:0] above_entry;
    reg  [1:0]            current_available;
    reg  [SLOT_BITS-1:0]  above_writer;
    reg                   above_window_field;

    always @* begin : current_select
        integer s;

        above_entry = slot_above[ENTRY_BITS-1:0];
        current_available = slot_available[1:0];
        for (s = 1; s < PAIRS; s = s + 1) begin
            if (current_slot == s[SLOT_BITS-1:0]) begin
                above_entry = slot_above[ENTRY_BITS*s +: ENTRY_BITS];
                current_available = slot_available[4*s +: 2];
            end
        end
    end

    always @* begin : above_select
        integer e;

        above_writer = entry_writer[SLOT_BITS-1:0];
        above_window_field = window_rows[FLAGS_BASE];
        for (e = 1; e < ENTRIES; e = e + 1) begin
            if (above_entry == e[ENTRY_BITS-1:0]) begin
                above_writer = entry_writer[SLOT_BITS*e +: SLOT_BITS];
                above_window_field = window_rows[2*447*e + FLAGS_BASE];
            end
        end
    end

    wire above_pending = entry_flag(entry_pending, above_entry);    // above pair still in flight

    reg                  issued_frame;
    reg [1:0]            issued_available;       // pairs A and B
    reg                  issued_left_in_flight;
    reg                  issued_left_field;
    reg [ENTRY_BITS-1:0] issued_above_entry;
    reg                  issued_above_pending;
    reg [SLOT_BITS-1:0]  issued_above_writer;
    reg                  issued_above_field;

    always @(posedge clock) begin
        issued_frame <= !slot_flag(slot_field, current_slot);
        issued_available <= current_available;
        issued_left_in_flight <= left_in_flight;
        issued_left_field <= left_in_flight ? slot_flag(slot_field, left_slot) : left_columns[FLAGS_BASE];
        issued_above_entry <= above_entry;
        issued_above_pending <= above_pending;
        issued_above_writer <= above_writer;
        issued_above_field <= above_pending ? slot_flag(slot_field, above_writer) : above_window_field;
    end

    // STAGE 2: LOCATE
    wire [1:0] component = issued_word[5:4];
    wire       chroma = component != 2'd0;
    wire [1:0] x = chroma ? {1'b0, issued_word[0]} : issued_word[1:0];
    wire [1:0] y = chroma ? {1'b0, issued_word[2]} : issued_word[3:2];

    wire signed [5:0] x_here = {2'b00, x, 2'b00};
    wire signed [5:0] y_here = {2'b00, y, 2'b00};
    wire signed [5:0] x_left = x_here - 6'sd1;
    wire signed [5:0] y_above = y_here - 6'sd1;

    wire [SLOT_BITS-1:0] issued_left_slot = taken_slot == 0 ? LAST_SLOT[SLOT_BITS-1:0] : taken_slot - 1'b1;

    wire [1:0] a_status;
    wire [4:0] a_pair;
    wire       a_bottom;
    wire [1:0] a_block_x;
    wire [1:0] a_block_y;
    wire       a_neighbor_field;
    wire [1:0] b_status;
    wire [4:0] b_pair;
    wire       b_bottom;
    wire [1:0] b_block_x;
    wire [1:0] b_block_y;
    wire       b_neighbor_field;

    neighbor_locate u_locate_a (
        .chroma(chroma),
        .current_frame(issued_frame),
        .current_top(!taken_bottom),
        .available({2'b00, issued_available}),
        .pair_field({2'b00, issued_above_field, issued_left_field}),
        .location_x(x_left),
        .location_y(y_here),
        .status(a_status),
        .pair(a_pair),
        .bottom(a_bottom),
        .block_x(a_block_x),
        .block_y(a_block_y),
        .field(a_neighbor_field)
    );

    neighbor_locate u_locate_b (
        .chroma(chroma),
        .current_frame(issued_frame),
        .current_top(!taken_bottom),
        .available({2'b00, issued_available}),
        .pair_field({2'b00, issued_above_field, issued_left_field}),
        .location_x(x_here),
        .location_y(y_above),
        .status(b_status),
        .pair(b_pair),
        .bottom(b_bottom),
        .block_x(b_block_x),
        .block_y(b_block_y),
        .field(b_neighbor_field)
    );

    // SOURCE SELECT
    // A chroma request selects a record but no block, and takes total_coeff from the record's
    // chroma fields.
    wire [3:0] a_lane = chroma ? 4'd0 : 4'd1 << a_block_y;
    wire [3:0] b_lane = chroma ? 4'd0 : 4'd1 << b_block_x;

    wire [A_SOURCES-1:0]   a_select;
    wire [4*A_SOURCES-1:0] a_lanes;
    wire [B_SOURCES-1:0]   b_select;
    wire [4*B_SOURCES-1:0] b_lanes;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : left_source
            localparam integer BOTTOM = i;

            assign a_select[i] = a_pair[1] && !issued_left_in_flight && a_bottom == BOTTOM[0];
        end

        if (PAIRS > 1) begin : in_flight_sources
            for (i = 0; i < 2 * PAIRS; i = i + 1) begin : slot_source
                localparam integer SLOT = i / 2;
                localparam integer BOTTOM = i % 2;

                assign a_select[2+i] = a_pair[1] && issued_left_in_flight && issued_left_slot == SLOT[SLOT_BITS-1:0] && a_bottom == BOTTOM[0];
                assign b_select[2*ENTRIES+i] = (b_pair[2] && issued_above_pending && issued_above_writer == SLOT[SLOT_BITS-1:0] && b_bottom == BOTTOM[0]) || (b_pair[0] && taken_slot == SLOT[SLOT_BITS-1:0] && BOTTOM == 0);
            end
        end else begin : own_source
            assign b_select[2*ENTRIES] = b_pair[0];
        end

        for (i = 0; i < 2 * ENTRIES; i = i + 1) begin : window_source
            localparam integer ENTRY = i / 2;
            localparam integer BOTTOM = i % 2;

            assign b_select[i] = b_pair[2] && !issued_above_pending && issued_above_entry == ENTRY[ENTRY_BITS-1:0] && b_bottom == BOTTOM[0];
        end

        for (i = 0; i < A_SOURCES; i = i + 1) begin : a_lane_select
            assign a_lanes[4*i +: 4] = {4{a_select[i]}} & a_lane;
        end

        for (i = 0; i < B_SOURCES; i = i + 1) begin : b_lane_select
            assign b_lanes[4*i +: 4] = {4{b_select[i]}} & b_lane;
        end
    endgenerate

    // STAGE 2 REGISTERS
    reg                   located_valid;
    reg [7:0]             located_tag;
    reg                   located_chroma;
    reg                   located_red;
    reg [1:0]             located_a_status;
    reg                   located_a_frame_over_field;
    reg                   located_a_field_over_frame;
    reg                   located_a_edge;
    reg [A_SOURCES-1:0]   located_a_select;
    reg [4*A_SOURCES-1:0] located_a_lanes;
    reg [1:0]             located_b_status;
    reg                   located_b_frame_over_field;
    reg                   located_b_field_over_frame;
    reg                   located_b_edge;
    reg [B_SOURCES-1:0]   located_b_select;
    reg [4*B_SOURCES-1:0] located_b_lanes;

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
        located_tag <= issued_word[13:6];
        located_chroma <= chroma;
        located_red <= component[1];
        located_a_status <= a_status;
        located_a_frame_over_field <= issued_frame && a_neighbor_field;
        located_a_field_over_frame <= !issued_frame && !a_neighbor_field && a_status == 2'd1;
        located_a_edge <= a_block_y[0];
        located_a_select <= a_select;
        located_a_lanes <= a_lanes;
        located_b_status <= b_status;
        located_b_frame_over_field <= issued_frame && b_neighbor_field;
        located_b_field_over_frame <= !issued_frame && !b_neighbor_field && b_status == 2'd1;
        located_b_edge <= b_block_x[0];
        located_b_select <= b_select;
        located_b_lanes <= b_lanes;
    end

    // STAGE 3: GATHER AND REMAP
    wire [A_SOURCES*447-1:0] a_edges;
    wire [B_SOURCES*447-1:0] b_edges;

    generate
        if (PAIRS > 1) begin : in_flight_edges
            assign a_edges = {slot_columns, left_columns};
            assign b_edges = {slot_rows, window_rows};
        end else begin : own_edge
            assign a_edges = left_columns;
            assign b_edges = {slot_rows[446:0], window_rows};
        end
    endgenerate

    wire [A_SOURCES*4*LANE_BITS-1:0] a_source_lanes;
    wire [A_SOURCES*SHARED_BITS-1:0] a_source_shared;
    wire [B_SOURCES*4*LANE_BITS-1:0] b_source_lanes;
    wire [B_SOURCES*SHARED_BITS-1:0] b_source_shared;

    genvar k;
    generate
        for (i = 0; i < A_SOURCES; i = i + 1) begin : a_fields
            for (k = 0; k < 4; k = k + 1) begin : block
                wire [100:0] word = a_edges[447*i+101*k +: 101];
                wire         direct = a_edges[447*i+443+k];
                assign a_source_lanes[(4*i+k)*LANE_BITS +: LANE_BITS] = {direct, word[63:58], word[31:26], word[100:64]};
            end
            assign a_source_shared[i*SHARED_BITS +: SHARED_BITS] = a_edges[447*i+FLAGS_BASE +: SHARED_BITS];
        end

        for (i = 0; i < B_SOURCES; i = i + 1) begin : b_fields
            for (k = 0; k < 4; k = k + 1) begin : block
                wire [100:0] word = b_edges[447*i+101*k +: 101];
                wire         direct = b_edges[447*i+443+k];
                assign b_source_lanes[(4*i+k)*LANE_BITS +: LANE_BITS] = {direct, word[63:58], word[31:26], word[100:64]};
            end
            assign b_source_shared[i*SHARED_BITS +: SHARED_BITS] = b_edges[447*i+FLAGS_BASE +: SHARED_BITS];
        end
    endgenerate

    wire [LANE_BITS-1:0]   a_gathered;
    wire [SHARED_BITS-1:0] a_shared;
    wire [LANE_BITS-1:0]   b_gathered;
    wire [SHARED_BITS-1:0] b_shared;

    neighbor_gather #(
        .SOURCES(A_SOURCES),
        .LANES(4),
        .LANE_WIDTH(LANE_BITS),
        .SHARED_WIDTH(SHARED_BITS)
    ) u_gather_a (
        .lanes(a_source_lanes),
        .shared(a_source_shared),
        .lane_select(located_a_lanes),
        .source_select(located_a_select),
        .lane(a_gathered),
        .shared_field(a_shared)
    );

    neighbor_gather #(
        .SOURCES(B_SOURCES),
        .LANES(4),
        .LANE_WIDTH(LANE_BITS),
        .SHARED_WIDTH(SHARED_BITS)
    ) u_gather_b (
        .lanes(b_source_lanes),
        .shared(b_source_shared),
        .lane_select(located_b_lanes),
        .source_select(located_b_select),
        .lane(b_gathered),
        .shared_field(b_shared)
    );

    wire [29:0] a_remapped;
    wire [29:0] b_remapped;

    field_remap #(
        .ENTROPY(1)
    ) u_remap_a (
        .frame_over_field(located_a_frame_over_field),
        .field_over_frame(located_a_field_over_frame),
        .lane({a_gathered[48:37], a_gathered[27:0]}),
        .remapped(a_remapped)
    );

    field_remap #(
        .ENTROPY(1)
    ) u_remap_b (
        .frame_over_field(located_b_frame_over_field),
        .field_over_frame(located_b_field_over_frame),
        .lane({b_gathered[48:37], b_gathered[27:0]}),
        .remapped(b_remapped)
    );

    // Chroma total_coeff sits in the record as Cb edge 0, Cb edge 1, Cr edge 0, Cr edge 1.
    wire [4:0] a_total = located_chroma ? a_shared[19+5*{located_red, located_a_edge} +: 5] : a_gathered[32:28];
    wire [4:0] b_total = located_chroma ? b_shared[19+5*{located_red, located_b_edge} +: 5] : b_gathered[32:28];

    // REFERENCE CONTEXT
    // CABAC sees no reference index in a skipped, intra or direct-predicted neighbor, although the vector
    // unit stores a derived one there.
    wire a_unreferenced = a_gathered[49] || a_shared[1] || a_shared[2] || a_shared[14];
    wire b_unreferenced = b_gathered[49] || b_shared[1] || b_shared[2] || b_shared[14];
    wire [1:0] a_reference_context = a_unreferenced ? 2'b00 : a_remapped[29:28];
    wire [1:0] b_reference_context = b_unreferenced ? 2'b00 : b_remapped[29:28];

    wire [59:0] a_response = {a_reference_context, a_remapped[27:0], a_gathered[36:33], a_total, a_shared[18:0], located_a_status};
    wire [59:0] b_response = {b_reference_context, b_remapped[27:0], b_gathered[36:33], b_total, b_shared[18:0], located_b_status};

    // RESPONSE BUFFER
    wire       response_pop = response_valid && response_ready;
    wire [2:0]   buffered_count;
    wire       buffer_valid;

    response_buffer #(
        .WIDTH(128)
    ) u_buffer (
        .clock(clock),
        .reset(reset),
        .test_enable(test_enable),
        .push(located_valid),
        .push_data({located_tag, b_response, a_response}),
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
