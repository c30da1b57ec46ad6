// Admits pairs into slots, runs their entropy and reconstruction phases and retires them in order.
module pair_scheduler #(
    parameter PAIRS = 2,
    parameter ENTRIES = PAIRS + 2,                  // derived
    parameter SLOT_BITS = PAIRS > 2 ? 2 : 1,        // derived
    parameter ENTRY_BITS = ENTRIES > 4 ? 3 : 2      // derived
) (
    input                             clock,
    input                             reset,

    // DESCRIPTOR QUEUE
    input                             queue_valid,
    input      [17:0]                 queue_head,
    input                             queue_first_row,
    input                             queue_first_column,
    input                             queue_last_column,
    output                            queue_take,

    // UNIT PROGRESS
    input                             entropy_ending,
    input                             intra_ending,
    input                             vector_ending,
    input                             interval_clear,    // CONTROL.clear, from the host clock domain

    // SLOTS
    output reg [PAIRS-1:0]            slot_field,
    output reg [2*PAIRS-1:0]          slot_skip,
    output reg [4*PAIRS-1:0]          slot_available,    // A, B, C, D from bit 0
    output reg [ENTRY_BITS*PAIRS-1:0] slot_above,
    output reg [PAIRS-1:0]            record_clear,
    output reg [SLOT_BITS-1:0]        head,

    // ABOVE WINDOW
    input      [ENTRIES-1:0]          window_field,      // entry holds a field pair
    input                             left_field,
    output reg [ENTRIES-1:0]          entry_pending,
    output reg [SLOT_BITS*ENTRIES-1:0] entry_writer,
    output     [2*ENTRIES-1:0]        read_fill,
    output     [2*ENTRIES-1:0]        retire_fill,

    // LINE STORE AND LEFT COLUMN
    output                            store_read,
    output                            store_write,
    output     [7:0]                  store_address,
    output     [2*PAIRS-1:0]          retire_select,
    output     [1:0]                  left_write,

    // CURRENT MACROBLOCKS
    output reg                        entropy_active,
    output reg [SLOT_BITS-1:0]        entropy_slot,
    output                            entropy_bottom,
    output                            entropy_active_next,
    output reg                        intra_active,
    output reg                        intra_top_done,
    output                            intra_active_next,
    output reg                        vector_active,
    output reg                        vector_top_done,
    output                            vector_active_next,

    // RECONSTRUCTION PAIR CONTEXT
    output reg [SLOT_BITS-1:0]        reconstruction_slot,
    output reg                        reconstruction_frame,
    output reg [3:0]                  reconstruction_available,
    output reg [ENTRY_BITS-1:0]       reconstruction_above,
    output reg [3:0]                  reconstruction_field,    // pairs A, B, C, D

    // STATUS
    output reg [1:0]                  in_flight,
    output reg                        reconstruction_active,
    output reg [31:0]                 retired,
    output reg [15:0]                 max_interval
);

    // DESCRIPTOR
    wire [6:0] column = queue_head[6:0];
    wire [6:0] width_m1 = queue_head[13:7];
    wire       pair_field = queue_head[14];
    wire       slice_first = queue_head[15];
    wire [1:0] pair_skip = queue_head[17:16];

    wire first_row = queue_first_row;
    wire first_column = queue_first_column;
    wire last_column = queue_last_column;
    wire picture_start = first_row && first_column;

    // RING ARITHMETIC
    localparam integer SLOTS = PAIRS;
    localparam integer ENTRY_LIMIT = ENTRIES;
    localparam integer ENTRY_BACK = ENTRIES - 1;

    function automatic [SLOT_BITS-1:0] slot_step;
        input [SLOT_BITS-1:0] slot;
        input [2:0]           steps;
        reg   [3:0]           sum;
        begin
            sum = {{(4-SLOT_BITS){1'b0}}, slot} + {1'b0, steps};
            sum = sum % SLOTS[3:0];
            slot_step = sum[SLOT_BITS-1:0];
        end
    endfunction

    function automatic [ENTRY_BITS-1:0] entry_step;
        input [ENTRY_BITS-1:0] entry;
        input [2:0]            steps;
        reg   [3:0]            sum;
        begin
            sum = {{(4-ENTRY_BITS){1'b0}}, entry} + {1'b0, steps};
            sum = sum % ENTRY_LIMIT[3:0];
            entry_step = sum[ENTRY_BITS-1:0];
        end
    endfunction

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

    // SLOT RING
    // Slots are taken in ring order from the head, so age order is ring order.
    wire [SLOT_BITS-1:0] tail = slot_step(head, {1'b0, in_flight});

    // SLICE DISTANCE
    // distance is the pair address minus the slice start. The neighbor pair k places back is in the
    // slice when distance >= k. The increments are taken a cycle ahead, because admissions are at
    // least two cycles apart, so admission itself only selects.
    reg        [13:0] last_address;
    reg        [13:0] following_address;
    reg        [14:0] slice_back;           // minus the slice start
    reg signed [14:0] distance;
    reg signed [14:0] following_distance;

    always @(posedge clock) begin
        following_address <= last_address + 14'd1;
        following_distance <= distance + 15'sd1;
    end

    wire        [13:0] address = picture_start ? 14'd0 : following_address;
    wire signed [14:0] distance_next = slice_first ? 15'd0 : picture_start ? slice_back : following_distance;

    // WINDOW ALLOCATION
    // The first pair of a row takes columns 0 and 1 of the row above, any other pair its above-right
    // column. A column's writer is the pair width (column 0) or width - 1 places back, and still in
    // flight when that is no more than the pairs in flight.
    reg [ENTRY_BITS-1:0] entry_first;
    reg [2:0]            entry_count;

    wire [ENTRY_BITS-1:0] allocate = entry_step(entry_first, entry_count);
    wire [ENTRY_BITS-1:0] allocate_next = entry_step(allocate, 3'd1);
    wire [ENTRY_BITS-1:0] allocate_last = entry_step(allocate, ENTRY_BACK[2:0]);

    wire [1:0] need = first_row ? 2'd0 : first_column ? (last_column ? 2'd1 : 2'd2) : (last_column ? 2'd0 : 2'd1);
    wire [7:0] first_back = first_column ? {1'b0, width_m1} + 8'd1 : {1'b0, width_m1};
    wire first_in_flight = first_back <= {6'd0, in_flight};
    wire second_in_flight = width_m1 <= {5'd0, in_flight};
    wire [SLOT_BITS-1:0] first_writer = slot_step(head, {1'b0, in_flight} - first_back[2:0]);
    wire [SLOT_BITS-1:0] second_writer = slot_step(head, {1'b0, in_flight} - width_m1[2:0]);
    wire [1:0] frees = first_row ? 2'd0 : {1'b0, !first_column} + {1'b0, last_column};

    // SEQUENCER
    // One line-store job runs at a time: the reads of an admitted pair's columns or the two writes
    // of a retiring pair, so a read and a write never meet.
    reg                  job_read_top;
    reg                  job_read_bottom;
    reg                  job_retire_top;
    reg                  job_retire_bottom;
    reg [6:0]            store_column;
    reg [ENTRY_BITS-1:0] read_entry;
    reg                  read_second;

    wire idle = !job_read_top && !job_read_bottom && !job_retire_top && !job_retire_bottom;
    wire retire_end = job_retire_bottom;

    // RECONSTRUCTION PROGRESS
    reg intra_bottom_done;
    reg vector_bottom_done;

    wire intra_top_after = intra_top_done || intra_ending;
    wire intra_bottom_after = intra_bottom_done || (intra_ending && intra_top_done);
    wire vector_top_after = vector_top_done || vector_ending;
    wire vector_bottom_after = vector_bottom_done || (vector_ending && vector_top_done);
    wire retire_wanted = reconstruction_active && intra_bottom_done && vector_bottom_done;

    // ADMISSION
    // A pair is admitted in two cycles, the decision and then the writes, which keeps the fanout of
    // the writes behind a flop. A request located in the cycle before a retirement ends can still
    // read the retired pair's slot two cycles later, and the slot's flags only change after that.
    reg admitting;

    wire admit_ready = queue_valid && in_flight != SLOTS[1:0] && idle && !admitting && !retire_wanted && entry_count + {1'b0, need} <= ENTRY_LIMIT[2:0];
    wire admit = admitting;
    wire retire_start = idle && retire_wanted && !admitting;

    always @(posedge clock) begin
        if (reset)
            admitting <= 1'b0;
        else
            admitting <= admit_ready;
    end

    assign queue_take = admit;

    // PER-SLOT STATE
    reg [PAIRS-1:0]   slot_valid;
    reg [PAIRS-1:0]   slot_has_above;
    reg [PAIRS-1:0]   slot_has_above_right;
    reg [PAIRS-1:0]   slot_has_above_left;
    reg [2*PAIRS-1:0] slot_frees;
    reg [7*PAIRS-1:0] slot_column;
    reg [PAIRS-1:0]   entropy_top_done;
    reg [PAIRS-1:0]   entropy_bottom_done;
    reg [ENTRIES-1:0] entry_filled;

    always @(posedge clock) begin : slot_control
        integer s;

        if (reset) begin
            slot_valid <= {PAIRS{1'b0}};
            record_clear <= {PAIRS{1'b0}};
        end else begin
            for (s = 0; s < PAIRS; s = s + 1) begin
                record_clear[s] <= admit && tail == s[SLOT_BITS-1:0];
                if (admit && tail == s[SLOT_BITS-1:0])
                    slot_valid[s] <= 1'b1;
                else if (retire_end && head == s[SLOT_BITS-1:0])
                    slot_valid[s] <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin : slot_state
        integer s;

        for (s = 0; s < PAIRS; s = s + 1) begin
            if (admit && tail == s[SLOT_BITS-1:0]) begin
                slot_field[s] <= pair_field;
                slot_skip[2*s +: 2] <= pair_skip;
                slot_column[7*s +: 7] <= column;
                slot_above[ENTRY_BITS*s +: ENTRY_BITS] <= first_column ? allocate : allocate_last;
                slot_has_above[s] <= !first_row;
                slot_has_above_right[s] <= !first_row && !last_column;
                slot_has_above_left[s] <= !first_row && !first_column;
                slot_frees[2*s +: 2] <= frees;
            end
        end
    end

    // ENTROPY PROGRESS
    // A skipped macroblock has no entropy transfers, so its phase is done on admission.
    always @(posedge clock) begin : entropy_state
        integer s;

        for (s = 0; s < PAIRS; s = s + 1) begin
            if (admit && tail == s[SLOT_BITS-1:0]) begin
                entropy_top_done[s] <= pair_skip[0];
                entropy_bottom_done[s] <= pair_skip[1];
            end else if (entropy_ending && entropy_slot == s[SLOT_BITS-1:0]) begin
                if (entropy_bottom)
                    entropy_bottom_done[s] <= 1'b1;
                else
                    entropy_top_done[s] <= 1'b1;
            end
        end
    end

    // HEAD PAIR
    reg [1:0]            head_frees;
    reg [6:0]            head_column;
    reg [ENTRY_BITS-1:0] head_above;
    reg [3:0]            head_available;

    always @* begin : head_select
        integer s;

        head_frees = slot_frees[1:0];
        head_column = slot_column[6:0];
        head_above = slot_above[ENTRY_BITS-1:0];
        head_available = slot_available[3:0];
        for (s = 1; s < PAIRS; s = s + 1) begin
            if (head == s[SLOT_BITS-1:0]) begin
                head_frees = slot_frees[2*s +: 2];
                head_column = slot_column[7*s +: 7];
                head_above = slot_above[ENTRY_BITS*s +: ENTRY_BITS];
                head_available = slot_available[4*s +: 4];
            end
        end
    end

    // PICTURE POSITION
    // Minus the next address is the complement of the last one.
    always @(posedge clock) begin
        if (reset) begin
            last_address <= 14'd0;
            slice_back <= 15'd0;
            distance <= 15'sd0;
        end else if (admit) begin
            last_address <= address;
            if (slice_first)
                slice_back <= picture_start ? 15'd0 : {1'b1, ~last_address};
            distance <= distance_next;
        end
    end

    // AVAILABILITY
    // The neighbor pairs' availability is written in the cycle after admission, from the stored
    // distance, which keeps the carry chains out of the admission path. No request reads it before.
    reg       admitted_first_column;
    reg [6:0] admitted_width_m1;

    always @(posedge clock) begin
        admitted_first_column <= first_column;
        admitted_width_m1 <= width_m1;
    end

    wire signed [14:0] above_back = {8'd0, admitted_width_m1};
    wire left_in_slice = !admitted_first_column && distance > 15'sd0;
    wire above_in_slice = distance > above_back;
    wire above_right_in_slice = distance >= above_back;
    wire above_left_in_slice = distance > above_back + 15'sd1;

    always @(posedge clock) begin : availability_state
        integer s;

        for (s = 0; s < PAIRS; s = s + 1) begin
            if (record_clear[s])
                slot_available[4*s +: 4] <= {slot_has_above_left[s] && above_left_in_slice, slot_has_above_right[s] && above_right_in_slice, slot_has_above[s] && above_in_slice, left_in_slice};
        end
    end

    // SLOT POINTERS
    always @(posedge clock) begin
        if (reset) begin
            head <= {SLOT_BITS{1'b0}};
            in_flight <= 2'd0;
        end else if (admit) begin
            in_flight <= in_flight + 2'd1;
        end else if (retire_end) begin
            head <= slot_step(head, 3'd1);
            in_flight <= in_flight - 2'd1;
        end
    end

    // WINDOW ENTRIES
    reg                  read_stage_valid;
    reg [ENTRY_BITS-1:0] read_stage_entry;
    reg                  read_stage_bottom;
    reg                  fill_valid;
    reg [ENTRY_BITS-1:0] fill_entry;
    reg                  fill_bottom;

    wire [ENTRY_BITS-1:0] free_second = entry_step(entry_first, 3'd1);

    always @(posedge clock) begin : entry_state
        integer e;

        if (reset) begin
            entry_first <= {ENTRY_BITS{1'b0}};
            entry_count <= 3'd0;
            entry_pending <= {ENTRIES{1'b0}};
            entry_filled <= {ENTRIES{1'b0}};
        end else begin
            if (admit)
                entry_count <= entry_count + {1'b0, need};
            else if (retire_end) begin
                entry_first <= entry_step(entry_first, {1'b0, head_frees});
                entry_count <= entry_count - {1'b0, head_frees};
            end
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (admit && need != 2'd0 && allocate == e[ENTRY_BITS-1:0]) begin
                    entry_pending[e] <= first_in_flight;
                    entry_filled[e] <= 1'b0;
                end else if (admit && need == 2'd2 && allocate_next == e[ENTRY_BITS-1:0]) begin
                    entry_pending[e] <= second_in_flight;
                    entry_filled[e] <= 1'b0;
                end else if (retire_end && entry_pending[e] && entry_writer[SLOT_BITS*e +: SLOT_BITS] == head) begin
                    entry_pending[e] <= 1'b0;
                    entry_filled[e] <= 1'b1;
                end else if (retire_end && head_frees != 2'd0 && entry_first == e[ENTRY_BITS-1:0]) begin
                    entry_filled[e] <= 1'b0;
                end else if (retire_end && head_frees == 2'd2 && free_second == e[ENTRY_BITS-1:0]) begin
                    entry_filled[e] <= 1'b0;
                end else if (fill_valid && fill_bottom && fill_entry == e[ENTRY_BITS-1:0]) begin
                    entry_filled[e] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clock) begin : entry_writers
        integer e;

        for (e = 0; e < ENTRIES; e = e + 1) begin
            if (admit && need != 2'd0 && allocate == e[ENTRY_BITS-1:0])
                entry_writer[SLOT_BITS*e +: SLOT_BITS] <= first_writer;
            else if (admit && need == 2'd2 && allocate_next == e[ENTRY_BITS-1:0])
                entry_writer[SLOT_BITS*e +: SLOT_BITS] <= second_writer;
        end
    end

    // JOBS
    wire head_done = slot_flag(slot_valid, head) && slot_flag(entropy_top_done, head) && slot_flag(entropy_bottom_done, head);
    wire read_first = need != 2'd0 && !first_in_flight;

    always @(posedge clock) begin
        if (reset) begin
            job_read_top <= 1'b0;
            job_read_bottom <= 1'b0;
            job_retire_top <= 1'b0;
            job_retire_bottom <= 1'b0;
            read_second <= 1'b0;
        end else begin
            job_read_top <= (admit && read_first) || (job_read_bottom && read_second);
            job_read_bottom <= job_read_top;
            job_retire_top <= retire_start;
            job_retire_bottom <= job_retire_top;
            if (admit)
                read_second <= need == 2'd2 && !second_in_flight;
            else if (job_read_bottom)
                read_second <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (retire_start)
            store_column <= head_column;
        else if (admit)
            store_column <= first_column ? 7'd0 : column + 7'd1;
        else if (job_read_bottom)
            store_column <= store_column + 7'd1;
        if (admit)
            read_entry <= allocate;
        else if (job_read_bottom)
            read_entry <= entry_step(read_entry, 3'd1);
    end

    // READ RETURN
    // Data leave the macros one cycle after the read and the capture flops one cycle later.
    always @(posedge clock) begin
        if (reset) begin
            read_stage_valid <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            read_stage_valid <= job_read_top || job_read_bottom;
            fill_valid <= read_stage_valid;
        end
    end

    always @(posedge clock) begin
        read_stage_entry <= read_entry;
        read_stage_bottom <= job_read_bottom;
        fill_entry <= read_stage_entry;
        fill_bottom <= read_stage_bottom;
    end

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : window_control
            localparam integer ENTRY = i;

            wire writer_retiring = entry_pending[i] && entry_writer[SLOT_BITS*i +: SLOT_BITS] == head;

            assign read_fill[2*i] = fill_valid && !fill_bottom && fill_entry == ENTRY[ENTRY_BITS-1:0];
            assign read_fill[2*i+1] = fill_valid && fill_bottom && fill_entry == ENTRY[ENTRY_BITS-1:0];
            assign retire_fill[2*i] = job_retire_top && writer_retiring;
            assign retire_fill[2*i+1] = job_retire_bottom && writer_retiring;
        end

        for (i = 0; i < PAIRS; i = i + 1) begin : retire_control
            localparam integer SLOT = i;

            assign retire_select[2*i] = job_retire_top && head == SLOT[SLOT_BITS-1:0];
            assign retire_select[2*i+1] = job_retire_bottom && head == SLOT[SLOT_BITS-1:0];
        end
    endgenerate

    assign store_read = job_read_top || job_read_bottom;
    assign store_write = job_retire_top || job_retire_bottom;
    assign store_address = {store_column, job_read_bottom || job_retire_bottom};
    assign left_write = {job_retire_bottom, job_retire_top};

    // RECONSTRUCTION
    // The window holds the columns of the row above in order, so the above-right and above-left
    // columns sit in the entries after and before the above column.
    wire [ENTRY_BITS-1:0] head_above_right = entry_step(head_above, 3'd1);
    wire [ENTRY_BITS-1:0] head_above_left = entry_step(head_above, ENTRY_BACK[2:0]);
    wire head_window_ready = (!slot_flag(slot_has_above, head) || entry_flag(entry_filled, head_above)) && (!slot_flag(slot_has_above_right, head) || entry_flag(entry_filled, head_above_right)) && (!slot_flag(slot_has_above_left, head) || entry_flag(entry_filled, head_above_left));

    always @(posedge clock) begin
        if (reset) begin
            reconstruction_active <= 1'b0;
            intra_top_done <= 1'b0;
            intra_bottom_done <= 1'b0;
            vector_top_done <= 1'b0;
            vector_bottom_done <= 1'b0;
        end else if (retire_end) begin
            reconstruction_active <= 1'b0;
            intra_top_done <= 1'b0;
            intra_bottom_done <= 1'b0;
            vector_top_done <= 1'b0;
            vector_bottom_done <= 1'b0;
        end else begin
            if (head_done && head_window_ready)
                reconstruction_active <= 1'b1;
            intra_top_done <= intra_top_after;
            intra_bottom_done <= intra_bottom_after;
            vector_top_done <= vector_top_after;
            vector_bottom_done <= vector_bottom_after;
        end
    end

    // The reconstruction ports take the head pair's context one cycle after a request, as if it
    // came with the request. It does not change while the pair is reconstructed.
    always @(posedge clock) begin
        reconstruction_slot <= head;
        reconstruction_frame <= !slot_flag(slot_field, head);
        reconstruction_available <= head_available;
        reconstruction_above <= head_above;
        reconstruction_field <= {entry_flag(window_field, head_above_left), entry_flag(window_field, head_above_right), entry_flag(window_field, head_above), left_field};
    end

    // CURRENT MACROBLOCKS
    // The current-macroblock registers follow a macroblock's ending write-back at the next edge,
    // and other events one cycle later.
    assign intra_active_next = reconstruction_active && !intra_bottom_after;
    assign vector_active_next = reconstruction_active && !vector_bottom_after;

    // The entropy pair is the oldest with its phase incomplete. An ending write-back keeps it, or
    // moves on to the oldest after it when that completes the pair, so the taken write-back only
    // steers the last select.
    reg [PAIRS-1:0]     entropy_incomplete;
    reg [PAIRS-1:0]     above_ready;
    reg                 entropy_found;
    reg [SLOT_BITS-1:0] entropy_pick;
    reg                 later_found;
    reg [SLOT_BITS-1:0] later_pick;

    always @* begin : entropy_search
        integer s;
        integer age;

        for (s = 0; s < PAIRS; s = s + 1) begin
            entropy_incomplete[s] = slot_valid[s] && !(entropy_top_done[s] && entropy_bottom_done[s]);
            above_ready[s] = !slot_has_above[s] || entry_flag(entry_filled, slot_above[ENTRY_BITS*s +: ENTRY_BITS]) || entry_flag(entry_pending, slot_above[ENTRY_BITS*s +: ENTRY_BITS]);
        end
        entropy_found = 1'b0;
        entropy_pick = head;
        later_found = 1'b0;
        later_pick = head;
        for (age = PAIRS - 1; age >= 0; age = age - 1) begin
            if (entropy_incomplete[slot_step(head, age[2:0])]) begin
                entropy_found = 1'b1;
                entropy_pick = slot_step(head, age[2:0]);
            end
            if (entropy_incomplete[slot_step(head, age[2:0])] && slot_step(head, age[2:0]) != entropy_slot) begin
                later_found = 1'b1;
                later_pick = slot_step(head, age[2:0]);
            end
        end
    end

    wire entropy_completes = entropy_bottom || slot_flag(entropy_bottom_done, entropy_slot);
    wire entropy_moves = entropy_ending && entropy_completes;

    assign entropy_active_next = entropy_ending ? (!entropy_completes || (later_found && slot_flag(above_ready, later_pick))) : (entropy_found && slot_flag(above_ready, entropy_pick));
    assign entropy_bottom = slot_flag(entropy_top_done, entropy_slot);

    always @(posedge clock) begin
        if (reset) begin
            entropy_active <= 1'b0;
            intra_active <= 1'b0;
            vector_active <= 1'b0;
        end else begin
            entropy_active <= entropy_active_next;
            intra_active <= intra_active_next;
            vector_active <= vector_active_next;
        end
    end

    always @(posedge clock)
        entropy_slot <= entropy_moves ? later_pick : entropy_pick;

    // RETIREMENT COUNTERS
    // A pair counts as retired when its last reconstruction write-back is taken, whatever the
    // line-store sequencer is doing. The carry into the upper half of the retired count is
    // registered a cycle ahead, which holds the incrementers to 16 bits; retirements are always
    // more than a cycle apart.
    reg        retirement;
    reg        retired_once;
    reg        lower_full;
    reg [15:0] since_retirement;

    always @(posedge clock) begin
        if (reset) begin
            retirement <= 1'b0;
            retired_once <= 1'b0;
            retired <= 32'd0;
            lower_full <= 1'b0;
            since_retirement <= 16'd0;
            max_interval <= 16'd0;
        end else begin
            retirement <= reconstruction_active && !(intra_bottom_done && vector_bottom_done) && intra_bottom_after && vector_bottom_after;
            lower_full <= retired[15:0] == 16'hffff;
            if (retirement) begin
                retired_once <= 1'b1;
                retired[15:0] <= retired[15:0] + 16'd1;
                if (lower_full)
                    retired[31:16] <= retired[31:16] + 16'd1;
                since_retirement <= 16'd1;
            end else if (since_retirement != 16'hffff) begin
                since_retirement <= since_retirement + 16'd1;
            end
            if (interval_clear)
                max_interval <= 16'd0;
            else if (retirement && retired_once && since_retirement > max_interval)
                max_interval <= since_retirement;
        end
    end

endmodule
