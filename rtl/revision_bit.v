// One bit of the metal revision on a tie cell of its own, with a tie cell of the other value beside it.
module revision_bit #(
    parameter VALUE = 0
) (
    output value
);

    // The unused tie is kept for a metal-only change, which moves the bit's net from one tie to the other.
    generate
        if (VALUE) begin : high
            sg13g2_tiehi u_value (
                .L_HI(value)
            );
            sg13g2_tielo u_opposite (
                .L_LO()
            );
        end else begin : low
            sg13g2_tielo u_value (
                .L_LO(value)
            );
            sg13g2_tiehi u_opposite (
                .L_HI()
            );
        end
    endgenerate

endmodule
