// Beamformer testbench
`timescale 1ns / 1ps
module tb_beamformer #(
    parameter SPACING = 264
);
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg         start = 1'b0;
    reg         raw = 1'b0;
    reg         buf_sel = 1'b0;
    reg  [63:0] mask = 64'd0;
    reg  [18:0] pitch = 19'd0;
    reg signed [12:0] offset = 13'sd0;

    wire        busy, done, rd_buf;
    wire [64*9-1:0]  rd_addr;
    reg  [64*36-1:0] rd_data, bank_stage;
    wire        px_valid, px_first, px_last, raw_valid;
    wire [6:0]  px_line, px_n0, px_n1;
    wire signed [17:0] px_s0, px_s1;
    wire [28:0] px_q0, px_q1;
    wire [31:0] raw_data;

    beamformer #(.RUN_SPACING(SPACING)) dut (
        .clk(clk), .rst(rst), .start(start), .raw(raw), .buf_sel(buf_sel), .mask(mask),
        .pitch(pitch), .offset(offset), .busy(busy), .done(done), .rd_buf(rd_buf),
        .rd_addr(rd_addr), .rd_data(rd_data), .px_valid(px_valid), .px_first(px_first),
        .px_last(px_last), .px_line(px_line), .px_s0(px_s0), .px_s1(px_s1), .px_q0(px_q0),
        .px_q1(px_q1), .px_n0(px_n0), .px_n1(px_n1), .raw_valid(raw_valid), .raw_data(raw_data));

    // Trace banks, word {buffer, element, address}
    reg [35:0] bank [0:65535];
    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 64; e = e + 1)
            bank_stage[e*36 +: 36] <= bank[{rd_buf, e[5:0], rd_addr[e*9 +: 9]}];
        rd_data <= bank_stage;
    end

    // Cycle count and output log
    integer cycle = 0;
    integer log_file = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (log_file != 0 && px_valid)
            $fwrite(log_file, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, px_line,
                    px_first, px_last, px_s0, px_s1, px_q0, px_q1, px_n0, px_n1);
        if (log_file != 0 && raw_valid)
            $fwrite(log_file, "R %0d %08h\n", cycle, raw_data);
        if (log_file != 0 && done)
            $fwrite(log_file, "D %0d\n", cycle);
        if (px_valid && raw_valid) begin
            errors = errors + 1;
            $display("tb: px_valid and raw_valid together at cycle %0d", cycle);
        end
    end

    // Run the cases
    reg [1023:0] directory;
    reg [1023:0] name;
    integer      count, index, params, status, started, limit, reset_at;
    integer      case_pitch, case_offset, case_raw, case_buf;
    reg [31:0]   mask_high, mask_low;

    task run_frame;
        input integer cut;
        input integer immediate;
        begin
            if (!immediate)
                @(posedge clk);
            start   <= 1'b1;
            raw     <= case_raw[0];
            buf_sel <= case_buf[0];
            mask    <= {mask_high, mask_low};
            pitch   <= case_pitch[18:0];
            offset  <= case_offset[12:0];
            @(posedge clk);
            start   <= 1'b0;
            started = cycle;
            if (log_file != 0)
                $fwrite(log_file, "S %0d\n", started);
            limit = 60000;
            while (!done && limit > 0 && !(cut > 0 && cycle - started >= cut)) begin
                @(posedge clk);
                limit = limit - 1;
            end
            if (limit == 0) begin
                errors = errors + 1;
                $display("tb: no done within 60000 cycles");
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", directory)) begin
            $display("tb: missing +dir");
            $finish;
        end
        if (!$value$plusargs("cases=%d", count)) begin
            $display("tb: missing +cases");
            $finish;
        end
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        for (index = 0; index < count; index = index + 1) begin
            $sformat(name, "%0s/case%0d.params", directory, index);
            params = $fopen(name, "r");
            if (params == 0) begin
                $display("tb: cannot open %0s", name);
                $finish;
            end
            status = $fscanf(params, "%d %d %h %h %d %d", case_pitch, case_offset, mask_high,
                             mask_low, case_raw, case_buf);
            $fclose(params);
            $sformat(name, "%0s/case%0d.bank", directory, index);
            $readmemh(name, bank);

            $display("tb: case %0d pitch %0d offset %0d raw %0d buffer %0d", index, case_pitch,
                     case_offset, case_raw, case_buf);
            $sformat(name, "%0s/case%0d.out", directory, index);

            // Cut one frame short with a reset, then start in the first cycle after it
            if (index == reset_at) begin
                $display("tb: case %0d cut by a reset at 12000 cycles", index);
                run_frame(12000, 0);
                rst <= 1'b1;
                @(posedge clk);
                #1 log_file = $fopen(name, "w");
                repeat (2) @(posedge clk);
                rst <= 1'b0;
                run_frame(0, 1);
            end else begin
                log_file = $fopen(name, "w");
                run_frame(0, 0);
            end
            @(posedge clk);
            if (busy) begin
                errors = errors + 1;
                $display("tb: busy still high after done");
            end
            $display("tb: case %0d took %0d cycles", index, cycle - started);
            $fclose(log_file);
            log_file = 0;
            repeat (3) @(posedge clk);
        end

`ifndef RTL_DELAY
        errors = errors + dut.delays.protocol_errors;
`endif
        $display("tb: %0d handshake errors", errors);
        $sformat(name, "%0s/testbench.txt", directory);
        params = $fopen(name, "w");
        $fwrite(params, "errors %0d\n", errors);
        $fclose(params);
        $finish;
    end
endmodule
