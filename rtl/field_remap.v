// Scales a neighbor's vertical motion and reference index across a frame/field boundary.
module field_remap #(
    parameter ENTROPY = 0,
    parameter IN_WIDTH = ENTROPY ? 40 : 32,
    parameter OUT_WIDTH = ENTROPY ? 30 : 40
) (
    input                  frame_over_field,  // current frame macroblock, field neighbor
    input                  field_over_frame,  // current field macroblock, frame neighbor
    input  [IN_WIDTH-1:0]  lane,
    output [OUT_WIDTH-1:0] remapped
);

    generate
        if (ENTROPY) begin : entropy

            // MVD Y
            // Absolute mvd values: doubling saturates at 127 and halving is a plain shift.
            wire [6:0] l0_x = lane[6:0];
            wire [6:0] l0_y = lane[13:7];
            wire [6:0] l1_x = lane[20:14];
            wire [6:0] l1_y = lane[27:21];
            wire [6:0] l0_y_scaled = frame_over_field ? (l0_y[6] ? 7'd127 : {l0_y[5:0], 1'b0}) : field_over_frame ? {1'b0, l0_y[6:1]} : l0_y;
            wire [6:0] l1_y_scaled = frame_over_field ? (l1_y[6] ? 7'd127 : {l1_y[5:0], 1'b0}) : field_over_frame ? {1'b0, l1_y[6:1]} : l1_y;

            // REFERENCE THRESHOLD
            // The stored reference index is compared, against 1 for a field neighbor of a frame macroblock.
            wire [5:0] l0_reference = lane[33:28];
            wire [5:0] l1_reference = lane[39:34];
            wire l0_above = !l0_reference[5] && (frame_over_field ? |l0_reference[4:1] : |l0_reference[4:0]);
            wire l1_above = !l1_reference[5] && (frame_over_field ? |l1_reference[4:1] : |l1_reference[4:0]);

            assign remapped = {l1_above, l0_above, l1_y_scaled, l1_x, l0_y_scaled, l0_x};

        end else begin : motion

            wire [15:0] mvx = {{2{lane[13]}}, lane[13:0]};
            wire [11:0] mvy = lane[25:14];
            wire [5:0] reference = lane[31:26];

            // MVY
            // Halving truncates toward zero, so an odd negative value gains one after the shift.
            wire [10:0] mvy_truncated = mvy[11:1] + {10'd0, mvy[11] && mvy[0]};
            wire [15:0] mvy_double = {{3{mvy[11]}}, mvy, 1'b0};
            wire [15:0] mvy_half = {{5{mvy_truncated[10]}}, mvy_truncated};
            wire [15:0] mvy_same = {{4{mvy[11]}}, mvy};
            wire [15:0] mvy_scaled = frame_over_field ? mvy_double : field_over_frame ? mvy_half : mvy_same;

            // REFERENCE INDEX
            // An unused list (-1) keeps its index under both scalings.
            wire no_reference = reference == 6'h3f;
            wire [4:0] reference_truncated = reference[5:1] + {4'd0, reference[5] && reference[0]};
            wire [7:0] reference_half = {{3{reference_truncated[4]}}, reference_truncated};
            wire [7:0] reference_double = {reference[5], reference, 1'b0};
            wire [7:0] reference_same = {{2{reference[5]}}, reference};
            wire [7:0] reference_scaled = no_reference ? 8'hff : frame_over_field ? reference_half : field_over_frame ? reference_double : reference_same;

            assign remapped = {mvy_scaled, mvx, reference_scaled};

        end
    endgenerate

endmodule
