// Front-end board model
`timescale 1ns / 1ps
// Edges are placed from computed times, and the sample ring is written
// with blocking assignments inside timed processes.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module fe_board (
    input  logic        laser_fire,
    output logic        fe_l_clk,
    output logic        fe_l_frame,
    output logic [15:0] fe_l_data,
    output logic        fe_r_clk,
    output logic        fe_r_frame,
    output logic [15:0] fe_r_data,
    input  logic        fe_spi_sclk,
    input  logic        fe_spi_mosi,
    output logic        fe_spi_miso,
    input  logic        fe_spi_cs_n,
    input  logic        fe_reset_n
);
    localparam int    CHANNELS      = 64;
    localparam int    PHASES        = 6;
    localparam int    TRACE         = 640;
    localparam int    PRE_FIRE      = 16;
    localparam real   BIT_NS        = 1000.0 / 480.0;
    localparam real   WORD_NS       = 24.0 * BIT_NS;
    localparam int    RING          = 64;
    localparam real   LOG_WINDOW_NS = 40000.0;

    // Board settings, from plusargs
    // The ADC latency and the lane skews are assumed figures of the board.
    real ppm = 0.0;
    real drift_ns = 0.0;
    real drift_period_ns = 250000.0;
    real side_skew_ns = 0.0;
    real latency_ns = 100.0;
    real jitter_ns = 0.02;
    real start_ns = 0.0;
    int  seed = 1;
    int  noise_lsb = 4;

    // Phantom samples [phase][channel][sample]
    logic [15:0] phantom [0:PHASES*CHANNELS*TRACE-1];
    bit          have_phantom = 1'b0;

    // Logs
    int events_fd = 0;
    int capture_fd = 0;

    // Fault state per side: 0 running, 1 stopped, 2 chattering
    int  side_mode [2] = '{0, 0};
    int  slip [2][17];
    bit  quiet [CHANNELS];
    int  quiet_value [CHANNELS];
    logic test_mode = 1'b0;

    // Lane skew groups, fractions of a bit
    real group_skew [2][4];
    int  lane_group [2][17];

    // Scrambler table g(n), n mod 256
    logic [23:0] scrambler [256];

    initial begin
        automatic logic [23:0] g = 24'hB4C3A5;
        for (int n = 0; n < 256; n++) begin
            scrambler[n] = g;
            for (int s = 0; s < 24; s++) g = {g[22:0], g[23] ^ g[22] ^ g[21] ^ g[16]};
        end
    end

    function automatic logic [23:0] mask_word(logic [7:0] n, int lane);
        logic [23:0] g = scrambler[n];
        int r = lane % 24;
        logic [23:0] rotated = (r == 0) ? g : ((g << r) | (g >> (24 - r)));
        return rotated ^ 24'(lane);
    endfunction

    // Time of bit k of the left side, in ns
    function automatic real bit_time(longint k);
        real t = real'(k) * BIT_NS;
        return start_ns + t * (1.0 + ppm * 1.0e-6) + drift_ns * $sin(6.283185307179586 * t / drift_period_ns);
    endfunction

    function automatic real word_time(longint n);
        return bit_time(24 * n);
    endfunction

    function automatic longint word_at(real t);
        real n = (t - start_ns) / (WORD_NS * (1.0 + ppm * 1.0e-6));
        return longint'($floor(n));
    endfunction

    // Read settings
    initial begin
        automatic string path;
        automatic int value;
        for (int c = 0; c < CHANNELS; c++) quiet[c] = 1'b0;
        if ($value$plusargs("fe_ppm_milli=%d", value)) ppm = value / 1000.0;
        if ($value$plusargs("fe_drift_ps=%d", value)) drift_ns = value / 1000.0;
        if ($value$plusargs("fe_drift_period_ns=%d", value)) drift_period_ns = value;
        if ($value$plusargs("fe_side_skew_ps=%d", value)) side_skew_ns = value / 1000.0;
        if ($value$plusargs("fe_latency_ps=%d", value)) latency_ns = value / 1000.0;
        if ($value$plusargs("fe_jitter_ps=%d", value)) jitter_ns = value / 1000.0;
        if ($value$plusargs("fe_start_ps=%d", value)) start_ns = value / 1000.0;
        if ($value$plusargs("fe_noise=%d", value)) noise_lsb = value;
        if ($value$plusargs("seed=%d", value)) seed = value;
        if ($value$plusargs("phantom=%s", path)) begin
            $readmemh(path, phantom);
            have_phantom = 1'b1;
        end
        for (int s = 0; s < 2; s++) begin
            for (int l = 0; l < 17; l++) begin
                slip[s][l] = 0;
                lane_group[s][l] = (l * 7 + s * 3 + seed) % 4;
            end
            group_skew[s][0] = -0.28;
            group_skew[s][1] = -0.09;
            group_skew[s][2] = 0.07;
            group_skew[s][3] = 0.26;
        end
    end

    // Fire edges at the pin
    real fire_time [4];
    int  fires = 0;

    always @(posedge laser_fire) begin
        fire_time[fires % 4] = $realtime;
        fires++;
        if (events_fd != 0) $fdisplay(events_fd, "F %0d", longint'($realtime * 1000.0));
    end

    always @(negedge laser_fire)
        if (events_fd != 0) $fdisplay(events_fd, "f %0d", longint'($realtime * 1000.0));

    // Sample source
    // The phase slice nearest to the true time since the fire is used, so
    // every word carries the phantom exactly as an ADC clocked here sees it.
    logic [11:0] ring_samples [RING][CHANNELS];
    longint      ring_word [RING];
    function automatic int unsigned xorshift(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    int unsigned noise_random = 1;

    function automatic int noise();
        int total = 0;
        for (int i = 0; i < 3; i++) begin
            noise_random = xorshift(noise_random);
            total += int'(noise_random % (2 * noise_lsb + 1)) - noise_lsb;
        end
        return total;
    endfunction

    function automatic int fire_before(real t);
        int latest = -1;
        for (int i = (fires > 4 ? fires - 4 : 0); i < fires; i++)
            if (fire_time[i % 4] <= t) latest = i;
        return latest;
    endfunction

    task automatic make_word(longint n);
        real    t_sample = word_time(n) - latency_ns;
        int     index = fire_before(t_sample);
        real    tau;
        longint m, k, f;
        bit     logged;
        int     value;
        string  line;
        for (int c = 0; c < CHANNELS; c++) begin
            value = noise();
            if (index >= 0 && have_phantom) begin
                tau = (t_sample - fire_time[index % 4]) / 50.0;
                m = longint'($floor(tau * 6.0 + 0.5));
                k = (m >= 0 ? m / 6 : -((-m + 5) / 6)) + longint'(PRE_FIRE);
                f = m - 6 * (k - longint'(PRE_FIRE));
                if (k >= 0 && k < longint'(TRACE)) value = int'($signed(phantom[18'((f * CHANNELS + longint'(c)) * TRACE + k)]));
            end
            if (quiet[c]) value = quiet_value[c];
            if (value > 2047) value = 2047;
            if (value < -2048) value = -2048;
            ring_samples[6'(n)][c] = 12'(value);
        end
        ring_word[6'(n)] = n;

        // Log the word if it lies in a capture window
        logged = (index >= 0) && (t_sample - fire_time[index % 4] < LOG_WINDOW_NS);
        if (logged && capture_fd != 0) begin
            line = $sformatf("W %0d %0d %0d %0d %0d", n, longint'(t_sample * 1000.0),
                             longint'(word_time(n) * 1000.0),
                             longint'((word_time(n) + side_skew_ns) * 1000.0), n & 255);
            for (int c = 0; c < CHANNELS; c++) line = {line, $sformatf(" %03x", ring_samples[6'(n)][c])};
            $fdisplay(capture_fd, "%s", line);
        end
    endtask

    initial begin
        automatic longint n;
        noise_random = seed * 7919 + 17;
        #(start_ns - latency_ns - 2.0 * WORD_NS + 0.001);
        n = -2;
        forever begin
            if (word_time(n) - latency_ns > $realtime) #(word_time(n) - latency_ns - $realtime);
            make_word(n);
            n++;
        end
    end

    // Lane words as sent
    function automatic logic [23:0] lane_word(int side, longint n, int lane, logic pattern);
        logic [23:0] data;
        logic [15:0] parity;
        if (pattern) return 24'hFFF000;
        if (ring_word[6'(n)] != n) begin
            $fdisplay(events_fd, "X %0d frontend word %0d not ready", longint'($realtime * 1000.0), n);
            return 24'h0;
        end
        if (lane < 16) begin
            data = {ring_samples[6'(n)][32 * side + 2 * lane], ring_samples[6'(n)][32 * side + 2 * lane + 1]};
            return data ^ mask_word(8'(n), 16 * side + lane);
        end
        for (int l = 0; l < 16; l++) begin
            data = {ring_samples[6'(n)][32 * side + 2 * l], ring_samples[6'(n)][32 * side + 2 * l + 1]};
            parity[l] = ^(data ^ mask_word(8'(n), 16 * side + l));
        end
        return {8'(n), parity};
    endfunction

    // Pins
    logic        pin_clk [2] = '{1'b0, 1'b0};
    logic [16:0] pin_lane [2] = '{17'd0, 17'd0};

    assign fe_l_clk   = pin_clk[0];
    assign fe_l_frame = pin_lane[0][16];
    assign fe_l_data  = pin_lane[0][15:0];
    assign fe_r_clk   = pin_clk[1];
    assign fe_r_frame = pin_lane[1][16];
    assign fe_r_data  = pin_lane[1][15:0];

    // Drive one side bit by bit
    // Each lane follows its skew group, and the clock edge sits in the
    // middle of the bit, so the receiver must train every lane.
    task automatic run_side(int side);
        logic [23:0] words [3][17];
        longint      n, k;
        real         t_bit, t_edge, t_next, half;
        int unsigned jitter_state = seed * 31 + side + 1;
        int          order [4] = '{0, 1, 2, 3};
        logic [16:0] value;
        int          position;
        logic [1:0]  word_offset;

        #(start_ns + side_skew_ns + 0.001);
        n = 0;
        forever begin
            // Wait out a stop or chatter
            if (side_mode[side] != 0) begin
                while (side_mode[side] != 0) begin
                    if (side_mode[side] == 2) begin
                        jitter_state = xorshift(jitter_state);
                        #(0.2 + (jitter_state % 1000) / 1000.0);
                        pin_clk[side] = ~pin_clk[side];
                    end else begin
                        pin_clk[side] = 1'b0;
                        #1.0;
                    end
                end
                n = word_at($realtime - side_skew_ns) + 2;
                pin_clk[side] = 1'b0;
                if (events_fd != 0) $fdisplay(events_fd, "E %0d resumed %0d %0d", longint'($realtime * 1000.0), side, n);
            end

            // Start the word one bit early
            t_bit = bit_time(24 * n) + side_skew_ns - BIT_NS;
            if (t_bit > $realtime) #(t_bit - $realtime);

            // Build the previous, current and next words
            for (int w = 0; w < 3; w++) begin
                for (int l = 0; l < 17; l++) words[w][l] = lane_word(side, n - 1 + longint'(w), l, test_mode);
            end

            for (int b = 0; b < 24 && side_mode[side] == 0; b++) begin
                k = 24 * n + longint'(b);
                t_bit = bit_time(k) + side_skew_ns;
                t_next = bit_time(k + 1) + side_skew_ns;
                half = (t_next - t_bit) / 2.0;

                // Set each skew group's lanes
                for (int g = 0; g < 4; g++) begin
                    jitter_state = xorshift(jitter_state);
                    t_edge = t_bit + group_skew[side][order[g]] * 2.0 * half
                           + jitter_ns * ((jitter_state % 2001) / 1000.0 - 1.0);
                    if (t_edge > $realtime) #(t_edge - $realtime);
                    value = pin_lane[side];
                    for (int l = 0; l < 17; l++)
                        if (lane_group[side][l] == order[g]) begin
                            position = b - slip[side][l];
                            word_offset = 1;
                            if (position < 0) begin
                                position += 24;
                                word_offset = 0;
                            end else if (position > 23) begin
                                position -= 24;
                                word_offset = 2;
                            end
                            value[l] = words[word_offset][l][5'(23 - position)];
                        end
                    pin_lane[side] = value;
                end

                // Centre the clock edge in the bit
                if (t_bit + half > $realtime) #(t_bit + half - $realtime);
                pin_clk[side] = (b % 2 == 0);
            end
            n++;
        end
    endtask

    initial run_side(0);
    initial run_side(1);

    // SPI slave, mode 0, {R/W, address[6:0], data[7:0]}, R/W 1 reads
    logic [7:0]  spi_register [128];
    logic [15:0] spi_shift = 16'd0;
    int          spi_bits = 0;
    real         spi_last_rise = 0.0;

    initial begin
        for (int a = 0; a < 128; a++) spi_register[a] = 8'd0;
        fe_spi_miso = 1'b0;
    end

    always @(negedge fe_spi_cs_n) begin
        spi_bits = 0;
        if (fe_spi_sclk !== 1'b0 && events_fd != 0)
            $fdisplay(events_fd, "X %0d spi select with the clock high (not mode 0)", longint'($realtime * 1000.0));
    end

    always @(posedge fe_spi_sclk)
        if (!fe_spi_cs_n) begin
            if (spi_bits > 0 && $realtime - spi_last_rise < 170.0 && events_fd != 0)
                $fdisplay(events_fd, "X %0d spi clock period %0.1f ns, faster than 5.625 MHz",
                          longint'($realtime * 1000.0), $realtime - spi_last_rise);
            spi_last_rise = $realtime;
            spi_shift = {spi_shift[14:0], fe_spi_mosi};
            spi_bits++;
        end

    always @(negedge fe_spi_sclk)
        if (!fe_spi_cs_n && spi_bits >= 8 && spi_bits < 16)
            fe_spi_miso = spi_shift[7] ? spi_register[spi_shift[6:0]][15 - spi_bits] : 1'b0;

    always @(posedge fe_spi_cs_n) begin
        if (spi_bits == 16) begin
            if (!spi_shift[15]) begin
                spi_register[spi_shift[14:8]] = spi_shift[7:0];
                if (spi_shift[14:8] == 7'h01) test_mode = spi_shift[0];
            end
            if (events_fd != 0)
                $fdisplay(events_fd, "S %0d %0d %0d %0d", longint'($realtime * 1000.0), spi_shift[15],
                          spi_shift[14:8], spi_shift[7:0]);
        end else if (spi_bits != 0 && events_fd != 0) begin
            $fdisplay(events_fd, "X %0d spi frame of %0d bits", longint'($realtime * 1000.0), spi_bits);
        end
        spi_bits = 0;
    end

    // Front-end reset clears the SPI registers
    always @(negedge fe_reset_n) begin
        for (int a = 0; a < 128; a++) spi_register[a] = 8'd0;
        test_mode = 1'b0;
    end

    // Fault injection, called by the scenario runner
    task automatic set_mode(int side, int mode);
        side_mode[side] = mode;
        if (events_fd != 0)
            $fdisplay(events_fd, "E %0d %0s %0d", longint'($realtime * 1000.0),
                      mode == 0 ? "restore" : mode == 1 ? "stop" : "chatter", side);
    endtask

    task automatic set_slip(int side, int lane, int amount);
        slip[side][lane] += amount;
        if (events_fd != 0)
            $fdisplay(events_fd, "E %0d slip %0d %0d %0d", longint'($realtime * 1000.0), side, lane, amount);
    endtask

    task automatic set_quiet(int channel, int value);
        if (channel < 0)
            for (int c = 0; c < CHANNELS; c++) quiet[c] = 1'b0;
        else begin
            quiet[channel] = 1'b1;
            quiet_value[channel] = value;
        end
        if (events_fd != 0)
            $fdisplay(events_fd, "E %0d quiet %0d %0d", longint'($realtime * 1000.0), channel, value);
    endtask
endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
