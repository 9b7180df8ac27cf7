// Reset synchronizer: asserts asynchronously, releases on the second edge
module tle_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan test drives the reset straight from the pin. The bypass is built
    // from kit cells because synthesis otherwise adds the consensus term
    // rst_n & stage2, which keeps the raw reset on the functional path with
    // test_mode at 0.
    wire functional_mode;

    INVx1_ASAP7_75t_R u_mode_inverter (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (functional_mode),
        .B2 (stage2),
        .Y  (rst_sync_n)
    );

endmodule
