// Variable pair delay
module pair_delay #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [2:0]       pairs,
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] out
);
    // delay by one pair
    reg [WIDTH-1:0] one_hold, one_out;
    always @(posedge clk)
        if (rst) begin
            one_hold <= 0;
            one_out  <= 0;
        end else begin
            one_hold <= in;
            one_out  <= pairs[0] ? one_hold : in;
        end

    // delay by two pairs
    reg [2*WIDTH-1:0] two_hold;
    reg [WIDTH-1:0]   two_out;
    always @(posedge clk)
        if (rst) begin
            two_hold <= 0;
            two_out  <= 0;
        end else begin
            two_hold <= {two_hold[WIDTH-1:0], one_out};
            two_out  <= pairs[1] ? two_hold[2*WIDTH-1:WIDTH] : one_out;
        end

    // delay by four pairs
    reg [4*WIDTH-1:0] four_hold;
    always @(posedge clk)
        if (rst) begin
            four_hold <= 0;
            out       <= 0;
        end else begin
            four_hold <= {four_hold[3*WIDTH-1:0], two_out};
            out       <= pairs[2] ? four_hold[4*WIDTH-1:3*WIDTH] : two_out;
        end
endmodule
