// Two-flop synchronizer
module sync_bit #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    (* async_reg = "true" *) reg [WIDTH-1:0] meta = INIT;
    (* async_reg = "true" *) reg [WIDTH-1:0] sync = INIT;

    always @(posedge clk or posedge rst)
        if (rst) begin
            meta <= INIT;
            sync <= INIT;
        end else begin
            meta <= d;
            sync <= meta;
        end

    assign q = sync;
endmodule
