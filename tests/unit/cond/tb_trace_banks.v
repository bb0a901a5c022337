// Trace bank testbench
`timescale 1ns/1ps
module tb_trace_banks;
    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg  [63:0]      wr_en = 64'd0;
    reg              wr_buf = 1'b0;
    reg  [8:0]       wr_addr = 9'd0;
    reg  [64*36-1:0] wr_data = {64*36{1'b0}};
    reg              rd_buf = 1'b0;
    reg  [64*9-1:0]  rd_addr = {64*9{1'b0}};
    wire [64*36-1:0] rd_data;

    trace_banks dut (
        .clk(clk), .wr_en(wr_en), .wr_buf(wr_buf), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_buf(rd_buf), .rd_addr(rd_addr), .rd_data(rd_data));

    reg [35:0]      model [0:64*1024-1];
    reg [64*36-1:0] expect_1, expect_2, expect_3;
    reg             check_1 = 1'b0, check_2 = 1'b0, check_3 = 1'b0;
    integer errors = 0;
    integer checked = 0;
    integer seed = 11;
    integer e, n, cycle;

    function [35:0] random36(input integer dummy);
        random36 = {$random(seed), $random(seed)};
    endfunction

    // Drive one write cycle
    task write_cycle(input [63:0] enables, input buffer, input [8:0] address);
        begin
            wr_en   <= enables;
            wr_buf  <= buffer;
            wr_addr <= address;
            for (e = 0; e < 64; e = e + 1) begin
                wr_data[36*e +: 36] <= random36(0);
            end
        end
    endtask

    // Track writes in the model
    integer m;
    always @(posedge clk)
        for (m = 0; m < 64; m = m + 1)
            if (wr_en[m]) model[(m*1024) + {wr_buf, wr_addr}] <= wr_data[36*m +: 36];

    // Compare reads two cycles after their address
    // Data is sampled just after the edge that ends the second cycle.
    always @(posedge clk) begin
        #1;
        if (check_3) begin
            checked = checked + 1;
            if (rd_data !== expect_3) begin
                errors = errors + 1;
                if (errors <= 5) $display("  mismatch at %0t: read %h expected %h", $time, rd_data, expect_3);
            end
        end
    end

    // Issue one read cycle
    task read_cycle(input buffer, input random_addresses);
        reg [8:0] address;
        begin
            rd_buf <= buffer;
            for (e = 0; e < 64; e = e + 1) begin
                address = random_addresses ? $random(seed) : n;
                rd_addr[9*e +: 9] <= address;
                expect_1[36*e +: 36] = model[(e*1024) + {buffer, address}];
            end
        end
    endtask

    always @(posedge clk) begin
        expect_2 <= expect_1;
        check_2  <= check_1;
        expect_3 <= expect_2;
        check_3  <= check_2;
    end

    initial begin
        #50000000;
        $display("FAIL: time-out");
        $finish;
    end

    // Drive inputs just after the edge, once the model has settled
    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    initial begin
        tick;

        // Fill both buffers
        $display("fill: 1024 words into every element");
        $fflush;
        for (n = 0; n < 1024; n = n + 1) begin
            write_cycle({64{1'b1}}, n[9], n[8:0]);
            tick;
        end
        wr_en <= 64'd0;

        // Overwrite some elements
        $display("partial: 3000 writes with random element enables");
        $fflush;
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            write_cycle({$random(seed), $random(seed)} & {$random(seed), $random(seed)}, $random(seed), $random(seed));
            tick;
        end
        wr_en <= 64'd0;
        tick;
        tick;

        // Read one buffer while the other is written
        $display("ping-pong: random reads of one buffer while the other is written");
        $fflush;
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            write_cycle({$random(seed), $random(seed)}, cycle < 2000, $random(seed));
            read_cycle(cycle >= 2000, 1'b1);
            check_1 <= 1'b1;
            tick;
        end
        wr_en   <= 64'd0;
        check_1 <= 1'b0;
        tick;
        tick;
        tick;

        // Read everything back in order
        $display("sweep: every word of both buffers");
        $fflush;
        for (n = 0; n < 1024; n = n + 1) begin
            read_cycle(n[9], 1'b0);
            check_1 <= 1'b1;
            tick;
        end
        check_1 <= 1'b0;
        repeat (4) tick;

        $display("checked %0d read cycles, %0d errors", checked, errors);
        if (errors == 0 && checked == 5024) $display("PASS: trace banks");
        else                                $display("FAIL: trace banks");
        $finish;
    end
endmodule
