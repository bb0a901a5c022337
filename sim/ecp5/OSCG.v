// ECP5 internal oscillator model
`timescale 1ns / 1ps
module OSCG #(
    parameter DIV = 128
) (
    output reg OSC = 1'b0
);
    // The nominal 310 MHz source is divided by DIV (2 to 128). The real
    // oscillator has a wide tolerance, so never rely on its exact period.
    localparam real HALF_NS = DIV * 1000.0 / 310.0 / 2.0;

    initial
        if (DIV < 2 || DIV > 128) begin
            $fatal(1, "OSCG %m: DIV %0d is outside 2 to 128", DIV);
        end

    always #(HALF_NS) OSC = ~OSC;
endmodule
