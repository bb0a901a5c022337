// Capture on a clock delayed through LUTs, expect reject: derived clock
module case_top (
    input  wire clk,
    input  wire d,
    output wire q
);
    localparam STAGES = 12;

    // The capture flop sees the clock about 2 ns late, so the word launched
    // on the same edge arrives first: a real hold race that nextpnr 0.11.1
    // does not report.
    wire [STAGES:0] tap;
    assign tap[0] = clk;

    genvar i;
    for (i = 0; i < STAGES; i = i + 1) begin : chain
        (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
    end

    reg launch = 1'b0;
    reg capture = 1'b0;

    always @(posedge clk)
        launch <= d;

    always @(posedge tap[STAGES])
        capture <= launch;

    assign q = capture;
endmodule
