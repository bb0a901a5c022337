// ECP5 OFS1P3DX output register
module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q = 1'b0
);
    // asynchronous clear, clock enable
    always @(posedge SCLK or posedge CD)
        if (CD)    Q <= 1'b0;
        else if (SP) Q <= D;
endmodule
