// I/O primitive stand-ins for out-of-context timing
// pass the clock as a plain wire, since the hierarchy is kept and a gate
// here would take the clock off the global network
module OOC_ECLKSYNCB (input wire ECLKI, input wire STOP, output wire ECLKO);
    assign ECLKO = ECLKI;
    wire unused = STOP;
endmodule

// time the divided clock as the port clock itself
module OOC_CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
    input wire CLKI, input wire RST, input wire ALIGNWD, output wire CDIVX
);
    assign CDIVX = CLKI;
    wire unused = &{RST, ALIGNWD, 1'b0};
endmodule

// keep the delay controls as flip-flop loads, as the I/O cell would
module OOC_DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (
    input wire A, input wire LOADN, input wire MOVE, input wire DIRECTION, output wire Z, output wire CFLAG
);
    (* keep *) reg [1:0] control = 2'd0;
    always @(posedge A) control <= {LOADN, MOVE};
    assign Z     = A;
    assign CFLAG = DIRECTION & 1'b0;
endmodule

module OOC_IDDRX2F #(parameter GSR = "ENABLED") (
    input wire D, input wire SCLK, input wire ECLK, input wire RST, input wire ALIGNWD,
    output reg Q0 = 1'b0, output reg Q1 = 1'b0, output reg Q2 = 1'b0, output reg Q3 = 1'b0
);
    always @(posedge SCLK) {Q0, Q1, Q2, Q3} <= {D, Q0, Q1, Q2};
    wire unused = &{ECLK, RST, ALIGNWD, 1'b0};
endmodule
