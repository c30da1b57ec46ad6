// Clock gate on the kit's scan-enabled latch cell.
module clock_gate (
    input  clock,
    input  enable,
    input  test_enable,
    output gated_clock
);

    sg13g2_slgcp_1 u_cell (
        .GATE(enable),
        .CLK(clock),
        .SCE(test_enable),
        .GCLK(gated_clock)
    );

endmodule
