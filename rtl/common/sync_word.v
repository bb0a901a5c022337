// Held-data word crossing
module sync_word #(
    parameter WIDTH = 8
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid = 1'b0,
    output reg  [WIDTH-1:0] dst_data = {WIDTH{1'b0}}
);
    // The source holds the word from the toggle until the destination has
    // answered, so the destination samples stable data two flops after the
    // toggle. A word offered while another is in flight is refused (src_busy).
    // The toggles and their synchronizers are never reset, so a reset of one
    // side alone cannot make a spurious word. A word that arrives while the
    // destination is in reset is answered and dropped.
    reg             req = 1'b0;
    reg [WIDTH-1:0] hold = {WIDTH{1'b0}};
    wire            ack_sync;

    assign src_busy = src_rst || (req ^ ack_sync);

    always @(posedge src_clk)
        if (src_valid && !src_busy) begin
            req  <= ~req;
            hold <= src_data;
        end

    wire req_sync;
    sync_bit req_s (.clk(dst_clk), .rst(1'b0), .d(req), .q(req_sync));

    reg ack = 1'b0;
    always @(posedge dst_clk) begin
        ack       <= req_sync;
        dst_valid <= !dst_rst && (req_sync ^ ack);
        if (!dst_rst && (req_sync ^ ack)) dst_data <= hold;
    end

    sync_bit ack_s (.clk(src_clk), .rst(1'b0), .d(ack), .q(ack_sync));
endmodule
