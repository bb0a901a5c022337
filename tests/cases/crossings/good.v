// Library synchronizers only, expect pass
module case_top (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire [7:0]  in_a,
    input  wire        pulse_a,
    input  wire        push_a,
    input  wire        pop_b,
    output wire        level_b,
    output wire        pulse_b,
    output wire        word_valid_b,
    output wire [7:0]  word_b,
    output wire        fifo_valid_b,
    output wire [7:0]  fifo_b,
    output wire        ready_a,
    output wire        rst_b
);
    reg [7:0] data_a = 8'd0;
    reg       level_a = 1'b0;
    reg       reset_a = 1'b1;
    always @(posedge clk_a) begin
        data_a  <= in_a;
        level_a <= in_a[0];
        reset_a <= in_a[7];
    end

    // level, pulse and held word
    sync_bit level_s (.clk(clk_b), .rst(1'b0), .d(level_a), .q(level_b));
    sync_pulse pulse_s (.src_clk(clk_a), .src_rst(1'b0), .src_pulse(pulse_a),
                        .dst_clk(clk_b), .dst_rst(1'b0), .dst_pulse(pulse_b));
    wire busy;
    sync_word #(.WIDTH(8)) word_s (
        .src_clk(clk_a), .src_rst(1'b0), .src_valid(pulse_a), .src_data(data_a), .src_busy(busy),
        .dst_clk(clk_b), .dst_rst(1'b0), .dst_valid(word_valid_b), .dst_data(word_b)
    );

    // reset release in the destination domain
    reset_sync reset_s (.clk(clk_b), .rst_in(reset_a), .rst_out(rst_b));

    // dual-clock FIFO with Gray pointers
    wire [4:0] level_unused;
    wire       hold_a, hold_b;
    cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
        .wr_clk(clk_a), .wr_rst(1'b0), .wr_valid(push_a), .wr_data(data_a), .wr_ready(ready_a),
        .wr_hold(hold_a), .wr_level(level_unused),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(fifo_valid_b), .rd_data(fifo_b), .rd_ready(pop_b),
        .rd_hold(hold_b)
    );
endmodule
