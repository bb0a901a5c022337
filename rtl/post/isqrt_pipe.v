// Pipelined integer square root
module isqrt_pipe #(
    parameter ROOT_BITS = 18
) (
    input  wire                   clk,
    input  wire [2*ROOT_BITS-1:0] radicand,
    output wire [ROOT_BITS-1:0]   root,
    output wire [ROOT_BITS:0]     remainder
);
    localparam RADICAND_BITS = 2 * ROOT_BITS;

    // one root bit a stage
    wire [RADICAND_BITS-1:0]       rest  [0:ROOT_BITS];
    wire [ROOT_BITS-1:0] value [0:ROOT_BITS];
    wire [ROOT_BITS+1:0] left  [0:ROOT_BITS];

    assign rest[0]  = radicand;
    assign value[0] = {ROOT_BITS{1'b0}};
    assign left[0]  = {(ROOT_BITS+2){1'b0}};

    genvar i;
    generate
        for (i = 0; i < ROOT_BITS; i = i + 1) begin : stage
            // try 4 * root + 1 against the remainder with two more bits
            wire [i+2:0] widened = {left[i][i:0], rest[i][RADICAND_BITS-1:RADICAND_BITS-2]};
            wire [i+2:0] trial   = {value[i][i:0], 2'b01};
            /* verilator lint_off UNUSEDSIGNAL */
            // a new remainder is below 2**(i+2), so bit i+2 of difference is not kept
            wire [i+3:0] difference    = {1'b0, widened} - {1'b0, trial};
            /* verilator lint_on UNUSEDSIGNAL */
            wire         fits    = !difference[i+3];

            reg [RADICAND_BITS-1:0]       rest_q;
            reg [ROOT_BITS-1:0] value_q;
            reg [ROOT_BITS+1:0] left_q;
            always @(posedge clk) begin
                rest_q  <= rest[i] << 2;
                value_q <= {value[i][ROOT_BITS-2:0], fits};
                left_q  <= {{(ROOT_BITS-i){1'b0}}, fits ? difference[i+1:0] : widened[i+1:0]};
            end

            assign rest[i+1]  = rest_q;
            assign value[i+1] = value_q;
            assign left[i+1]  = left_q;
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    // the remainder is at most 2 * root, so the top bit of left is zero
    wire [ROOT_BITS+1:0] left_last = left[ROOT_BITS];
    /* verilator lint_on UNUSEDSIGNAL */

    assign root      = value[ROOT_BITS];
    assign remainder = left_last[ROOT_BITS:0];
endmodule
