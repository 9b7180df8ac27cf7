// Root clock gate of one lane group. The enable flop sits beside the gate
// and is the only thing driving it. The gate opens for resets, ring access
// and anything on its way to the group, and parks the group otherwise.
module tle_group_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,

    // Open conditions, all in the clk domain
    input  wire ring_reset,
    input  wire ring_hold,
    input  wire park_allow,
    input  wire control_activity,
    input  wire fill_activity,

    // Partition status, straight from its output registers
    input  wire stat_busy,
    input  wire stat_reset_done,
    input  wire stat_ring_idle,

    output wire gated_clk
);

    reg       busy;
    reg       reset_done;
    reg       ring_idle;
    reg       ring_pending;
    reg [2:0] hold_off;
    reg       enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            reset_done <= 1'b0;
            ring_idle <= 1'b0;
        end else begin
            busy <= stat_busy;
            reset_done <= stat_reset_done;
            ring_idle <= stat_ring_idle;
        end
    end

    // After a ring reset the clk side of the ring handshake must see the
    // request fall, so the group keeps its clock until it reports idle.
    always @(posedge clk) begin
        if (!rst_n)
            ring_pending <= 1'b0;
        else if (ring_reset)
            ring_pending <= 1'b1;
        else if (ring_idle)
            ring_pending <= 1'b0;
    end

    wire active = ring_reset | ring_pending | ring_hold | !reset_done | busy
                | control_activity | fill_activity;

    // Status arrives two cycles late, so the gate stays open a while longer
    always @(posedge clk) begin
        if (!rst_n)
            hold_off <= 3'd7;
        else if (active)
            hold_off <= 3'd7;
        else if (hold_off != 3'd0)
            hold_off <= hold_off - 3'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            enable <= 1'b1;
        else
            enable <= active | (hold_off != 3'd0) | !park_allow;
    end

    tle_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

endmodule
