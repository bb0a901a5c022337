// Forwarded clock monitor
module clock_monitor (
    input  wire       clk_ref,
    /* verilator lint_off SYNCASYNCNET */
    input  wire       rst_ref,
    input  wire       rst_core,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [1:0] sclk,
    input  wire       clk_core,
    output wire [1:0] clk_ok,
    output wire [1:0] clk_return,
    output wire [1:0] core_clk_ok,
    output wire [1:0] core_clk_return
);
    // A window is 32 reference cycles (1.28 us), 153.6 sclk cycles at
    // 120 MHz. The 10-bit count only aliases above 800 MHz, which no
    // fabric clock reaches.
    localparam [9:0] COUNT_LOW  = 10'd128;
    localparam [9:0] COUNT_HIGH = 10'd180;
    localparam [1:0] GOOD_WINDOWS = 2'd3;

    function [9:0] gray_to_binary(input [9:0] gray);
        integer i;
        begin
            gray_to_binary[9] = gray[9];
            for (i = 8; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // time the windows
    reg [4:0] window_timer = 5'd0;
    always @(posedge clk_ref or posedge rst_ref)
        if (rst_ref) window_timer <= 5'd0;
        else         window_timer <= window_timer + 5'd1;

    wire window_end = window_timer == 5'd31;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : gen_side
            // count in Gray code, never reset
            reg [9:0] count_binary = 10'd0;
            reg [9:0] count_gray = 10'd0;
            always @(posedge sclk[s]) begin
                count_binary <= count_binary + 10'd1;
                count_gray   <= (count_binary + 10'd1) ^ ((count_binary + 10'd1) >> 1);
            end

            wire [9:0] gray_ref;
            sync_bit #(.WIDTH(10)) gray_sync (.clk(clk_ref), .rst(1'b0), .d(count_gray), .q(gray_ref));

            // compare each window's count with the range
            reg  [9:0] last_count = 10'd0;
            reg  [1:0] good = 2'd0;
            reg        present = 1'b0;
            reg        returned = 1'b0;
            wire [9:0] now_count = gray_to_binary(gray_ref);
            wire [9:0] window_count = now_count - last_count;
            wire       in_range = window_count >= COUNT_LOW && window_count <= COUNT_HIGH;

            // call a clock present after four good windows in a row, and
            // absent after the first bad one
            always @(posedge clk_ref or posedge rst_ref)
                if (rst_ref) begin
                    last_count <= 10'd0;
                    good       <= 2'd0;
                    present    <= 1'b0;
                    returned   <= 1'b0;
                end else begin
                    returned <= 1'b0;
                    if (window_end) begin
                        last_count <= now_count;
                        if (!in_range) begin
                            good    <= 2'd0;
                            present <= 1'b0;
                        end else if (good != GOOD_WINDOWS) begin
                            good <= good + 2'd1;
                        end else if (!present) begin
                            present  <= 1'b1;
                            returned <= 1'b1;
                        end
                    end
                end

            assign clk_ok[s]     = present;
            assign clk_return[s] = returned;

            // cross to the core
            sync_bit ok_sync (.clk(clk_core), .rst(rst_core), .d(present), .q(core_clk_ok[s]));
            sync_pulse return_sync (
                .src_clk(clk_ref), .src_rst(rst_ref), .src_pulse(returned),
                .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(core_clk_return[s])
            );
        end
    endgenerate
endmodule
