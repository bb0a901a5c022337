// Launch on a clock delayed through LUTs, expect reject: hold violation(s) reported by nextpnr
module case_top (
    input  wire clk,
    input  wire d,
    output wire q
);
    localparam STAGES = 12;

    // The launch flop sees the clock about 2 ns late, which only adds hold
    // margin, yet nextpnr 0.11.1 reports a hold violation here.
    wire [STAGES:0] tap;
    assign tap[0] = clk;

    genvar i;
    for (i = 0; i < STAGES; i = i + 1) begin : chain
        (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
    end

    reg launch = 1'b0;
    reg capture = 1'b0;

    always @(posedge tap[STAGES])
        launch <= d;

    always @(posedge clk)
        capture <= launch;

    assign q = capture;
endmodule
