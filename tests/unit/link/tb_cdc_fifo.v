// Dual-clock FIFO testbench
`timescale 1ns / 1ps

// one FIFO form under random traffic and resets
module fifo_bench #(
    parameter NAME             = "inferred",
    parameter WIDTH            = 24,
    parameter DEPTH_LOG2       = 4,
    parameter REGISTERED_READ  = 0,
    parameter REGISTERED_LEVEL = 0,
    parameter GROUP_WIDTH      = 0
) (
    input  wire        run,
    output integer     writes,
    output integer     reads,
    output integer     errors,
    output integer     first_reads
);
    localparam EARLY   = REGISTERED_READ != 0 || GROUP_WIDTH != 0;
    localparam GROUPED = REGISTERED_READ == 0 && GROUP_WIDTH != 0;

    // clocks that change speed now and then
    reg  wr_clk = 1'b0;
    reg  rd_clk = 1'b0;
    real wr_half = 4.17;
    real rd_half = 5.56;
    always #(wr_half) wr_clk = !wr_clk;
    always #(rd_half) rd_clk = !rd_clk;

    initial begin
        writes      = 0;
        reads       = 0;
        errors      = 0;
        first_reads = 0;
        forever begin
            #(3000 + $urandom % 9000);
            wr_half = 2.5 + ($urandom % 400) * 0.01;
            rd_half = 2.5 + ($urandom % 400) * 0.01;
        end
    end

    // resets of either side in mid-traffic
    reg wr_rst = 1'b1;
    reg rd_rst = 1'b1;
    reg wr_after = 1'b0;
    reg rd_after = 1'b0;
    initial begin
        #200;
        wr_rst = 1'b0;
        #37;
        rd_rst = 1'b0;
        forever begin
            #(15000 + $urandom % 25000);
            if ($urandom % 2) begin
                @(posedge wr_clk) wr_rst <= 1'b1;
                repeat (1 + $urandom % 4) @(posedge wr_clk);
                wr_rst <= 1'b0;
                wr_after <= 1'b1;
                @(posedge wr_clk) wr_after <= 1'b0;
            end else begin
                @(posedge rd_clk) rd_rst <= 1'b1;
                repeat (1 + $urandom % 4) @(posedge rd_clk);
                rd_rst <= 1'b0;
                rd_after <= 1'b1;
                @(posedge rd_clk) rd_after <= 1'b0;
            end
        end
    end

    // write a running count, always in the first cycle after a reset
    wire             wr_ready;
    wire             wr_hold;
    wire [DEPTH_LOG2:0] wr_level;
    reg              wr_valid = 1'b0;
    reg  [WIDTH-1:0] count = {WIDTH{1'b0}};
    reg  [6:0]       write_chance = 7'd60;
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            count  <= count + 1'b1;
            writes = writes + 1;
        end
        if ($urandom % 500 == 0) write_chance <= 7'd10 + $urandom % 91;
        wr_valid <= wr_after || wr_rst || ($urandom % 100) < write_chance;
    end

    // read at random, always in the first cycle after a reset
    wire             rd_valid;
    wire [WIDTH-1:0] rd_data;
    wire             rd_hold;
    reg              ready_random = 1'b0;
    reg  [6:0]       read_chance = 7'd60;
    always @(negedge rd_clk) begin
        if ($urandom % 500 == 0) read_chance <= 7'd10 + $urandom % 91;
        ready_random <= rd_after || rd_rst || ($urandom % 100) < read_chance;
    end

    // the grouped form's valid comes a cycle early, so register it as a
    // capture slice reader does and tell the FIFO of a take a cycle late
    wire offered;
    wire take;
    wire rd_ready;
    generate
        if (GROUPED) begin : late_reader
            reg offer = 1'b0;
            reg popped = 1'b0;
            always @(posedge rd_clk or posedge rd_rst)
                if (rd_rst) offer <= 1'b0;
                else        offer <= rd_valid && !take;
            always @(posedge rd_clk) popped <= take;
            assign offered  = offer;
            assign take     = offer && ready_random;
            assign rd_ready = popped;
        end else begin : direct_reader
            assign offered  = rd_valid;
            assign take     = rd_valid && ready_random;
            assign rd_ready = ready_random;
        end
    endgenerate

    cdc_fifo #(
        .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_READ(REGISTERED_READ),
        .REGISTERED_LEVEL(REGISTERED_LEVEL), .GROUP_WIDTH(GROUP_WIDTH)
    ) fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(count), .wr_ready(wr_ready),
        .wr_hold(wr_hold), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
        .rd_hold(rd_hold)
    );

    // check the words: each one the next count unless a hold came between,
    // never an older one, and an offered word unchanged until it is taken
    reg  [WIDTH-1:0] last = {WIDTH{1'b1}};
    reg              held_since = 1'b1;
    reg              offer_seen = 1'b0;
    reg  [WIDTH-1:0] offer_word = {WIDTH{1'b0}};
    reg              hold_seen = 1'b1;
    always @(posedge rd_clk) begin
        if (rd_hold || rd_rst) held_since <= 1'b1;
        if (offer_seen && !rd_hold && !rd_rst && (!offered || rd_data != offer_word)) begin
            errors = errors + 1;
            if (errors < 4) $display("%t FAIL %0s: offered word %h changed or vanished", $realtime, NAME, offer_word);
        end
        if (take) begin
            if (held_since ? (rd_data <= last && last != {WIDTH{1'b1}}) : rd_data != last + 1'b1) begin
                errors = errors + 1;
                if (errors < 4) $display("%t FAIL %0s: read %h after %h", $realtime, NAME, rd_data, last);
            end
            last       <= rd_data;
            held_since <= rd_hold || rd_rst;
            reads      = reads + 1;
            if (hold_seen) first_reads = first_reads + 1;
        end
        hold_seen  <= rd_hold ? 1'b1 : take ? 1'b0 : hold_seen;
        offer_seen <= offered && !take;
        offer_word <= rd_data;
    end

    // the early flag's pointer must stay one ahead of the read pointer
    generate
        if (EARLY) begin : pointer_check
            always @(posedge rd_clk)
                if (fifo.early.r_bin_plus != fifo.r_bin + 1'b1) begin
                    errors = errors + 1;
                    if (errors < 4) $display("%t FAIL %0s: next read pointer %0d, read pointer %0d", $realtime,
                                             NAME, fifo.early.r_bin_plus, fifo.r_bin);
                end
        end
    endgenerate

    wire unused = &{wr_level, run, 1'b0};
endmodule

module tb_cdc_fifo;
    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*64-1:0] name);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("%t PASS %0s", $realtime, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL %0s", $realtime, name);
            end
        end
    endtask

    reg run = 1'b1;
    integer writes [0:2];
    integer reads [0:2];
    integer errors [0:2];
    integer first_reads [0:2];

    fifo_bench #(.NAME("inferred"), .WIDTH(24), .DEPTH_LOG2(4)) inferred (
        .run(run), .writes(writes[0]), .reads(reads[0]), .errors(errors[0]), .first_reads(first_reads[0]));
    fifo_bench #(.NAME("block RAM"), .WIDTH(36), .DEPTH_LOG2(4), .REGISTERED_READ(1)) block_ram (
        .run(run), .writes(writes[1]), .reads(reads[1]), .errors(errors[1]), .first_reads(first_reads[1]));
    fifo_bench #(.NAME("grouped"), .WIDTH(37), .DEPTH_LOG2(4), .GROUP_WIDTH(16)) grouped (
        .run(run), .writes(writes[2]), .reads(reads[2]), .errors(errors[2]), .first_reads(first_reads[2]));

    integer form;
    initial begin
        $display("%t cdc_fifo: three forms under random traffic, clock changes and resets", $realtime);
        #10000000;
        for (form = 0; form < 3; form = form + 1) begin
            $display("%t form %0d: %0d written, %0d read, %0d first reads after a hold, %0d errors", $realtime,
                     form, writes[form], reads[form], first_reads[form], errors[form]);
        end
        check(errors[0] == 0 && reads[0] > 300000, "inferred form keeps order through resets");
        check(errors[1] == 0 && reads[1] > 300000, "block RAM form keeps order through resets");
        check(errors[2] == 0 && reads[2] > 150000, "grouped form with a registered reader keeps order");
        check(first_reads[0] > 100 && first_reads[1] > 100 && first_reads[2] > 100, "every form read after its holds");
        $display("cdc_fifo: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
