// Bidirectional pad of the synthesized netlist
module netlist_pad (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    // drive the pad while T is low
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
