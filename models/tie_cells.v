// Tie cells of the kit, as the partition's testbench sees them: the top's
// revision register reads each bit from one of these
module TIEHIx1_ASAP7_75t_R (
    output wire H
);
    assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
    output wire L
);
    assign L = 1'b0;
endmodule
