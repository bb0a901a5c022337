// One clock on the global network, expect pass
module case_top (
    input  wire clk,
    input  wire d,
    output wire q
);
    reg [31:0] shift = 32'd0;

    always @(posedge clk)
        shift <= {shift[30:0], d ^ shift[31]};

    assign q = ^shift;
endmodule
