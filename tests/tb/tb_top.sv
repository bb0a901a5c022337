// Top-level testbench
`timescale 1ns / 1ps
// Waits come from the scenario and the plusargs, and counters are
// updated in place.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
module tb_top;
    // Board clock, 25 MHz
    logic clk_ref = 1'b0;
    always #20.0 clk_ref = ~clk_ref;

    logic interlock_n = 1'b1;

    wire        fe_l_clk, fe_l_frame, fe_r_clk, fe_r_frame;
    wire [15:0] fe_l_data, fe_r_data;
    wire        fe_spi_sclk, fe_spi_mosi, fe_spi_miso, fe_spi_cs_n, fe_reset_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    // The bridge reset is both logged and taken asynchronously by the design
    /* verilator lint_off SYNCASYNCNET */
    wire        usb_clk, usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n;
    /* verilator lint_on SYNCASYNCNET */
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    wire        laser_fire;
    wire [1:0]  laser_lambda, status_led;

    // The bypassed build keeps the design's own static delay tap
`ifdef SDRAM_BYPASS
    gmunden_top #(.SDRAM_CALIBRATE(0)) dut (
`else
    gmunden_top dut (
`endif
        .clk_ref(clk_ref),
        .fe_l_clk(fe_l_clk), .fe_l_frame(fe_l_frame), .fe_l_data(fe_l_data),
        .fe_r_clk(fe_r_clk), .fe_r_frame(fe_r_frame), .fe_r_data(fe_r_data),
        .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_miso(fe_spi_miso),
        .fe_spi_cs_n(fe_spi_cs_n), .fe_reset_n(fe_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n),
        .laser_fire(laser_fire), .laser_lambda(laser_lambda), .interlock_n(interlock_n),
        .status_led(status_led)
    );

    fe_board frontend (
        .laser_fire(laser_fire),
        .fe_l_clk(fe_l_clk), .fe_l_frame(fe_l_frame), .fe_l_data(fe_l_data),
        .fe_r_clk(fe_r_clk), .fe_r_frame(fe_r_frame), .fe_r_data(fe_r_data),
        .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_miso(fe_spi_miso),
        .fe_spi_cs_n(fe_spi_cs_n), .fe_reset_n(fe_reset_n)
    );

    sdram_model sdram (
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    usb_host host (
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n),
        .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n)
    );

    // Logs
    int     events_fd;
    string  out_dir = "build/tb/run";

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    initial begin
        void'($value$plusargs("out=%s", out_dir));
        events_fd = $fopen({out_dir, "/events.log"}, "w");
        frontend.events_fd = events_fd;
        frontend.capture_fd = $fopen({out_dir, "/capture.log"}, "w");
        host.events_fd = events_fd;
        host.upstream_fd = $fopen({out_dir, "/upstream.log"}, "w");
        sdram.events_fd = events_fd;
        if (events_fd == 0 || frontend.capture_fd == 0 || host.upstream_fd == 0) begin
            $display("tb: cannot open the logs in %s", out_dir);
            $finish;
        end
`ifdef SDRAM_BYPASS
        $fdisplay(events_fd, "H 0 calibrate 0 static_tap %0d", dut.SDRAM_STATIC_TAP);
`else
        $fdisplay(events_fd, "H 0 calibrate 1");
`endif
    end

    // Pins worth logging
    logic [1:0] lambda_shown = 2'd0;
    longint     lambda_since_ps = 0;

    always @(laser_lambda) begin
        $fdisplay(events_fd, "L %0d %0d", now_ps(), laser_lambda);
        lambda_shown = laser_lambda;
        lambda_since_ps = now_ps();
    end
    always @(status_led) $fdisplay(events_fd, "G %0d %0d", now_ps(), status_led);
    always @(fe_reset_n) $fdisplay(events_fd, "R %0d fe_reset_n %0d", now_ps(), fe_reset_n);
    always @(usb_reset_n) $fdisplay(events_fd, "R %0d usb_reset_n %0d", now_ps(), usb_reset_n);

    // Commands
    int commands = 0;

    // The scenario's last command, for a wait on its answer
    logic        last_rw = 1'b0;
    logic [15:0] last_addr = 16'd0;
    longint      last_queued_ps = 0;
    int          last_responses = 0;

    task automatic command(logic rw, logic [15:0] addr, logic [31:0] data, int flags);
        $fdisplay(events_fd, "C %0d %0d %0d %0d %0d %0d", now_ps(), commands, rw, addr, data, flags);
        commands++;
        if ((flags & 4) == 0) begin
            last_rw = rw;
            last_addr = addr;
            last_queued_ps = now_ps();
            last_responses = host.responses.size();
        end
        host.send_command(rw, addr, data);
    endtask

    // Watchdog kicks in the background
    longint kick_period_ps = 0;

    initial forever begin
        if (kick_period_ps == 0) #1000.0;
        else begin
            #(kick_period_ps / 1000.0);
            if (kick_period_ps != 0) command(1'b1, 16'h000C, 32'd0, 4);
        end
    end

    // Fire edges for the runner
    int     fires_seen = 0;
    longint last_fire_ps = -1;

    always @(posedge laser_fire) begin
        fires_seen++;
        last_fire_ps = now_ps();
    end

    // Wavelength at each fire and how long it has been shown
    // A change in the fire's own time step may be seen after the edge, so
    // the level is compared with the last one logged.
    always @(posedge laser_fire)
        $fdisplay(events_fd, "V %0d %0d %0d", now_ps(), laser_lambda,
                  laser_lambda === lambda_shown ? now_ps() - lambda_since_ps : 0);

    // Log traffic counts at each fire
    always @(posedge laser_fire)
        $fdisplay(events_fd, "N %0d %0d %0d %0d %0d %0d", now_ps(), sdram.cycles, sdram.commands,
                  sdram.words_written, sdram.words_read, host.up_words);

`ifdef ENGINE_PROBE
    // Engine output of each frame
    // The probe reads signals inside the design by name, which the netlist
    // build does not keep, so only the rate build defines ENGINE_PROBE.
    longint core_cycle = 0, engine_start = 0, engine_first = 0, engine_last = 0;
    int     engine_pairs = 0, engine_lines = 0;

    always @(posedge dut.clk_core) begin
        core_cycle++;
        if (dut.bf_start) begin
            engine_start = core_cycle;
            engine_pairs = 0;
            engine_lines = 0;
        end
        if (dut.px_valid) begin
            if (engine_pairs == 0) engine_first = core_cycle;
            engine_last = core_cycle;
            engine_pairs++;
            if (dut.px_first) engine_lines++;
        end
        if (dut.bf_done)
            $fdisplay(events_fd, "B %0d %0d %0d %0d %0d %0d %0d", now_ps(), engine_start, engine_first,
                      engine_last, core_cycle, engine_pairs, engine_lines);
    end
`endif

`ifdef CAL_PROBE
    // SDRAM ready, SDRAM_CAL bit 16 and register accesses by core cycle
    // The register file registers sdram_ready and sdram_calibration as they
    // arrive, so STATUS bit 10 and SDRAM_CAL bit 16 change from the cycle in
    // which the logged level is seen. All are sampled before the edge's own
    // updates, as the design sees them.
    longint probe_cycle = 0;
    logic   probe_ready = 1'b0;
    logic   probe_calibrated = 1'b0;

    always @(posedge dut.clk_core) begin
        probe_cycle++;
        if (dut.sdram_ready !== probe_ready) begin
            probe_ready = dut.sdram_ready;
            $fdisplay(events_fd, "Y %0d %0d %0d %0d", now_ps(), probe_cycle, probe_ready, dut.cmd_valid);
        end
        if (dut.sdram_calibration[16] !== probe_calibrated) begin
            probe_calibrated = dut.sdram_calibration[16];
            $fdisplay(events_fd, "W %0d %0d %0d", now_ps(), probe_cycle, probe_calibrated);
        end
        if (dut.cmd_valid && dut.cmd_ready)
            $fdisplay(events_fd, "J %0d %0d %0d %0d", now_ps(), probe_cycle, dut.cmd_addr, dut.cmd_rw);
    end
`endif

    // Sim progress
    longint progress_ps = 100_000_000;
    initial forever begin
        #(progress_ps / 1000.0);
        $display("tb: %0d us, %0d fires, %0d frames, %0d upstream words, %0d commands",
                 now_ps() / 1_000_000, fires_seen, host.frames_received, host.up_words, commands);
        $fflush();
    end

    // Time limit
    initial begin
        automatic longint limit_us = 50_000;
        void'($value$plusargs("limit_us=%d", limit_us));
        #(real'(limit_us) * 1000.0);
        $fdisplay(events_fd, "X %0d simulation reached its %0d us limit", now_ps(), limit_us);
        finish();
    end

    task automatic finish();
        sdram.report();
        $fdisplay(events_fd, "T %0d %0d %0d %0d %0d %0d", now_ps(), sdram.cycles, sdram.commands,
                  sdram.words_written, sdram.words_read, host.up_words);
        $fdisplay(events_fd, "Z %0d", now_ps());
        $fflush(events_fd);
        $fflush(frontend.capture_fd);
        $fflush(host.upstream_fd);
        $display("tb: finished at %0d us", now_ps() / 1_000_000);
        $finish;
    endtask

    // Scenario runner
    localparam int OP_END = 0, OP_DELAY = 1, OP_WRITE = 2, OP_READ = 3, OP_POLL = 4,
                   OP_WAIT_FRAMES = 5, OP_WAIT_FIRE = 6, OP_STALL = 7, OP_FE_MODE = 8,
                   OP_FE_SLIP = 9, OP_FE_QUIET = 10, OP_INTERLOCK = 11, OP_RANDOM_STALLS = 12,
                   OP_KICK = 13, OP_WAIT_SENT = 14, OP_MARK = 15, OP_WAIT_VALID = 16,
                   OP_STALL_AT_END = 17, OP_WAIT_TRAINING = 18, OP_WAIT_INIT = 19,
                   OP_TXE_PATTERN = 20, OP_WAIT_ANSWER = 21, OP_AFTER_FIRE = 22,
                   OP_WAIT_UPLOAD = 23, OP_WAIT_WORDS = 24;

    task automatic fail(string message);
        $fdisplay(events_fd, "X %0d %s", now_ps(), message);
        $display("tb: %0d us: %s", now_ps() / 1_000_000, message);
        $fflush();
    endtask

    function automatic string direction(logic rw);
        if (rw) return "write";
        return "read";
    endfunction

    // The usb_txe_n pattern in force, for failure messages
    function automatic string txe_note();
        if (host.txe_low > 0) return $sformatf(", usb_txe_n low %0d edges and high %0d", host.txe_low, host.txe_high);
        return "";
    endfunction

    // Whether a response to the last command has come since a count of responses
    function automatic bit answered(int from);
        for (int i = from; i < host.responses.size(); i++)
            if (host.responses[i].addr == last_addr && host.responses[i].rw == last_rw) return 1'b1;
        return 1'b0;
    endfunction

    task automatic poll(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, longint timeout_ps);
        longint deadline = now_ps() + timeout_ps;
        int seen;
        forever begin
            wait (host.down_queue.size() == 0);
            seen = host.responses.size();
            command(1'b0, addr, 32'd0, 4);
            while (now_ps() < deadline) begin
                #100.0;
                while (seen < host.responses.size()) begin
                    if (host.responses[seen].addr == addr && host.responses[seen].rw == 1'b0) begin
                        if ((host.responses[seen].data & mask) == value) begin
                            $fdisplay(events_fd, "P %0d %0d %0d %0d ok", now_ps(), addr, mask, value);
                            return;
                        end
                        seen = host.responses.size() + 1;
                        break;
                    end
                    seen++;
                end
                if (seen > host.responses.size()) break;
            end
            if (now_ps() >= deadline) begin
                fail($sformatf("poll of 0x%04x for 0x%08x under 0x%08x timed out", addr, value, mask));
                return;
            end
            #2000.0;
        end
    endtask

    initial begin
        automatic string path = "actions.txt";
        automatic int fd, count, op;
        automatic longint a, b, c, d;
        automatic longint deadline;
        automatic int target;
        automatic longint words_from;
        automatic bit ended = 1'b0;

        void'($value$plusargs("actions=%s", path));
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail({"cannot open the actions file ", path});
            finish();
        end
        #1.0;
        while (!$feof(fd) && !ended) begin
            count = $fscanf(fd, "%d %d %d %d %d\n", op, a, b, c, d);
            if (count != 5) begin
                if (!$feof(fd)) fail("unreadable action line");
                break;
            end
            $fdisplay(events_fd, "A %0d %0d %0d %0d %0d %0d", now_ps(), op, a, b, c, d);
            case (op)
                OP_END: begin
                    #(real'(a) / 1000.0);
                    finish();
                    ended = 1'b1;
                end
                OP_DELAY: #(real'(a) / 1000.0);
                OP_WRITE: command(1'b1, a[15:0], b[31:0], int'(c));
                OP_READ: command(1'b0, a[15:0], 32'd0, int'(b));
                OP_POLL: poll(a[15:0], b[31:0], c[31:0], d);
                OP_WAIT_FRAMES: begin
                    deadline = now_ps() + b;
                    while (longint'(host.frames_received) < a && now_ps() < deadline) #1000.0;
                    if (longint'(host.frames_received) < a) fail($sformatf("waited for %0d frames, %0d came", a, host.frames_received));
                    else $fdisplay(events_fd, "P %0d frames %0d ok", now_ps(), a);
                end
                OP_WAIT_FIRE: begin
                    deadline = now_ps() + a;
                    target = fires_seen + 1;
                    while (fires_seen < target && now_ps() < deadline) #10.0;
                    if (fires_seen < target) fail("waited for a fire, none came");
                end
                OP_STALL: host.stall(a);
                OP_FE_MODE: frontend.set_mode(int'(a), int'(b));
                OP_FE_SLIP: frontend.set_slip(int'(a), int'(b), int'(c));
                OP_FE_QUIET: frontend.set_quiet(int'(a), int'(b));
                OP_INTERLOCK: begin
                    interlock_n = a[0];
                    $fdisplay(events_fd, "E %0d interlock %s", now_ps(), a[0] ? "open" : "closed");
                end
                OP_RANDOM_STALLS: host.random_stall_permille = int'(a);
                OP_KICK: kick_period_ps = a;
                OP_WAIT_SENT: begin
                    deadline = now_ps() + a;
                    while (host.down_queue.size() != 0 && now_ps() < deadline) #100.0;
                    if (host.down_queue.size() != 0) fail("commands still waiting for the bridge");
                end
                OP_MARK: $fdisplay(events_fd, "K %0d %0d", now_ps(), a);
                OP_WAIT_VALID: begin
                    deadline = now_ps() + a;
                    target = host.valid_frames + 1;
                    while (host.valid_frames < target && now_ps() < deadline) #1000.0;
                    if (host.valid_frames < target) fail("waited for a valid frame, none came");
                    else $fdisplay(events_fd, "P %0d valid frame ok", now_ps());
                end
                OP_STALL_AT_END: begin
                    deadline = now_ps() + c;
                    host.arm_end_stall(int'(a), b);
                    while (host.end_stall_armed && now_ps() < deadline) #100.0;
                    if (host.end_stall_armed) fail("no frame packet reached its stall point");
                end
                OP_WAIT_TRAINING: begin
                    deadline = now_ps() + b;
                    while (sdram.training_reads < a && now_ps() < deadline) #100.0;
                    if (sdram.training_reads < a) fail($sformatf("waited for %0d training reads, %0d came", a, sdram.training_reads));
                    else $fdisplay(events_fd, "P %0d training %0d ok", now_ps(), a);
                end
                OP_WAIT_INIT: begin
                    deadline = now_ps() + a;
                    target = sdram.inits + 1;
                    while (sdram.inits < target && now_ps() < deadline) #100.0;
                    if (sdram.inits < target) fail("waited for an SDRAM initialization, none came");
                    else $fdisplay(events_fd, "P %0d init ok", now_ps());
                end
                OP_TXE_PATTERN: host.set_txe_pattern(int'(a), int'(b));
                OP_WAIT_ANSWER: begin
                    deadline = last_queued_ps + a;
                    while (!answered(last_responses) && now_ps() < deadline) #10.0;
                    if (answered(last_responses))
                        $fdisplay(events_fd, "P %0d answer %0d ok", now_ps(), now_ps() - last_queued_ps);
                    else
                        fail($sformatf("%s of 0x%04x not answered %0d ns after it was queued%s",
                                       direction(last_rw), last_addr, a / 1000, txe_note()));
                end
                OP_AFTER_FIRE: begin
                    if (last_fire_ps < 0)
                        fail("no fire to time a wait from");
                    else if (now_ps() > last_fire_ps + a)
                        fail($sformatf("%0d ns after the last fire has already passed", a / 1000));
                    else
                        #(real'(last_fire_ps + a - now_ps()) / 1000.0);
                end
                OP_WAIT_UPLOAD: begin
                    deadline = now_ps() + a;
                    while (!(host.packet_type == 1 && host.packet_left > 0) && now_ps() < deadline) #100.0;
                    if (host.packet_type == 1 && host.packet_left > 0)
                        $fdisplay(events_fd, "P %0d upload ok", now_ps());
                    else
                        fail("waited for a frame packet to start, none did");
                end
                OP_WAIT_WORDS: begin
                    deadline = now_ps() + b;
                    words_from = host.up_words;
                    while (host.up_words - words_from < a && now_ps() < deadline) #10.0;
                    if (host.up_words - words_from >= a)
                        $fdisplay(events_fd, "P %0d words %0d ok", now_ps(), a);
                    else
                        fail($sformatf("only %0d of %0d upstream words in %0d ns%s",
                                       host.up_words - words_from, a, b / 1000, txe_note()));
                end
                default: fail($sformatf("unknown action %0d", op));
            endcase
        end
        if (!ended) begin
            fail("actions ended without an end action");
            finish();
        end
    end
endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
