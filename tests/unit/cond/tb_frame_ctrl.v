// Frame control testbench
`timescale 1ns/1ps
module tb_frame_ctrl;
    localparam PULSES = 27;
    localparam PERIOD = 6000;
    localparam NEVER  = 1 << 30;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg         rst = 1'b1;
    reg         fire = 1'b0;
    reg  [1:0]  fire_lambda = 2'd0;
    reg  [31:0] fire_pulse_index = 32'd0;
    reg         fire_raw = 1'b0;
    reg  [18:0] set_pitch = 19'd255335;
    reg  [11:0] set_delay_offset = -12'sd32;
    reg  [3:0]  set_window = 4'd7;
    reg  [3:0]  set_out_shift = 4'd0;
    reg  [63:0] set_mask = 64'd0;
    reg  [15:0] set_seq = 16'd0;
    wire        fire_out;
    reg         fire_info_valid = 1'b0;
    reg  [7:0]  fire_nf = 8'd0;
    reg  [2:0]  fire_phase = 3'd0;
    reg  [1:0]  side_clk_ok = 2'b11;
    reg  [1:0]  side_lane_fault = 2'b00;
    reg  [1:0]  side_trained = 2'b11;
    reg  [31:0] side_parity_errors = 32'hFFF0_FFFA;
    wire        capture_start, capture_open, capture_buf;
    wire [63:0] capture_mask;
    reg  [1:0]  side_done = 2'b00;
    reg  [15:0] sat_count = 16'd0;
    wire        bf_start, bf_raw, bf_buf;
    wire [63:0] bf_mask;
    wire [18:0] bf_pitch;
    wire signed [12:0] bf_offset;
    reg         bf_busy = 1'b0;
    reg         bf_done = 1'b0;
    wire        frm_start;
    wire [1:0]  hdr_lambda, hdr_type;
    wire [7:0]  hdr_flags, hdr_ns;
    wire [15:0] hdr_seq, hdr_sat, hdr_parity;
    wire [31:0] hdr_pulse, hdr_time;
    wire [2:0]  hdr_phase;
    wire signed [15:0] hdr_offset;
    wire        frm_zero_payload;
    wire [3:0]  frm_out_shift, frm_window;
    reg         frm_done = 1'b0;
    wire        fault_deadline, fault_overrun;

    frame_ctrl dut (
        .clk(clk), .rst(rst),
        .fire(fire), .fire_lambda(fire_lambda), .fire_pulse_index(fire_pulse_index), .fire_raw(fire_raw),
        .set_pitch(set_pitch), .set_delay_offset(set_delay_offset), .set_window(set_window),
        .set_out_shift(set_out_shift), .set_mask(set_mask), .set_seq(set_seq),
        .fire_out(fire_out), .fire_info_valid(fire_info_valid), .fire_nf(fire_nf), .fire_phase(fire_phase),
        .side_clk_ok(side_clk_ok), .side_lane_fault(side_lane_fault), .side_trained(side_trained),
        .side_parity_errors(side_parity_errors),
        .capture_start(capture_start), .capture_open(capture_open), .capture_buf(capture_buf),
        .capture_mask(capture_mask), .side_done(side_done), .sat_count(sat_count),
        .bf_start(bf_start), .bf_raw(bf_raw), .bf_buf(bf_buf), .bf_mask(bf_mask), .bf_pitch(bf_pitch),
        .bf_offset(bf_offset), .bf_busy(bf_busy), .bf_done(bf_done),
        .frm_start(frm_start), .hdr_lambda(hdr_lambda), .hdr_type(hdr_type), .hdr_flags(hdr_flags),
        .hdr_seq(hdr_seq), .hdr_pulse(hdr_pulse), .hdr_ns(hdr_ns), .hdr_phase(hdr_phase),
        .hdr_offset(hdr_offset), .hdr_time(hdr_time), .hdr_sat(hdr_sat), .hdr_parity(hdr_parity),
        .frm_zero_payload(frm_zero_payload), .frm_out_shift(frm_out_shift), .frm_window(frm_window),
        .frm_done(frm_done), .fault_deadline(fault_deadline), .fault_overrun(fault_overrun));

    integer errors = 0;
    integer now = 0;
    integer seed = 5;

    always @(posedge clk)
        if (rst) now <= 0;
        else     now <= now + 1;

    // Step to just after the next edge
    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Pulse scenarios
    localparam NORMAL = 0, LATE = 1, CLOCK = 2, LANE = 3, NO_INFO = 4, UNTRAINED = 5;

    function integer scenario(input integer pulse);
        case (pulse)
            3:       scenario = LATE;
            5:       scenario = CLOCK;
            6:       scenario = LANE;
            7:       scenario = NO_INFO;
            8:       scenario = UNTRAINED;
            default: scenario = NORMAL;
        endcase
    endfunction

    // Cycle in which the right side finishes
    // Pulse 2 finishes in the last cycle the deadline allows, pulse 3 one cycle after it.
    function integer done_right(input integer pulse);
        done_right = pulse == 2 ? 2699 : pulse == 3 ? 2700 : 2600;
    endfunction

    // Engine time per pulse
    // Pulses 9 to 12 run a slow engine, and pulse 20 holds it for five periods to fill the queue.
    function integer engine_time(input integer pulse);
        engine_time = (pulse >= 9 && pulse <= 12) ? 14000 : pulse == 20 ? 30000 : 4000;
    endfunction

    // Expected frames in fire order
    reg [1:0]  want_lambda [0:PULSES-1];
    reg        want_raw    [0:PULSES-1];
    reg [7:0]  want_flags  [0:PULSES-1];
    reg [15:0] want_seq    [0:PULSES-1];
    reg [7:0]  want_ns     [0:PULSES-1];
    reg [2:0]  want_phase  [0:PULSES-1];
    reg [15:0] want_offset [0:PULSES-1];
    reg [31:0] want_time   [0:PULSES-1];
    reg [15:0] want_sat    [0:PULSES-1];
    reg [15:0] want_parity [0:PULSES-1];
    reg        want_zero   [0:PULSES-1];
    reg [3:0]  want_shift  [0:PULSES-1];
    reg [3:0]  want_window [0:PULSES-1];
    reg [63:0] want_mask   [0:PULSES-1];
    reg [18:0] want_pitch  [0:PULSES-1];
    reg        want_buf    [0:PULSES-1];
    reg        dropped     [0:PULSES-1];
    integer    records = 0, drops = 0, delivered = 0;

    // Reference buffer state
    reg [1:0] busy = 2'b00;
    reg       last = 1'b1;
    integer   overruns = 0, deadlines = 0, invalids = 0;

    function [3:0] eighths(input [2:0] p);
        case (p)
            3'd0: eighths = 0;  3'd1: eighths = 1;  3'd2: eighths = 3;  3'd3: eighths = 4;
            3'd4: eighths = 5;  3'd5: eighths = 7;  3'd6: eighths = 8;  default: eighths = 9;
        endcase
    endfunction

    // Scenario state of the open capture
    integer pulse_now = -1;
    integer fire_at = 0;
    reg [7:0]  nf_now;
    reg [2:0]  phase_now;
    reg [15:0] sat_now, left_add, right_add;

    // Fire one pulse and predict its frame
    task fire_pulse(input integer pulse);
        reg chosen;
        reg [11:0] offset;
        begin
            offset = $random(seed);
            fire_lambda      <= pulse % 3;
            fire_pulse_index <= 1000 + pulse;
            fire_raw         <= (pulse % 5) == 2;
            set_pitch        <= $random(seed);
            set_delay_offset <= offset;
            set_window       <= $random(seed);
            set_out_shift    <= $random(seed);
            set_mask         <= {$random(seed), $random(seed)};
            set_seq          <= pulse * 3;
            nf_now    = $random(seed);
            phase_now = $unsigned($random(seed)) % 6;
            sat_now   = $random(seed);
            left_add  = (pulse == 1) ? 16'd20 : $unsigned($random(seed)) % 100;
            right_add = (pulse == 4) ? 16'hFFF0 : $unsigned($random(seed)) % 100;
            fire <= 1'b1;
            pulse_now = pulse;
            fire_at   = now;
            tick;
            fire <= 1'b0;

            want_lambda[pulse] = pulse % 3;
            want_raw[pulse]    = (pulse % 5) == 2;
            want_seq[pulse]    = pulse * 3;
            want_time[pulse]   = fire_at;
            want_shift[pulse]  = set_out_shift;
            want_window[pulse] = set_window;
            want_mask[pulse]   = set_mask;
            want_pitch[pulse]  = set_pitch;

            // Drop the pulse when four records wait
            dropped[pulse] = records - delivered >= 4;
            if (dropped[pulse]) begin
                drops = drops + 1;
                want_flags[pulse] = 8'b0000_0010;
                pulse_now = -1;
            end else
                records = records + 1;

            // Pick the buffer, or refuse
            if (dropped[pulse]) begin
            end else if (busy[!last] && busy[last]) begin
                overruns = overruns + 1;
                want_flags[pulse]  = 8'b0000_0010;
                want_zero[pulse]   = 1'b1;
                want_ns[pulse]     = 0;
                want_phase[pulse]  = 0;
                want_offset[pulse] = 0;
                want_sat[pulse]    = 0;
                want_parity[pulse] = 0;
                want_buf[pulse]    = 0;
                pulse_now = -1;
            end else begin
                chosen = busy[!last] ? last : !last;
                busy[chosen] = 1'b1;
                last = chosen;
                want_buf[pulse]    = chosen;
                want_sat[pulse]    = sat_now;
                want_parity[pulse] = ({1'b0, left_add} + {1'b0, right_add} > 17'hFFFF) ? 16'hFFFF : left_add + right_add;
                case (scenario(pulse))
                    NORMAL:    want_flags[pulse] = 8'b0000_0000;
                    LATE:      want_flags[pulse] = 8'b0000_1001;
                    CLOCK:     want_flags[pulse] = 8'b0001_0001;
                    LANE:      want_flags[pulse] = 8'b1000_0001;
                    NO_INFO:   want_flags[pulse] = 8'b0000_1001;
                    default:   want_flags[pulse] = 8'b0100_0001;
                endcase
                want_zero[pulse] = scenario(pulse) != NORMAL;
                if (scenario(pulse) == NO_INFO) begin
                    want_ns[pulse]     = 0;
                    want_phase[pulse]  = 0;
                    want_offset[pulse] = 0;
                end else begin
                    want_ns[pulse]     = nf_now + 8'd4;
                    want_phase[pulse]  = phase_now;
                    want_offset[pulse] = $signed(offset) + $signed({1'b0, eighths(phase_now)});
                end
                if (scenario(pulse) != NORMAL) invalids = invalids + 1;
                if (scenario(pulse) == LATE || scenario(pulse) == NO_INFO) deadlines = deadlines + 1;
            end
        end
    endtask

    // Left side answers the fire, and once more to show the repeat is ignored
    always @(posedge clk) begin
        fire_info_valid <= 1'b0;
        if (pulse_now >= 0 && scenario(pulse_now) != NO_INFO &&
            (now == fire_at + 40 || now == fire_at + 300)) begin
            fire_info_valid <= 1'b1;
            fire_nf         <= (now == fire_at + 40) ? nf_now : ~nf_now;
            fire_phase      <= (now == fire_at + 40) ? phase_now : 3'd7;
        end
    end

    // Conditioner finishes each side
    always @(posedge clk)
        if (capture_start) begin
            side_done <= 2'b00;
            sat_count <= 16'd0;
        end else if (pulse_now >= 0) begin
            if (now == fire_at + 100) sat_count <= sat_now;
            if (now == fire_at + 2500) side_done[0] <= 1'b1;
            if (now == fire_at + done_right(pulse_now)) side_done[1] <= 1'b1;
        end

    // Parity counters and faults during the capture
    always @(posedge clk)
        if (pulse_now >= 0) begin
            if (now == fire_at + 200) begin
                side_parity_errors[15:0]  <= side_parity_errors[15:0] + left_add;
                side_parity_errors[31:16] <= side_parity_errors[31:16] + right_add;
            end
            side_clk_ok     <= {1'b1, !(scenario(pulse_now) == CLOCK && now >= fire_at + 500 && now < fire_at + 550)};
            side_lane_fault <= {scenario(pulse_now) == LANE && now == fire_at + 1000, 1'b0};
            side_trained    <= {1'b1, !(scenario(pulse_now) == UNTRAINED && now >= fire_at + 1500 && now < fire_at + 1600)};
        end

    // Beamformer model
    integer engine_left = 0;
    reg     engine_buf;
    integer engine_pulse;

    always @(posedge clk) begin
        bf_done <= 1'b0;
        if (bf_start) begin
            if (bf_busy) begin
                $display("  beamformer started while busy");
                errors = errors + 1;
            end
            bf_busy      <= 1'b1;
            engine_buf   = bf_buf;
            engine_pulse = hdr_pulse - 1000;
            engine_left  = engine_time(engine_pulse);
        end else if (bf_busy) begin
            engine_left = engine_left - 1;
            if (engine_left == 0) begin
                bf_busy <= 1'b0;
                bf_done <= 1'b1;
                busy[engine_buf] = 1'b0;
            end
        end
    end

    // Never capture into a buffer the engine still needs
    always @(posedge clk)
        if (capture_start && (bf_busy || bf_start) && capture_buf == engine_buf) begin
            $display("  capture into buffer %0d while the engine reads it", capture_buf);
            errors = errors + 1;
        end

    // Check each capture against the prediction
    integer fire_outs = 0, captures = 0;

    always @(posedge clk) begin
        if (fire_out) fire_outs = fire_outs + 1;
        if (capture_start) begin
            captures = captures + 1;
            if (pulse_now < 0 || capture_buf !== want_buf[pulse_now] || capture_mask !== want_mask[pulse_now]) begin
                $display("  capture %0d: buffer %0d mask %h not as predicted", pulse_now, capture_buf, capture_mask);
                errors = errors + 1;
            end
        end
    end

    // Release a dropped capture's buffer
    always @(posedge clk)
        if (pulse_now >= 0 && now == fire_at + 2800) begin
            if (scenario(pulse_now) != NORMAL) busy[want_buf[pulse_now]] = 1'b0;
            pulse_now = -1;
        end

    // Framer model checks every header in fire order
    integer next_frame = 0;
    integer framer_left = 0;
    reg     framer_busy = 1'b0;

    task compare(input [8*12-1:0] name, input [63:0] got, input [63:0] want);
        if (got !== want) begin
            $display("  pulse %0d %0s: got %h, expected %h", next_frame, name, got, want);
            errors = errors + 1;
        end
    endtask

    always @(posedge clk) begin
        frm_done <= 1'b0;
        if (frm_start) begin
            if (framer_busy) begin
                $display("  framer started while busy");
                errors = errors + 1;
            end
            while (next_frame < PULSES && dropped[next_frame]) next_frame = next_frame + 1;
            compare("pulse", hdr_pulse, 1000 + next_frame);
            compare("lambda", hdr_lambda, want_lambda[next_frame]);
            compare("type", hdr_type, want_raw[next_frame]);
            compare("flags", hdr_flags, want_flags[next_frame]);
            compare("seq", hdr_seq, want_seq[next_frame]);
            compare("ns", hdr_ns, want_ns[next_frame]);
            compare("phase", hdr_phase, want_phase[next_frame]);
            compare("offset", hdr_offset[15:0], want_offset[next_frame]);
            compare("time", hdr_time, want_time[next_frame]);
            compare("sat", hdr_sat, want_sat[next_frame]);
            compare("parity", hdr_parity, want_parity[next_frame]);
            compare("zero", frm_zero_payload, want_zero[next_frame]);
            compare("out_shift", frm_out_shift, want_shift[next_frame]);
            compare("window", frm_window, want_window[next_frame]);
            compare("bf_start", bf_start, !want_zero[next_frame]);
            if (!want_zero[next_frame]) begin
                compare("bf_buf", bf_buf, want_buf[next_frame]);
                compare("bf_raw", bf_raw, want_raw[next_frame]);
                compare("bf_mask", bf_mask, want_mask[next_frame]);
                compare("bf_pitch", bf_pitch, want_pitch[next_frame]);
                compare("bf_offset", {{3{bf_offset[12]}}, bf_offset}, want_offset[next_frame]);
            end
            $display("frame %0d: at %0d flags %b zero %b buffer %0d", next_frame, now, hdr_flags,
                     frm_zero_payload, bf_buf);
            next_frame  = next_frame + 1;
            delivered   = delivered + 1;
            framer_busy <= 1'b1;
            framer_left = frm_zero_payload ? 300 : engine_time(next_frame - 1) + 20;
        end else if (framer_busy) begin
            framer_left = framer_left - 1;
            if (framer_left == 0) begin
                framer_busy <= 1'b0;
                frm_done    <= 1'b1;
            end
        end
    end

    // Check the record queue
    // A record may only be written or moved into a slot that is free in that
    // cycle or left by a move in the same cycle.
    integer queue_errors = 0;

    always @(posedge clk)
        if (!rst && ((dut.push && dut.slot_valid[3] && !dut.slot_move[2]) ||
                     (dut.slot_move[2] && dut.slot_valid[2] && !dut.slot_move[1]) ||
                     (dut.slot_move[1] && dut.slot_valid[1] && !dut.slot_move[0]) ||
                     (dut.slot_move[0] && dut.slot_valid[0] && !dut.pop) ||
                     (dut.pop && !dut.slot_valid[0]))) begin
            queue_errors = queue_errors + 1;
            if (queue_errors <= 3) $display("  record queue overwritten or popped empty at %0d", now);
            errors = errors + 1;
        end

    // Count fault pulses
    integer deadline_pulses = 0, overrun_pulses = 0;
    always @(posedge clk) begin
        if (fault_deadline) deadline_pulses = deadline_pulses + 1;
        if (fault_overrun)  overrun_pulses  = overrun_pulses + 1;
    end

    integer pulse;

    initial begin
        #10000000;
        $display("FAIL: time-out");
        $finish;
    end

    initial begin
        repeat (4) tick;
        rst <= 1'b0;
        repeat (10) tick;

        for (pulse = 0; pulse < 18; pulse = pulse + 1) begin
            while (now % PERIOD != 0) tick;
            fire_pulse(pulse);
            $display("fire %0d: at %0d scenario %0d buffer %0d%0s", pulse, fire_at, scenario(pulse),
                     want_buf[pulse], want_flags[pulse][1] ? " refused" : "");
            repeat (10) tick;

            // Fire again inside the first capture, which must make no frame
            if (pulse == 0) begin
                repeat (1000) tick;
                fire_pulse_index <= 999;
                fire <= 1'b1;
                tick;
                fire <= 1'b0;
                $display("fire during capture: refused");
            end
        end

        // Let the queue drain
        while (next_frame < PULSES - 2 && now < PULSES * PERIOD + 60000) tick;
        repeat (100) tick;

        // Reset in mid-capture, with a fire during the reset
        while (now % PERIOD != 0) tick;
        fire_pulse(18);
        repeat (1000) tick;
        rst <= 1'b1;
        pulse_now = -1;
        tick;
        fire_pulse_index <= 998;
        fire <= 1'b1;
        tick;
        fire <= 1'b0;
        tick;
        if (capture_open !== 1'b0 || fire_out !== 1'b0 || frm_start !== 1'b0 || bf_start !== 1'b0) begin
            $display("  outputs active during reset");
            errors = errors + 1;
        end
        rst <= 1'b0;
        busy = 2'b00;
        last = 1'b1;
        next_frame = 19;
        records = delivered;

        // Fire in the first cycle after the reset
        fire_pulse(19);
        $display("reset: in mid-capture, fire 19 in the first cycle after it, buffer %0d", want_buf[19]);

        // Fill the queue behind a stalled engine
        for (pulse = 20; pulse < PULSES; pulse = pulse + 1) begin
            while (now % PERIOD != 0) tick;
            fire_pulse(pulse);
            $display("fire %0d: at %0d buffer %0d%0s", pulse, fire_at, want_buf[pulse],
                     dropped[pulse] ? " dropped, queue full" : want_flags[pulse][1] ? " refused" : "");
            repeat (10) tick;
        end
        while (next_frame < PULSES && now < PULSES * PERIOD) tick;
        repeat (100) tick;

        $display("%0d frames for %0d pulses (one lost to the reset, %0d dropped), overruns %0d, deadline misses %0d, invalid %0d",
                 delivered, PULSES, drops, overruns, deadlines, invalids);
        if (next_frame != PULSES || delivered != PULSES - 1 - drops) begin
            $display("  only %0d frames reached the framer", next_frame);
            errors = errors + 1;
        end
        if (overruns == 0) begin
            $display("  the slow engine caused no overrun");
            errors = errors + 1;
        end
        if (drops == 0) begin
            $display("  the stalled engine never filled the queue");
            errors = errors + 1;
        end
        if (fire_outs != PULSES - overruns - drops || captures != PULSES - overruns - drops) begin
            $display("  %0d fire_out and %0d capture_start pulses for %0d accepted fires",
                     fire_outs, captures, PULSES - overruns - drops);
            errors = errors + 1;
        end
        if (deadline_pulses != deadlines || overrun_pulses != overruns + drops + 1) begin
            $display("  fault pulses: deadline %0d overrun %0d", deadline_pulses, overrun_pulses);
            errors = errors + 1;
        end

        if (errors == 0) $display("PASS: %0d pulses", PULSES);
        else             $display("FAIL: %0d errors", errors);
        $finish;
    end
endmodule
