// Metal revision field. Each bit has a tie-high and a tie-low cell of its
// own, placed side by side, and the bit net is driven by one of them, so a
// metal-only fix changes the value by moving the net from one tie to the
// other. The spare tie's output stays open.
module trp_metal_rev #(
    parameter logic [3:0] REVISION = 4'd0
) (
    output logic [3:0] revision
);

    for (genvar index = 0; index < 4; index++) begin : g_bit
        logic high;
        logic low;

        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign revision[index] = REVISION[index] ? high : low;
    end

endmodule
