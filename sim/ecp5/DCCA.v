// ECP5 global clock buffer model
`timescale 1ns / 1ps
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    // Only a fixed enable is modelled. The buffer switches its output only
    // while the clock is low, and this gate would cut a pulse short.
    always @(CE)
        if ($realtime > 0)
            $fatal(1, "DCCA %m: CE changed at %0t, which is not modelled", $realtime);

    assign CLKO = CLKI & CE;
endmodule
