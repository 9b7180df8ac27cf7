// Tie cell from the kit, kept as a cell so that a metal change can flip it
module tle_tie #(
    parameter VALUE = 0
) (
    output wire value
);

    // Synthesis that rebuilds library cells folds a tie into its readers,
    // unless the instance carries the keep attribute.
    generate
        if (VALUE != 0) begin : high
            (* keep *)
            TIEHIx1_ASAP7_75t_R u_tie (
                .H (value)
            );
        end else begin : low
            (* keep *)
            TIELOx1_ASAP7_75t_R u_tie (
                .L (value)
            );
        end
    endgenerate

endmodule
