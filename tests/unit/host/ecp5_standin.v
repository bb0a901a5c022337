// ECP5 I/O register stand-ins

module OFS1P3DX (input D, SP, SCLK, CD, output reg Q = 1'b0);
    always @(posedge SCLK or posedge CD)
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3BX (input D, SP, SCLK, PD, output reg Q = 1'b1);
    always @(posedge SCLK or posedge PD)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module IFS1P3DX (input D, SP, SCLK, CD, output reg Q = 1'b0);
    always @(posedge SCLK or posedge CD)
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module IFS1P3BX (input D, SP, SCLK, PD, output reg Q = 1'b1);
    always @(posedge SCLK or posedge PD)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module BB (input I, T, output O, inout B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
