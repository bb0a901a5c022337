// Pipelined adder tree
module adder_tree #(
    parameter COUNT  = 64,
    parameter WIDTH  = 12,
    parameter SIGNED = 1,
    parameter LEVELS = 6,
    parameter STRIDE = 1,
    // Leading terms that arrive one cycle after the others. Their first-level
    // adders are left unregistered, so they meet the others at level 2. This
    // needs an even count and STRIDE 1.
    parameter LATE   = 0
) (
    /* verilator lint_off UNUSEDSIGNAL */
    // A tree without a registered level leaves the clock open
    input  wire                      clk,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [COUNT*WIDTH-1:0]    terms,
    output wire [WIDTH+LEVELS-1:0]   total
);
    generate
        if (LEVELS == 0) begin : leaf
            assign total = terms;
        end else begin : node
            localparam HALF       = COUNT / 2;
            localparam INNER      = WIDTH + LEVELS - 1;
            localparam LATE_LOWER = (LATE < HALF) ? LATE : HALF;
            localparam LATE_UPPER = (LATE > HALF) ? LATE - HALF : 0;

            wire [INNER-1:0] first, second;

            adder_tree #(.COUNT(HALF), .WIDTH(WIDTH), .SIGNED(SIGNED), .LEVELS(LEVELS - 1),
                .STRIDE(STRIDE), .LATE(LATE_LOWER)) lower (
                .clk(clk), .terms(terms[HALF*WIDTH-1:0]), .total(first));
            adder_tree #(.COUNT(HALF), .WIDTH(WIDTH), .SIGNED(SIGNED), .LEVELS(LEVELS - 1),
                .STRIDE(STRIDE), .LATE(LATE_UPPER)) upper (
                .clk(clk), .terms(terms[COUNT*WIDTH-1:HALF*WIDTH]), .total(second));

            // Extend and add
            wire extend_first  = (SIGNED != 0) & first[INNER-1];
            wire extend_second = (SIGNED != 0) & second[INNER-1];

            // Instantiate the carry chain, because Yosys merges unregistered
            // levels into one LUT compressor tree that is larger and slower
            wire [INNER:0] sum;

            mux_add #(.WIDTH(INNER + 1)) add (
                .plain({extend_first, first}), .when_set({extend_second, second}),
                .when_clear({(INNER + 1){1'b0}}), .select({(INNER + 1){1'b1}}), .sum(sum));

            // Register every STRIDE levels, counted from the terms
            if (LEVELS % STRIDE == 0 && !(LEVELS == 1 && LATE != 0)) begin : registered
                reg [INNER:0] sum_q;

                always @(posedge clk)
                    sum_q <= sum;

                assign total = sum_q;
            end else begin : open
                assign total = sum;
            end
        end
    endgenerate
endmodule
