// Metal revision 1.2 as gates of the spare-cluster kinds, for mapping onto the spares of a routed layout.
module descriptor_error_change (
    input        clk,               // the spare flop's own gated clock
    input  [6:0] column,
    input  [6:0] width_m1,
    input        pair_valid,
    input        pair_ready,
    input        core_run,
    input        control_clear,
    input        status_read,       // read_address == STATUS
    input        read_data_8,       // read data bit 8 before the change
    input        tie_high,
    output       read_data_8_next
);

    // PORT BUFFERS
    // The descriptor fields are taken at their pins, each through a buffer of its own, because the input buffers
    // already there drive long wires with slow edges.
    wire [6:0] column_near;
    wire [6:0] width_near;

    sg13g2_buf_2 u_column_0 (.A(column[0]), .X(column_near[0]));
    sg13g2_buf_2 u_column_1 (.A(column[1]), .X(column_near[1]));
    sg13g2_buf_2 u_column_2 (.A(column[2]), .X(column_near[2]));
    sg13g2_buf_2 u_column_3 (.A(column[3]), .X(column_near[3]));
    sg13g2_buf_2 u_column_4 (.A(column[4]), .X(column_near[4]));
    sg13g2_buf_2 u_column_5 (.A(column[5]), .X(column_near[5]));
    sg13g2_buf_2 u_column_6 (.A(column[6]), .X(column_near[6]));
    sg13g2_buf_2 u_width_0 (.A(width_m1[0]), .X(width_near[0]));
    sg13g2_buf_2 u_width_1 (.A(width_m1[1]), .X(width_near[1]));
    sg13g2_buf_2 u_width_2 (.A(width_m1[2]), .X(width_near[2]));
    sg13g2_buf_2 u_width_3 (.A(width_m1[3]), .X(width_near[3]));
    sg13g2_buf_2 u_width_4 (.A(width_m1[4]), .X(width_near[4]));
    sg13g2_buf_2 u_width_5 (.A(width_m1[5]), .X(width_near[5]));
    sg13g2_buf_2 u_width_6 (.A(width_m1[6]), .X(width_near[6]));

    // COMPARE
    // column > width_m1 from the top bit down: where two bits differ the column's bit decides. Groups of equal
    // bits select the lower groups' result, and a group's own guess needs no mask, since it is chosen only when
    // some bit of the group differs.
    wire [6:0] equal;

    sg13g2_xnor2_1 u_equal_0 (.A(column_near[0]), .B(width_near[0]), .Y(equal[0]));
    sg13g2_xnor2_1 u_equal_1 (.A(column_near[1]), .B(width_near[1]), .Y(equal[1]));
    sg13g2_xnor2_1 u_equal_2 (.A(column_near[2]), .B(width_near[2]), .Y(equal[2]));
    sg13g2_xnor2_1 u_equal_3 (.A(column_near[3]), .B(width_near[3]), .Y(equal[3]));
    sg13g2_xnor2_1 u_equal_4 (.A(column_near[4]), .B(width_near[4]), .Y(equal[4]));
    sg13g2_xnor2_1 u_equal_5 (.A(column_near[5]), .B(width_near[5]), .Y(equal[5]));
    sg13g2_xnor2_1 u_equal_6 (.A(column_near[6]), .B(width_near[6]), .Y(equal[6]));

    wire above_0;
    wire above_10;
    wire guess_32;
    wire differ_32;
    wire above_30;
    wire guess_54;
    wire guess_64;
    wire differ_64;
    wire above;

    sg13g2_mux2_1 u_above_0 (.S(equal[0]), .A0(column_near[0]), .A1(1'b0), .X(above_0));
    sg13g2_mux2_1 u_above_10 (.S(equal[1]), .A0(column_near[1]), .A1(above_0), .X(above_10));
    sg13g2_mux2_1 u_guess_32 (.S(equal[3]), .A0(column_near[3]), .A1(column_near[2]), .X(guess_32));
    sg13g2_nand2_1 u_differ_32 (.A(equal[3]), .B(equal[2]), .Y(differ_32));
    sg13g2_mux2_1 u_above_30 (.S(differ_32), .A0(above_10), .A1(guess_32), .X(above_30));
    sg13g2_mux2_1 u_guess_54 (.S(equal[5]), .A0(column_near[5]), .A1(column_near[4]), .X(guess_54));
    sg13g2_mux2_1 u_guess_64 (.S(equal[6]), .A0(column_near[6]), .A1(guess_54), .X(guess_64));
    sg13g2_nand3_1 u_differ_64 (.A(equal[6]), .B(equal[5]), .C(equal[4]), .Y(differ_64));
    sg13g2_mux2_1 u_above (.S(differ_64), .A0(above_30), .A1(guess_64), .X(above));

    // SET AND STICKY REGISTER
    wire set_n;
    wire set;
    wire held_set;
    wire sticky;
    wire clear_far;
    wire clear_n;
    wire hold_n;
    wire set_or_hold;
    wire next_n;
    wire next;

    sg13g2_nand3_1 u_set_n (.A(pair_valid), .B(pair_ready), .C(above), .Y(set_n));
    sg13g2_inv_1 u_set (.A(set_n), .Y(set));

    sg13g2_sdfrbpq_1 u_descriptor_set (.CLK(clk), .D(set), .RESET_B(tie_high), .Q(held_set));

    sg13g2_buf_2 u_clear_far (.A(control_clear), .X(clear_far));
    sg13g2_inv_1 u_clear_n (.A(clear_far), .Y(clear_n));
    sg13g2_nand2_1 u_hold_n (.A(sticky), .B(clear_n), .Y(hold_n));
    sg13g2_nand2_1 u_set_or_hold (.A(set_n), .B(hold_n), .Y(set_or_hold));
    sg13g2_o21ai_1 u_next_n (.A1(set_or_hold), .A2(held_set), .B1(core_run), .Y(next_n));
    sg13g2_inv_1 u_next (.A(next_n), .Y(next));

    sg13g2_sdfrbpq_1 u_descriptor_sticky (.CLK(clk), .D(next), .RESET_B(tie_high), .Q(sticky));

    // STATUS READ
    wire sticky_far;
    wire read_n;

    sg13g2_buf_2 u_sticky_far (.A(sticky), .X(sticky_far));
    sg13g2_a21oi_1 u_read_n (.A1(status_read), .A2(sticky_far), .B1(read_data_8), .Y(read_n));
    sg13g2_inv_1 u_read (.A(read_n), .Y(read_data_8_next));

endmodule
