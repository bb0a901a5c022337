// Logic in front of a first stage, expect reject: LUT level(s) in front
module case_top (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire [1:0] in_a,
    output wire       any_b
);
    reg [1:0] flags_a = 2'b00;
    always @(posedge clk_a) flags_a <= in_a;

    sync_bit any_s (.clk(clk_b), .rst(1'b0), .d(flags_a[0] | flags_a[1]), .q(any_b));
endmodule
