// Four-entry response queue whose head register drives the port.
module response_buffer #(
    parameter WIDTH = 8
) (
    input                  clock,
    input                  reset,
    input                  test_enable,
    input                  push,
    input      [WIDTH-1:0] push_data,
    input                  pop,
    output reg             valid,
    output reg [WIDTH-1:0] data,
    output           [2:0] count
);

    // WAITING ENTRIES
    // The head's input selects come straight from flops, because each drives the whole width.
    reg [1:0] waiting;                   // entries behind the head
    reg       waiting_none;
    reg [2:0] read_select;               // one-hot, oldest waiting entry
    reg [2:0] write_select;              // one-hot, next free entry

    wire head_free = !valid || pop;
    wire load_head = head_free && (!waiting_none || push);
    wire take_waiting = head_free && !waiting_none;
    wire push_waiting = push && !(head_free && waiting_none);

    wire [1:0] waiting_next = waiting + {1'b0, push_waiting} - {1'b0, take_waiting};
    wire valid_next = (valid && !pop) || load_head;

    assign count = {1'b0, waiting} + {2'b00, valid};

    always @(posedge clock) begin
        if (reset) begin
            valid <= 1'b0;
            waiting <= 2'd0;
            waiting_none <= 1'b1;
            read_select <= 3'b001;
            write_select <= 3'b001;
        end else begin
            valid <= valid_next;
            waiting <= waiting_next;
            waiting_none <= waiting_next == 2'd0;
            if (take_waiting)
                read_select <= {read_select[1:0], read_select[2]};
            if (push_waiting)
                write_select <= {write_select[1:0], write_select[2]};
        end
    end

    // ENTRY STORAGE
    wire [3*WIDTH-1:0] entries;
    wire [2:0]         entry_clock;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : store
            reg [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clock(clock),
                .enable(push_waiting && write_select[i]),
                .test_enable(test_enable),
                .gated_clock(entry_clock[i])
            );

            always @(posedge entry_clock[i])
                entry <= push_data;

            assign entries[i*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // HEAD
    wire head_clock;

    clock_gate u_head_gate (
        .clock(clock),
        .enable(load_head),
        .test_enable(test_enable),
        .gated_clock(head_clock)
    );

    always @(posedge head_clock)
        data <= waiting_none ? push_data : ({WIDTH{read_select[0]}} & entries[0 +: WIDTH]) | ({WIDTH{read_select[1]}} & entries[WIDTH +: WIDTH]) | ({WIDTH{read_select[2]}} & entries[2*WIDTH +: WIDTH]);

endmodule
