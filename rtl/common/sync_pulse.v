// Toggle pulse crossing
module sync_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output reg  dst_pulse = 1'b0
);
    // The toggles are never reset, so a reset of one side alone makes no
    // spurious pulse. A pulse that arrives while the destination is in reset is
    // dropped.
    reg toggle = 1'b0;
    always @(posedge src_clk)
        if (src_pulse && !src_rst) toggle <= ~toggle;

    wire toggle_sync;
    sync_bit toggle_s (.clk(dst_clk), .rst(1'b0), .d(toggle), .q(toggle_sync));

    reg toggle_seen = 1'b0;
    always @(posedge dst_clk) begin
        toggle_seen <= toggle_sync;
        dst_pulse   <= !dst_rst && (toggle_sync ^ toggle_seen);
    end
endmodule
