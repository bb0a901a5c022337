// Registered reset copy
(* keep_hierarchy *)
module reset_copy (
    input  wire clk,
    input  wire rst_in,
    output reg  rst_out = 1'b1
);
    always @(posedge clk) rst_out <= rst_in;
endmodule
