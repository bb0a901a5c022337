// Reset controller
module reset_ctrl #(
    parameter HOLD_CYCLES = 16
) (
    input  wire       clk_ref,
    input  wire       pll_lock_core,
    input  wire       pll_lock_sdram,

    input  wire       clk_core,
    input  wire       clk_sdram,
    input  wire       usb_clk,
    input  wire       sclk_l,
    input  wire       sclk_r,

    input  wire [4:0] reset_request,
    input  wire       clock_return_l,
    input  wire       clock_return_r,

    output wire       rst_left,
    output wire       rst_right,
    output wire       rst_sdram,
    output wire       rst_usb,
    output wire       rst_core,
    output wire       por_usb,
    output reg        usb_reset_n = 1'b0
);
    localparam LEFT = 0, RIGHT = 1, SDRAM = 2, USB = 3, CORE = 4;
    localparam [4:0] HOLD = HOLD_CYCLES;

    // lock flags on the reference clock
    wire lock_core, lock_sdram;
    sync_bit #(.WIDTH(2)) lock_s (
        .clk(clk_ref), .rst(1'b0), .d({pll_lock_core, pll_lock_sdram}), .q({lock_core, lock_sdram})
    );

    // power-on: both PLLs locked, then a hold time
    reg [4:0] power_count = HOLD;
    reg       power_on = 1'b1;
    reg       power_on_out = 1'b1;

    always @(posedge clk_ref) begin
        if (!lock_core || !lock_sdram)
            power_count <= HOLD;
        else if (power_count != 5'd0)
            power_count <= power_count - 1'b1;
        if (power_count == 5'd0)
            power_on <= 1'b0;
        power_on_out <= power_on;
        usb_reset_n  <= !power_on;
    end

    // Cross the requests by toggles that are never reset, so a core reset
    // requested from the core still arrives after the core itself is held.
    wire [4:0] request_ref;
    genvar d;
    generate for (d = 0; d < 5; d = d + 1) begin : request_x
        sync_pulse request_s (
            .src_clk(clk_core), .src_rst(rst_core), .src_pulse(reset_request[d]),
            .dst_clk(clk_ref), .dst_rst(power_on), .dst_pulse(request_ref[d])
        );
    end endgenerate

    // restart causes per domain
    wire [4:0] restart;
    assign restart[LEFT]  = request_ref[LEFT] | clock_return_l;
    assign restart[RIGHT] = request_ref[RIGHT] | clock_return_r;
    assign restart[SDRAM] = request_ref[SDRAM] | !lock_sdram;
    assign restart[USB]   = request_ref[USB];
    assign restart[CORE]  = request_ref[CORE] | !lock_core;

    // hold each domain for HOLD reference cycles
    reg [4:0] domain_reset = 5'b11111;

    generate for (d = 0; d < 5; d = d + 1) begin : hold_x
        reg [4:0] hold = 5'd0;
        always @(posedge clk_ref) begin
            if (restart[d])
                hold <= HOLD;
            else if (hold != 5'd0)
                hold <= hold - 1'b1;
            domain_reset[d] <= power_on || restart[d] || hold != 5'd0;
        end
    end endgenerate

    // release in each domain
    reset_sync left_s  (.clk(sclk_l),    .rst_in(domain_reset[LEFT]),  .rst_out(rst_left));
    reset_sync right_s (.clk(sclk_r),    .rst_in(domain_reset[RIGHT]), .rst_out(rst_right));
    reset_sync sdram_s (.clk(clk_sdram), .rst_in(domain_reset[SDRAM]), .rst_out(rst_sdram));
    reset_sync usb_s   (.clk(usb_clk),   .rst_in(domain_reset[USB]),   .rst_out(rst_usb));
    reset_sync core_s  (.clk(clk_core),  .rst_in(domain_reset[CORE]),  .rst_out(rst_core));
    reset_sync por_s   (.clk(usb_clk),   .rst_in(power_on_out),        .rst_out(por_usb));
endmodule
