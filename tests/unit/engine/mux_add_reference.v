// Mux adder arithmetic
module mux_add_reference #(
    parameter WIDTH    = 13,
    parameter CARRY_IN = 0
) (
    input  wire [WIDTH-1:0] plain,
    input  wire [WIDTH-1:0] when_set,
    input  wire [WIDTH-1:0] when_clear,
    input  wire [WIDTH-1:0] select,
    output wire [WIDTH-1:0] sum
);
    wire [WIDTH-1:0] picked = (select & when_set) | (~select & when_clear);

    assign sum = plain + picked + CARRY_IN;
endmodule
