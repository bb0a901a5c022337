// Library synchronizers only, expect pass
module case_top (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        clk_osc,
    input  wire [7:0]  in_a,
    input  wire        pulse_a,
    input  wire        push_a,
    input  wire        pop_b,
    output wire        level_b,
    output wire        pulse_b,
    output wire        word_valid_b,
    output wire        word_parity_b,
    output wire        fifo_valid_b,
    output wire        fifo_parity_b,
    output wire        ready_a,
    output wire        rst_b,
    output wire        block_valid_b,
    output wire        block_parity_b,
    output wire        block_ready_a,
    output wire        locked_b,
    output wire        fire
);
    reg [7:0] data_a = 8'd0;
    reg       level_a = 1'b0;
    reg       reset_a = 1'b1;
    always @(posedge clk_a) begin
        data_a  <= in_a;
        level_a <= in_a[0];
        reset_a <= in_a[7];
    end

    wire [7:0] word_b, fifo_b, block_b;
    assign word_parity_b  = ^word_b;
    assign fifo_parity_b  = ^fifo_b;
    assign block_parity_b = ^block_b;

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

    // the same through block RAM
    wire [9:0] block_level_unused;
    wire       block_hold_a, block_hold_b;
    cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(9), .REGISTERED_READ(1)) block_fifo (
        .wr_clk(clk_a), .wr_rst(1'b0), .wr_valid(push_a), .wr_data(data_a), .wr_ready(block_ready_a),
        .wr_hold(block_hold_a), .wr_level(block_level_unused),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(block_valid_b), .rd_data(block_b), .rd_ready(pop_b),
        .rd_hold(block_hold_b)
    );

    // PLL lock flag
    wire pll_clock, lock;
    (* keep *) EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(clk_a), .CLKFB(pll_clock), .CLKOP(pll_clock), .LOCK(lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
    );
    sync_bit lock_s (.clk(clk_b), .rst(1'b0), .d(lock), .q(locked_b));

    // output register cleared from another clock, as the laser pin
    case_kill sequencer (.clk(clk_b), .rst(rst_b), .clk_osc(clk_osc), .d(level_b), .fire(fire));
endmodule

module case_kill (
    input  wire clk,
    input  wire rst,
    input  wire clk_osc,
    input  wire d,
    output wire fire
);
    reg kill = 1'b0;
    reg count = 1'b0;
    always @(posedge clk_osc) begin
        count <= !count;
        kill  <= count;
    end

    (* keep *) OFS1P3DX fire_reg (.D(d), .SP(1'b1), .SCLK(clk), .CD(kill | rst), .Q(fire));
endmodule
