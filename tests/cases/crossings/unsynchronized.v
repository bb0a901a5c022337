// Plain register crossing, expect reject: no synchronizer
module case_top (
    input  wire clk_a,
    input  wire clk_b,
    input  wire in_a,
    output wire level_b,
    output wire direct_b
);
    reg level_a = 1'b0;
    reg direct = 1'b0;
    always @(posedge clk_a) level_a <= in_a;
    always @(posedge clk_b) direct <= level_a;

    sync_bit level_s (.clk(clk_b), .rst(1'b0), .d(level_a), .q(level_b));
    assign direct_b = direct;
endmodule
