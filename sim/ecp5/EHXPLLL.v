// ECP5 PLL model
`timescale 1ns / 1ps
// Behavioural model: blocking assignments, and string parameters
// compared at their own widths, are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output reg  CLKOS2 = 1'b0,
    output reg  CLKOS3 = 1'b0,
    output reg  LOCK = 1'b0,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    // Lock is declared after LOCK_CYCLES steady reference periods. The
    // silicon takes far longer, so a testbench never learns the real lock
    // time from this model.
    localparam LOCK_CYCLES = 32;

    localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    real    ref_period = 0.0;
    real    last_edge = -1.0;
    real    measured;
    real    vco_period;
    real    start_time;
    integer steady = 0;
    reg     running = 1'b0;

    // measure the reference and lock on a steady period
    always @(posedge CLKI or posedge RST)
        if (RST === 1'b1) begin
            steady    = 0;
            last_edge = -1.0;
            running   = 1'b0;
            LOCK      = 1'b0;
        end else begin
            if (last_edge >= 0.0) begin
                measured = $realtime - last_edge;
                if (ref_period > 0.0 && measured > 0.99 * ref_period && measured < 1.01 * ref_period)
                    steady = steady + 1;
                else
                    steady = 0;
                ref_period = measured;
            end
            last_edge = $realtime;

            if (!running && steady >= LOCK_CYCLES) begin
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                start_time = $realtime;
                running    = 1'b1;
                LOCK       = 1'b1;
            end
        end

    // drop lock when the reference stops
    /* verilator lint_off ZERODLY */
    // The poll interval is never zero.
    always begin
        #(ref_period > 0.0 ? ref_period : 10.0);
        if (running && $realtime - last_edge > 4.0 * ref_period) begin
            running   = 1'b0;
            LOCK      = 1'b0;
            steady    = 0;
            last_edge = -1.0;
        end
    end
    /* verilator lint_on ZERODLY */

    // place the first edge of an output from its phase settings
    function real first_edge(input integer div, input integer cphase, input integer fphase);
        real offset;
        begin
            offset = vco_period * ((cphase - (div - 1)) + fphase / 8.0);
            while (offset < 0.0)
                offset = offset + vco_period * div;
            first_edge = start_time + offset;
        end
    endfunction

    // generate each enabled output from absolute edge times, so no
    // rounding error builds up
    /* verilator lint_off ZERODLY */
    // The wait to the next edge is never zero once the output runs.
    generate
        if (CLKOP_ENABLE == "ENABLED") begin : gen_clkop
            real next_edge;
            always begin
                wait (running);
                next_edge = first_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
                while (running) begin
                    #(next_edge - $realtime);
                    if (running) CLKOP = ~CLKOP;
                    next_edge = next_edge + vco_period * CLKOP_DIV / 2.0;
                end
                CLKOP = 1'b0;
            end
        end
    endgenerate

    generate
        if (CLKOS_ENABLE == "ENABLED") begin : gen_clkos
            real next_edge;
            always begin
                wait (running);
                next_edge = first_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
                while (running) begin
                    #(next_edge - $realtime);
                    if (running) CLKOS = ~CLKOS;
                    next_edge = next_edge + vco_period * CLKOS_DIV / 2.0;
                end
                CLKOS = 1'b0;
            end
        end
    endgenerate

    generate
        if (CLKOS2_ENABLE == "ENABLED") begin : gen_clkos2
            real next_edge;
            always begin
                wait (running);
                next_edge = first_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
                while (running) begin
                    #(next_edge - $realtime);
                    if (running) CLKOS2 = ~CLKOS2;
                    next_edge = next_edge + vco_period * CLKOS2_DIV / 2.0;
                end
                CLKOS2 = 1'b0;
            end
        end
    endgenerate

    generate
        if (CLKOS3_ENABLE == "ENABLED") begin : gen_clkos3
            real next_edge;
            always begin
                wait (running);
                next_edge = first_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
                while (running) begin
                    #(next_edge - $realtime);
                    if (running) CLKOS3 = ~CLKOS3;
                    next_edge = next_edge + vco_period * CLKOS3_DIV / 2.0;
                end
                CLKOS3 = 1'b0;
            end
        end
    endgenerate

    /* verilator lint_on ZERODLY */

    wire unused = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                    STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};
endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
