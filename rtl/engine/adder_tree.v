// Pipelined adder tree
module adder_tree #(
    parameter COUNT  = 64,
    parameter WIDTH  = 12,
    parameter SIGNED = 1,
    parameter LEVELS = 6
) (
    /* verilator lint_off UNUSEDSIGNAL */
    // A single-term tree has no register
    input  wire                      clk,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [COUNT*WIDTH-1:0]    terms,
    output wire [WIDTH+LEVELS-1:0]   total
);
    generate
        if (LEVELS == 0) begin : leaf
            assign total = terms;
        end else begin : node
            localparam HALF = COUNT / 2;
            localparam INNER = WIDTH + LEVELS - 1;

            wire [INNER-1:0] first, second;

            adder_tree #(.COUNT(HALF), .WIDTH(WIDTH), .SIGNED(SIGNED), .LEVELS(LEVELS - 1)) lower (
                .clk(clk), .terms(terms[HALF*WIDTH-1:0]), .total(first));
            adder_tree #(.COUNT(HALF), .WIDTH(WIDTH), .SIGNED(SIGNED), .LEVELS(LEVELS - 1)) upper (
                .clk(clk), .terms(terms[COUNT*WIDTH-1:HALF*WIDTH]), .total(second));

            // Extend and add
            wire extend_first  = (SIGNED != 0) & first[INNER-1];
            wire extend_second = (SIGNED != 0) & second[INNER-1];

            reg [INNER:0] sum;

            always @(posedge clk)
                sum <= {extend_first, first} + {extend_second, second};

            assign total = sum;
        end
    endgenerate
endmodule
