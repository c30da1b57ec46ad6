// Two-entry descriptor queue at the pair port.
module pair_queue (
    input             clock,
    input             reset,
    input             run,
    input             enable,           // CONTROL.enable, from the host clock domain
    input             pair_valid,
    output            pair_ready,
    input      [24:0] pair_fields,      // bottom_skip, top_skip, slice_first, field, width_m1, row, column
    input             take,
    output reg        head_valid,
    output reg [17:0] head,            // bottom_skip, top_skip, slice_first, field, width_m1, column
    output reg        head_first_row,
    output reg        head_first_column,
    output reg        head_last_column,
    output     [1:0]  count
);

    // A descriptor lands in the arrival register and moves to the head, where its position in the
    // picture is decoded once for the scheduler.
    reg        ready;
    reg        arrival_valid;
    reg [24:0] arrival;

    assign pair_ready = ready && run;
    assign count = {1'b0, arrival_valid} + {1'b0, head_valid};

    wire accept = pair_valid && pair_ready;
    wire move = arrival_valid && (!head_valid || take);
    wire arrival_valid_next = accept || (arrival_valid && !move);
    wire head_valid_next = move || (head_valid && !take);

    // CONTROL
    always @(posedge clock) begin
        if (reset) begin
            ready <= 1'b0;
            arrival_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            ready <= enable && !(arrival_valid_next && head_valid_next);
            arrival_valid <= arrival_valid_next;
            head_valid <= head_valid_next;
        end
    end

    // ENTRIES
    always @(posedge clock) begin
        if (accept)
            arrival <= pair_fields;
        if (move) begin
            head <= {arrival[24:14], arrival[6:0]};
            head_first_row <= arrival[13:7] == 7'd0;
            head_first_column <= arrival[6:0] == 7'd0;
            head_last_column <= arrival[6:0] == arrival[20:14];
        end
    end

endmodule
