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
    // Delay by 3 + pairs cycles through distributed RAM. A word written in
    // cycle n is read for the output register in cycle n + 2 + pairs.
    reg [WIDTH-1:0] ring [0:15];
    reg [3:0]       write_address;
    reg [3:0]       read_address;

    // Write every cycle
    always @(posedge clk)
        ring[write_address] <= in;

    // Step the addresses
    always @(posedge clk)
        if (rst) begin
            write_address <= 4'd0;
            read_address  <= 4'd0;
        end else begin
            write_address <= write_address + 4'd1;
            read_address  <= write_address - 4'd1 - {1'b0, pairs};
        end

    // The RAM cannot be cleared, so the output stays zero until every word
    // it reads was written after the reset, as a cleared register chain would.
    // Only the local flag zeroes the output, so the register can still load
    // one stale word in the cycle after a reset. The window clears its sums at
    // the next line, which discards it.
    reg [3:0] age;
    reg       filled;
    wire [3:0] age_next = (age == 4'd15) ? age : age + 4'd1;

    always @(posedge clk)
        if (rst) begin
            age    <= 4'd0;
            filled <= 1'b0;
        end else begin
            age    <= age_next;
            filled <= age_next >= 4'd2 + {1'b0, pairs};
        end

    // Register the output
    always @(posedge clk)
        if (!filled)
            out <= 0;
        else
            out <= ring[read_address];
endmodule
