// ECP5 OFS1P3BX output register
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q = 1'b1
);
    // asynchronous preset, clock enable
    always @(posedge SCLK or posedge PD)
        if (PD)    Q <= 1'b1;
        else if (SP) Q <= D;
endmodule
