// Two spare groups, one gate enabled by a tie cell and one by a flop that its own reset holds.
module spare_gate_enable (
    input  clk,
    input  d,
    output q_tied,
    output q_held
);

    wire low;
    wire high;
    wire tied_clock;
    wire held_clock;
    wire enable;

    sg13g2_tielo u_low (.L_LO(low));
    sg13g2_tiehi u_high (.L_HI(high));

    sg13g2_lgcp_1 u_tied_gate (.CLK(clk), .GATE(low), .GCLK(tied_clock));
    sg13g2_sdfrbpq_1 u_tied_flop (.CLK(tied_clock), .D(d), .SCD(low), .SCE(low), .RESET_B(high), .Q(q_tied));

    sg13g2_lgcp_1 u_held_gate (.CLK(clk), .GATE(enable), .GCLK(held_clock));
    sg13g2_sdfrbpq_1 u_holder (.CLK(held_clock), .D(low), .SCD(low), .SCE(low), .RESET_B(low), .Q(enable));
    sg13g2_sdfrbpq_1 u_held_flop (.CLK(held_clock), .D(d), .SCD(low), .SCE(low), .RESET_B(high), .Q(q_held));

endmodule
