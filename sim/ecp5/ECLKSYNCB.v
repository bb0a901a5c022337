// ECP5 edge clock synchronizer model
`timescale 1ns / 1ps
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    // retime STOP on the falling edge so the output never glitches
    reg stop_meta = 1'b0;
    reg stop_sync = 1'b0;
    always @(negedge ECLKI) begin
        stop_meta <= STOP === 1'b1;
        stop_sync <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_sync;
endmodule
