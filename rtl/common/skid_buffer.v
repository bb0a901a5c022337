// Two-entry skid buffer
module skid_buffer #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             flush,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              spare_valid = 1'b0,
    output wire             spare_next,

    output reg              out_valid = 1'b0,
    output reg  [WIDTH-1:0] out_data = {WIDTH{1'b0}},
    input  wire             out_ready
);
    reg [WIDTH-1:0] spare = {WIDTH{1'b0}};

    wire head_free = !out_valid || out_ready;

    // The producer must drop in_valid while the spare is full. A flush
    // discards both entries and a word arriving with it.
    assign spare_next = !flush && !head_free && (spare_valid || in_valid);

    always @(posedge clk) begin
        spare_valid <= spare_next;

        if (flush)          out_valid <= 1'b0;
        else if (head_free) out_valid <= spare_valid || in_valid;
    end

    // Load the data registers without the flush, so that their enables
    // depend on the head's consumer alone. A word loaded in a flush cycle
    // is never marked valid.
    always @(posedge clk) begin
        if (!spare_valid) spare <= in_data;
        if (head_free)    out_data <= spare_valid ? spare : in_data;
    end
endmodule
