// MBAFF macroblock-pair scheduler and neighbor-context store of the H.264 decoder.
module mbaff_context #(
    parameter PAIRS = 1
) (
    input          clk,
    input          rst_n,
    input          axi_aclk,
    input          axi_aresetn,

    // PAIR DESCRIPTORS
    input          pair_valid,
    output         pair_ready,
    input  [63:0]  pair_data,

    // ENTROPY DECODER
    input          entropy_req_valid,
    output         entropy_req_ready,
    input  [15:0]  entropy_req_data,
    output         entropy_rsp_valid,
    input          entropy_rsp_ready,
    output [127:0] entropy_rsp_data,
    input          entropy_wb_valid,
    output         entropy_wb_ready,
    input  [95:0]  entropy_wb_data,

    // INTRA PREDICTION
    input          intra_req_valid,
    output         intra_req_ready,
    input  [7:0]   intra_req_data,
    output         intra_rsp_valid,
    input          intra_rsp_ready,
    output [47:0]  intra_rsp_data,
    input          intra_wb_valid,
    output         intra_wb_ready,
    input  [31:0]  intra_wb_data,

    // MOTION VECTOR PREDICTION
    input          vector_req_valid,
    output         vector_req_ready,
    input  [7:0]   vector_req_data,
    output         vector_rsp_valid,
    input          vector_rsp_ready,
    output [191:0] vector_rsp_data,
    input          vector_wb_valid,
    output         vector_wb_ready,
    input  [63:0]  vector_wb_data,

    // HOST
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [11:0]  s_axi_awaddr,
    input  [2:0]   s_axi_awprot,
    input          s_axi_wvalid,
    output         s_axi_wready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    output         s_axi_bvalid,
    input          s_axi_bready,
    output [1:0]   s_axi_bresp,
    input          s_axi_arvalid,
    output         s_axi_arready,
    input  [11:0]  s_axi_araddr,
    input  [2:0]   s_axi_arprot,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,

    // SCAN
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam ENTRIES = PAIRS + 2;
    localparam SLOT_BITS = PAIRS > 2 ? 2 : 1;
    localparam ENTRY_BITS = ENTRIES > 4 ? 3 : 2;

    // Chains are stitched in the layout. Reserved bits and the protection attributes are not read.
    assign scan_out = 16'd0;

    wire unused_inputs = &{scan_in, pair_data[63:28], pair_data[23], pair_data[15], pair_data[7], entropy_req_data[7:6], entropy_wb_data[94:57], intra_req_data[7:6], intra_wb_data[31:19], vector_req_data[7], s_axi_awprot, s_axi_arprot};

    // CORE RESET
    reg core_run;

    always @(posedge clk)
        core_run <= rst_n;

    wire core_reset = !core_run;

    // HOST REGISTERS
    wire        control_enable;
    wire        control_clear;
    wire [1:0]  queued;
    wire [1:0]  in_flight;
    wire        entropy_active;
    wire        reconstruction_active;
    wire [31:0] retired;
    wire [15:0] max_interval;

    axi_registers #(
        .PAIRS(PAIRS)
    ) u_registers (
        .axi_aclk(axi_aclk),
        .axi_aresetn(axi_aresetn),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .core_in_reset(core_reset),
        .in_flight(in_flight),
        .queued(queued),
        .entropy_active(entropy_active),
        .reconstruction_active(reconstruction_active),
        .retired(retired),
        .max_interval(max_interval),
        .control_enable(control_enable),
        .control_clear(control_clear)
    );

    // DESCRIPTOR QUEUE
    wire        queue_valid;
    wire [17:0] queue_head;
    wire        queue_first_row;
    wire        queue_first_column;
    wire        queue_last_column;
    wire        queue_take;

    pair_queue u_queue (
        .clock(clk),
        .reset(core_reset),
        .run(core_run),
        .enable(control_enable),
        .pair_valid(pair_valid),
        .pair_ready(pair_ready),
        .pair_fields({pair_data[27:24], pair_data[22:16], pair_data[14:8], pair_data[6:0]}),
        .take(queue_take),
        .head_valid(queue_valid),
        .head(queue_head),
        .head_first_row(queue_first_row),
        .head_first_column(queue_first_column),
        .head_last_column(queue_last_column),
        .count(queued)
    );

    // SCHEDULER
    wire [2*PAIRS*447-1:0]        slot_rows;
    wire [2*PAIRS*447-1:0]        slot_columns;
    wire [2*ENTRIES*447-1:0]      window_rows;
    wire [893:0]                  left_columns;
    wire                          entropy_ending;
    wire                          intra_ending;
    wire                          vector_ending;
    wire [PAIRS-1:0]              slot_field;
    wire [2*PAIRS-1:0]            slot_skip;
    wire [4*PAIRS-1:0]            slot_available;
    wire [ENTRY_BITS*PAIRS-1:0]   slot_above;
    wire [PAIRS-1:0]              record_clear;
    wire [SLOT_BITS-1:0]          head;
    wire [ENTRIES-1:0]            entry_pending;
    wire [SLOT_BITS*ENTRIES-1:0]  entry_writer;
    wire [2*ENTRIES-1:0]          read_fill;
    wire [2*ENTRIES-1:0]          retire_fill;
    wire                          store_read;
    wire                          store_write;
    wire [7:0]                    store_address;
    wire [2*PAIRS-1:0]            retire_select;
    wire [1:0]                    left_write;
    wire [SLOT_BITS-1:0]          entropy_slot;
    wire                          entropy_bottom;
    wire                          entropy_active_next;
    wire                          intra_active;
    wire                          intra_bottom;
    wire                          intra_active_next;
    wire                          vector_active;
    wire                          vector_bottom;
    wire                          vector_active_next;
    wire [SLOT_BITS-1:0]          reconstruction_slot;
    wire                          reconstruction_frame;
    wire [3:0]                    reconstruction_available;
    wire [ENTRY_BITS-1:0]         reconstruction_above;
    wire [3:0]                    reconstruction_field;
    wire [ENTRIES-1:0]            window_field;

    pair_scheduler #(
        .PAIRS(PAIRS)
    ) u_scheduler (
        .clock(clk),
        .reset(core_reset),
        .queue_valid(queue_valid),
        .queue_head(queue_head),
        .queue_first_row(queue_first_row),
        .queue_first_column(queue_first_column),
        .queue_last_column(queue_last_column),
        .queue_take(queue_take),
        .entropy_ending(entropy_ending),
        .intra_ending(intra_ending),
        .vector_ending(vector_ending),
        .interval_clear(control_clear),
        .slot_field(slot_field),
        .slot_skip(slot_skip),
        .slot_available(slot_available),
        .slot_above(slot_above),
        .record_clear(record_clear),
        .head(head),
        .window_field(window_field),
        .left_field(left_columns[404]),
        .entry_pending(entry_pending),
        .entry_writer(entry_writer),
        .read_fill(read_fill),
        .retire_fill(retire_fill),
        .store_read(store_read),
        .store_write(store_write),
        .store_address(store_address),
        .retire_select(retire_select),
        .left_write(left_write),
        .entropy_active(entropy_active),
        .entropy_slot(entropy_slot),
        .entropy_bottom(entropy_bottom),
        .entropy_active_next(entropy_active_next),
        .intra_active(intra_active),
        .intra_top_done(intra_bottom),
        .intra_active_next(intra_active_next),
        .vector_active(vector_active),
        .vector_top_done(vector_bottom),
        .vector_active_next(vector_active_next),
        .reconstruction_slot(reconstruction_slot),
        .reconstruction_frame(reconstruction_frame),
        .reconstruction_available(reconstruction_available),
        .reconstruction_above(reconstruction_above),
        .reconstruction_field(reconstruction_field),
        .in_flight(in_flight),
        .reconstruction_active(reconstruction_active),
        .retired(retired),
        .max_interval(max_interval)
    );

    // CONTEXT STORAGE
    wire [446:0]             read_word;
    wire [446:0]             retire_word;

    wire                 entropy_write_valid;
    wire [SLOT_BITS-1:0] entropy_write_slot;
    wire                 entropy_write_bottom;
    wire [57:0]          entropy_write_word;
    wire                 intra_write_valid;
    wire                 intra_write_bottom;
    wire [17:0]          intra_write_word;
    wire                 vector_write_valid;
    wire                 vector_write_bottom;
    wire [3:0]           vector_write_block;
    wire [63:0]          vector_write_word;

    genvar s;
    generate
        for (s = 0; s < PAIRS; s = s + 1) begin : slot
            pair_record #(
                .SLOT(s),
                .SLOT_BITS(SLOT_BITS)
            ) u_record (
                .clock(clk),
                .test_enable(scan_en),
                .clear(record_clear[s]),
                .field(slot_field[s]),
                .skip(slot_skip[2*s +: 2]),
                .entropy_valid(entropy_write_valid),
                .entropy_slot(entropy_write_slot),
                .entropy_bottom(entropy_write_bottom),
                .entropy_word(entropy_write_word),
                .intra_valid(intra_write_valid),
                .intra_slot(reconstruction_slot),
                .intra_bottom(intra_write_bottom),
                .intra_word(intra_write_word),
                .vector_valid(vector_write_valid),
                .vector_slot(reconstruction_slot),
                .vector_bottom(vector_write_bottom),
                .vector_block(vector_write_block),
                .vector_word(vector_write_word),
                .rows(slot_rows[2*447*s +: 894]),
                .columns(slot_columns[2*447*s +: 894])
            );
        end
    endgenerate

    line_store #(
        .PAIRS(PAIRS)
    ) u_line_store (
        .clock(clk),
        .test_enable(scan_en),
        .read(store_read),
        .write(store_write),
        .address(store_address),
        .select(retire_select),
        .slot_rows(slot_rows),
        .read_word(read_word),
        .write_word(retire_word)
    );

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : window_flag
            assign window_field[e] = window_rows[2*447*e+404];
        end
    endgenerate

    above_window #(
        .ENTRIES(ENTRIES)
    ) u_window (
        .clock(clk),
        .test_enable(scan_en),
        .read_fill(read_fill),
        .retire_fill(retire_fill),
        .read_word(read_word),
        .retire_word(retire_word),
        .rows(window_rows)
    );

    left_column #(
        .PAIRS(PAIRS)
    ) u_left (
        .clock(clk),
        .test_enable(scan_en),
        .write(left_write),
        .select(retire_select),
        .slot_columns(slot_columns),
        .columns(left_columns)
    );

    // UNIT PORTS
    entropy_port #(
        .PAIRS(PAIRS)
    ) u_entropy (
        .clock(clk),
        .reset(core_reset),
        .run(core_run),
        .test_enable(scan_en),
        .request_valid(entropy_req_valid),
        .request_ready(entropy_req_ready),
        .request_word({entropy_req_data[15:8], entropy_req_data[5:0]}),
        .response_valid(entropy_rsp_valid),
        .response_ready(entropy_rsp_ready),
        .response_data(entropy_rsp_data),
        .writeback_valid(entropy_wb_valid),
        .writeback_ready(entropy_wb_ready),
        .writeback_word({entropy_wb_data[95], entropy_wb_data[56:0]}),
        .current_active(entropy_active),
        .current_slot(entropy_slot),
        .current_bottom(entropy_bottom),
        .current_active_next(entropy_active_next),
        .ending(entropy_ending),
        .head(head),
        .slot_field(slot_field),
        .slot_available(slot_available),
        .slot_above(slot_above),
        .entry_pending(entry_pending),
        .entry_writer(entry_writer),
        .window_rows(window_rows),
        .left_columns(left_columns),
        .slot_rows(slot_rows),
        .slot_columns(slot_columns),
        .write_valid(entropy_write_valid),
        .write_slot(entropy_write_slot),
        .write_bottom(entropy_write_bottom),
        .write_word(entropy_write_word)
    );

    intra_port #(
        .PAIRS(PAIRS)
    ) u_intra (
        .clock(clk),
        .reset(core_reset),
        .run(core_run),
        .test_enable(scan_en),
        .request_valid(intra_req_valid),
        .request_ready(intra_req_ready),
        .request_word(intra_req_data[5:0]),
        .response_valid(intra_rsp_valid),
        .response_ready(intra_rsp_ready),
        .response_data(intra_rsp_data),
        .writeback_valid(intra_wb_valid),
        .writeback_ready(intra_wb_ready),
        .writeback_word(intra_wb_data[18:0]),
        .current_active(intra_active),
        .current_bottom(intra_bottom),
        .current_active_next(intra_active_next),
        .ending(intra_ending),
        .pair_slot(reconstruction_slot),
        .pair_frame(reconstruction_frame),
        .pair_available(reconstruction_available),
        .pair_above(reconstruction_above),
        .pair_field(reconstruction_field),
        .window_rows(window_rows),
        .left_columns(left_columns),
        .slot_rows(slot_rows),
        .write_valid(intra_write_valid),
        .write_bottom(intra_write_bottom),
        .write_word(intra_write_word)
    );

    vector_port #(
        .PAIRS(PAIRS)
    ) u_vector (
        .clock(clk),
        .reset(core_reset),
        .run(core_run),
        .test_enable(scan_en),
        .request_valid(vector_req_valid),
        .request_ready(vector_req_ready),
        .request_word(vector_req_data[6:0]),
        .response_valid(vector_rsp_valid),
        .response_ready(vector_rsp_ready),
        .response_data(vector_rsp_data),
        .writeback_valid(vector_wb_valid),
        .writeback_ready(vector_wb_ready),
        .writeback_word(vector_wb_data),
        .current_active(vector_active),
        .current_bottom(vector_bottom),
        .current_active_next(vector_active_next),
        .ending(vector_ending),
        .pair_slot(reconstruction_slot),
        .pair_frame(reconstruction_frame),
        .pair_available(reconstruction_available),
        .pair_above(reconstruction_above),
        .pair_field(reconstruction_field),
        .window_rows(window_rows),
        .left_columns(left_columns),
        .slot_rows(slot_rows),
        .write_valid(vector_write_valid),
        .write_bottom(vector_write_bottom),
        .write_block(vector_write_block),
        .write_word(vector_write_word)
    );

endmodule
