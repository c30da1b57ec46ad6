// Metal revision 1.3 as gates of the spare-cluster kinds, for mapping onto the spares of a routed layout.
module mend_change (
    input        clk,               // the spare flop's own clock, its group opened
    input        tie_high,
    input        core_run,
    input        move,              // a descriptor moves to the queue head
    input  [6:0] column,            // arrival register
    input  [6:0] width_m1,          // arrival register
    input        row_zero,          // arrival row == 0, the old input of head_first_row
    input        first_row,         // head_first_row
    input        last_column,       // head_last_column
    output       first_row_next,
    output       first_column_next,
    output       last_column_next,
    input        frame,             // the reconstruction pair is a frame pair
    input        field_a,           // pair A is a field pair
    input        intra_bottom,
    input        intra_top_1,       // old inputs of the intra D lanes of block row 1
    input        intra_bottom_1,
    output       intra_top_1_next,
    output       intra_bottom_1_next,
    input        vector_bottom,
    input        vector_top_1,      // old inputs of the vector D lanes of block row 1, list 0
    input        vector_bottom_1,
    input        vector_top_5,      // the same for list 1
    input        vector_bottom_5,
    output       vector_top_1_next,
    output       vector_bottom_1_next,
    output       vector_top_5_next,
    output       vector_bottom_5_next
);

    // STARTED REGISTER
    wire started;
    wire started_next_n;
    wire started_next;

    sg13g2_o21ai_1 u_started_next_n (.A1(move), .A2(started), .B1(core_run), .Y(started_next_n));
    sg13g2_inv_1 u_started_next (.A(started_next_n), .Y(started_next));
    sg13g2_sdfrbpq_1 u_started (.CLK(clk), .D(started_next), .RESET_B(tie_high), .Q(started));

    // ROW START
    wire last_column_n;

    sg13g2_inv_1 u_last_column_n (.A(last_column), .Y(last_column_n));
    sg13g2_nand2_1 u_row_start (.A(started), .B(last_column_n), .Y(first_column_next));
    sg13g2_mux2_1 u_first_row (.S(first_column_next), .A0(first_row), .A1(row_zero), .X(first_row_next));

    // ROW END
    // column >= width_m1 from the bottom bit up: where two bits differ the column's bit decides, and equal bits
    // pass the result of the bits below.
    wire [6:1] equal;
    wire       column_0_n;
    wire [6:0] at_or_past;

    sg13g2_xnor2_1 u_equal_1 (.A(column[1]), .B(width_m1[1]), .Y(equal[1]));
    sg13g2_xnor2_1 u_equal_2 (.A(column[2]), .B(width_m1[2]), .Y(equal[2]));
    sg13g2_xnor2_1 u_equal_3 (.A(column[3]), .B(width_m1[3]), .Y(equal[3]));
    sg13g2_xnor2_1 u_equal_4 (.A(column[4]), .B(width_m1[4]), .Y(equal[4]));
    sg13g2_xnor2_1 u_equal_5 (.A(column[5]), .B(width_m1[5]), .Y(equal[5]));
    sg13g2_xnor2_1 u_equal_6 (.A(column[6]), .B(width_m1[6]), .Y(equal[6]));

    sg13g2_inv_1 u_column_0_n (.A(column[0]), .Y(column_0_n));
    sg13g2_nand2_1 u_past_0 (.A(column_0_n), .B(width_m1[0]), .Y(at_or_past[0]));
    sg13g2_mux2_1 u_past_1 (.S(equal[1]), .A0(column[1]), .A1(at_or_past[0]), .X(at_or_past[1]));
    sg13g2_mux2_1 u_past_2 (.S(equal[2]), .A0(column[2]), .A1(at_or_past[1]), .X(at_or_past[2]));
    sg13g2_mux2_1 u_past_3 (.S(equal[3]), .A0(column[3]), .A1(at_or_past[2]), .X(at_or_past[3]));
    sg13g2_mux2_1 u_past_4 (.S(equal[4]), .A0(column[4]), .A1(at_or_past[3]), .X(at_or_past[4]));
    sg13g2_mux2_1 u_past_5 (.S(equal[5]), .A0(column[5]), .A1(at_or_past[4]), .X(at_or_past[5]));
    sg13g2_mux2_1 u_past_6 (.S(equal[6]), .A0(column[6]), .A1(at_or_past[5]), .X(last_column_next));

    // INTRA D BESIDE A FIELD PAIR
    // In a frame bottom macroblock beside a field pair A, the left column gives D a lane of the top macroblock only at
    // x 0 and y 0, in block row 1, and that sample is row 7 of the bottom macroblock. The lane moves there.
    wire intra_pair_n;

    sg13g2_nand3_1 u_intra_pair_n (.A(frame), .B(intra_bottom), .C(field_a), .Y(intra_pair_n));
    sg13g2_mux2_1 u_intra_top_1 (.S(intra_pair_n), .A0(1'b0), .A1(intra_top_1), .X(intra_top_1_next));
    sg13g2_mux2_1 u_intra_bottom_1 (.S(intra_pair_n), .A0(intra_top_1), .A1(intra_bottom_1), .X(intra_bottom_1_next));

    // VECTOR D BESIDE A FIELD PAIR
    wire vector_pair_n;

    sg13g2_nand3_1 u_vector_pair_n (.A(frame), .B(vector_bottom), .C(field_a), .Y(vector_pair_n));
    sg13g2_mux2_1 u_vector_top_1 (.S(vector_pair_n), .A0(1'b0), .A1(vector_top_1), .X(vector_top_1_next));
    sg13g2_mux2_1 u_vector_bottom_1 (.S(vector_pair_n), .A0(vector_top_1), .A1(vector_bottom_1),
        .X(vector_bottom_1_next));
    sg13g2_mux2_1 u_vector_top_5 (.S(vector_pair_n), .A0(1'b0), .A1(vector_top_5), .X(vector_top_5_next));
    sg13g2_mux2_1 u_vector_bottom_5 (.S(vector_pair_n), .A0(vector_top_5), .A1(vector_bottom_5),
        .X(vector_bottom_5_next));

endmodule
