// Trace bank testbench
`timescale 1ns/1ps
module tb_trace_banks;
    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg  [3:0]       wr_en = 4'd0;
    reg  [3:0]       wr_shift = 4'd0;
    reg              wr_buf = 1'b0;
    reg  [8:0]       wr_addr = 9'd0;
    reg  [16*12-1:0] wr_sample = {16*12{1'b0}};
    reg              rd_buf = 1'b0;
    reg  [64*9-1:0]  rd_addr = {64*9{1'b0}};
    wire [64*36-1:0] rd_data;

    trace_banks dut (
        .clk(clk), .wr_en(wr_en), .wr_shift(wr_shift), .wr_buf(wr_buf), .wr_addr(wr_addr),
        .wr_sample(wr_sample), .rd_buf(rd_buf), .rd_addr(rd_addr), .rd_data(rd_data));

    reg [35:0]      model [0:64*1024-1];
    reg [23:0]      history [0:63];
    reg [11:0]      trace [0:2*64*514-1];
    reg [64*36-1:0] expect_1, expect_2, expect_3;
    reg             check_1 = 1'b0, check_2 = 1'b0, check_3 = 1'b0;
    integer errors = 0;
    integer checked = 0;
    integer seed = 11;
    integer e, k, n, cycle;

    // Track writes and history shifts in the model
    // Both use the history from before the edge, as the banks do. The banks
    // register the buffer selects, so a write goes to the buffer that wr_buf
    // selected one cycle earlier.
    reg     wr_buf_late = 1'b0;
    integer m;
    always @(posedge clk) begin
        wr_buf_late <= wr_buf;
        for (m = 0; m < 64; m = m + 1) begin
            if (wr_en[m/16])
                model[(m*1024) + {wr_buf_late, wr_addr}] <= {wr_sample[12*(m%16) +: 12], history[m]};
            if (wr_shift[m/16])
                history[m] <= {wr_sample[12*(m%16) +: 12], history[m][23:12]};
        end
    end

    // Compare reads two cycles after their address
    // Data is sampled just after the edge that ends the second cycle.
    always @(posedge clk) begin
        #1;
        if (check_3) begin
            checked = checked + 1;
            if (^expect_3 === 1'bx) begin
                errors = errors + 1;
                if (errors <= 5) $display("  unknown expected word at %0t", $time);
            end else if (rd_data !== expect_3) begin
                errors = errors + 1;
                if (errors <= 5) $display("  mismatch at %0t: read %h expected %h", $time, rd_data, expect_3);
            end
        end
    end

    always @(posedge clk) begin
        expect_2 <= expect_1;
        check_2  <= check_1;
        expect_3 <= expect_2;
        check_3  <= check_2;
    end

    // Drive one cycle with random controls and samples
    task random_cycle(input [3:0] enables, input [3:0] shifts, input buffer, input [8:0] address);
        begin
            wr_en    <= enables;
            wr_shift <= shifts;
            wr_buf   <= buffer;
            wr_addr  <= address;
            for (k = 0; k < 16; k = k + 1)
                wr_sample[12*k +: 12] <= $random(seed);
        end
    endtask

    // Issue one read cycle against the model
    // The read uses the select driven in the cycle before, which rd_buf
    // still holds here.
    task read_cycle(input buffer, input random_addresses);
        reg [8:0] address;
        begin
            for (e = 0; e < 64; e = e + 1) begin
                address = random_addresses ? $random(seed) : n;
                rd_addr[9*e +: 9] <= address;
                expect_1[36*e +: 36] = model[(e*1024) + {rd_buf, address}];
            end
            rd_buf <= buffer;
        end
    endtask

    // Issue one read cycle against the captured traces
    // Word n must hold samples n + 2, n + 1 and n, whatever the model says.
    // The caller selects the buffer a cycle ahead.
    task read_trace(input buffer, input [8:0] address);
        integer base;
        begin
            rd_buf <= buffer;
            for (e = 0; e < 64; e = e + 1) begin
                base = (buffer*64 + e)*514 + address;
                rd_addr[9*e +: 9] <= address;
                expect_1[36*e +: 36] = {trace[base + 2], trace[base + 1], trace[base]};
            end
        end
    endtask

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

    // Capture 514 samples per element in the conditioner's order
    // Samples 0 and 1 only shift, and the two zero pads write words 510 and
    // 511. Idle cycles carry random samples and addresses with both enables
    // low. The buffer is selected a cycle before the first sample and held,
    // as the conditioner does.
    task capture(input buffer, input interleaved);
        integer position [0:3];
        integer group, left, idle, sample;
        begin
            wr_buf <= buffer;
            tick;
            for (group = 0; group < 4; group = group + 1) position[group] = 0;
            left  = 4*514;
            group = 3;
            idle  = 0;
            while (left > 0) begin
                if (($random(seed) & 7) == 0) begin
                    random_cycle(4'd0, 4'd0, buffer, $random(seed));
                    idle = idle + 1;
                end else begin
                    group = interleaved ? $unsigned($random(seed)) % 4 : (group + 1) % 4;
                    while (position[group] == 514) group = (group + 1) % 4;
                    n = position[group];
                    for (k = 0; k < 16; k = k + 1) begin
                        sample = n < 512 ? $random(seed) : 0;
                        trace[(buffer*64 + 16*group + k)*514 + n] = sample;
                        wr_sample[12*k +: 12] <= sample;
                    end
                    wr_en    <= n >= 2 ? 4'b0001 << group : 4'd0;
                    wr_shift <= 4'b0001 << group;
                    wr_buf   <= buffer;
                    wr_addr  <= n - 2;
                    position[group] = n + 1;
                    left = left - 1;
                end
                tick;
            end
            wr_en    <= 4'd0;
            wr_shift <= 4'd0;
            $display("capture: buffer %0d, 2056 group samples, %0d idle cycles, %0s", buffer, idle,
                     interleaved ? "groups at random" : "groups in turn");
            $fflush;
        end
    endtask

    integer shift_only, write_only, both;

    initial begin
        tick;

        // Fill both buffers with captures
        capture(1'b0, 1'b0);
        capture(1'b1, 1'b1);
        tick;
        tick;

        $display("capture: every word of both buffers against the traces");
        $fflush;
        rd_buf <= 1'b0;
        tick;
        for (n = 0; n < 1024; n = n + 1) begin
            if (n == 512) begin
                check_1 <= 1'b0;
                rd_buf  <= 1'b1;
                tick;
            end
            read_trace(n[9], n[8:0]);
            check_1 <= 1'b1;
            tick;
        end
        check_1 <= 1'b0;
        repeat (4) tick;

        // Shift and write enables drawn apart
        $display("random: 3000 cycles with random shift and write enables per group");
        $fflush;
        shift_only = 0;
        write_only = 0;
        both       = 0;
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            random_cycle($random(seed), $random(seed), $random(seed), $random(seed));
            tick;
            for (k = 0; k < 4; k = k + 1) begin
                shift_only = shift_only + (wr_shift[k] && !wr_en[k]);
                write_only = write_only + (!wr_shift[k] && wr_en[k]);
                both       = both + (wr_shift[k] && wr_en[k]);
            end
        end
        wr_en    <= 4'd0;
        wr_shift <= 4'd0;
        $display("random: %0d group cycles shift only, %0d write only, %0d both", shift_only, write_only, both);
        tick;
        tick;

        // Read one buffer while the other is written
        $display("ping-pong: random reads of one buffer while the other is written");
        $fflush;
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            random_cycle($random(seed), $random(seed), cycle < 2000, $random(seed));
            read_cycle(cycle >= 2000, 1'b1);
            check_1 <= 1'b1;
            tick;
        end
        wr_en    <= 4'd0;
        wr_shift <= 4'd0;
        check_1  <= 1'b0;
        tick;
        tick;
        tick;

        // Read everything back in order
        $display("sweep: every word of both buffers against the model");
        $fflush;
        for (n = 0; n < 1024; n = n + 1) begin
            read_cycle(n[9], 1'b0);
            check_1 <= 1'b1;
            tick;
        end
        check_1 <= 1'b0;
        repeat (4) tick;

        $display("checked %0d read cycles, %0d errors", checked, errors);
        if (errors == 0 && checked == 6048) $display("PASS: trace banks");
        else                                $display("FAIL: trace banks");
        $finish;
    end
endmodule
