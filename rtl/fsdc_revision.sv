// ----------------------------------------------------------------------
// fsdc_revision.sv
// Revision code held in tie cells
// ----------------------------------------------------------------------

module fsdc_revision #(
    parameter logic [7:0] CODE = 8'h02
) (
    output logic [7:0] code
);

    // Every bit has both tie cells in the base layers, and its net joins
    // the one that CODE names. A later revision moves that join in metal.
    for (genvar position = 0; position < 8; position++) begin : g_bit
        logic high;
        logic low;

        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign code[position] = CODE[position] ? high : low;
    end

endmodule
