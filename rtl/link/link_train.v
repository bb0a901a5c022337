// Front-end training controller
module link_train (
    input  wire        clk_core,
    input  wire        rst_core,

    // side status, core domain
    input  wire [1:0]  side_trained,
    input  wire [1:0]  lane_fault,
    input  wire [1:0]  clk_ok,
    input  wire [1:0]  clk_return,

    // side commands
    output reg         train_start = 1'b0,
    output reg         monitor_enable = 1'b0,

    // status
    output wire [1:0]  trained,
    output wire        training,
    output reg  [15:0] train_count = 16'd0,

    // host access through FE_SPI
    input  wire        host_write,
    input  wire [15:0] host_data,
    output wire        host_busy,
    output reg  [7:0]  host_received = 8'd0,

    // front end
    output reg         fe_spi_sclk = 1'b0,
    output reg         fe_spi_mosi = 1'b0,
    output reg         fe_spi_cs_n = 1'b1,
    input  wire        fe_spi_miso,
    output reg         fe_reset_n = 1'b0
);
    // SPI frames {R/W = 0 write, address 0x01, bit 0 test pattern}
    localparam [15:0] PATTERN_ON  = 16'h0101;
    localparam [15:0] PATTERN_OFF = 16'h0100;

    // Hold the front end in reset for 1024 cycles (11 us) and let it
    // settle 180 cycles (2 us) after the pattern goes on. After it goes
    // off, wait 1300 cycles (14.4 us) so that every descrambler has seen
    // counter 0 and reloaded its seed before the sides count as trained.
    // Training gets 2**18 cycles (2.9 ms) before it is tried again. The
    // longest training, at a dwell of 255 words, takes 1.7 ms.
    localparam [19:0] RESET_CYCLES  = 20'd1024;
    localparam [19:0] SETTLE_CYCLES = 20'd180;
    localparam [19:0] RELOAD_CYCLES = 20'd1300;
    localparam [19:0] STALE_CYCLES  = 20'd64;

    localparam S_RESET       = 4'd0;
    localparam S_WAIT_CLOCK  = 4'd1;
    localparam S_PATTERN_ON  = 4'd2;
    localparam S_ON_SETTLE   = 4'd3;
    localparam S_TRAIN       = 4'd4;
    localparam S_TRAIN_WAIT  = 4'd5;
    localparam S_PATTERN_OFF = 4'd6;
    localparam S_OFF_SETTLE  = 4'd7;
    localparam S_RUN         = 4'd8;

    reg  [3:0]  state = S_RESET;
    reg  [19:0] timer = 20'd0;

    // SPI engine
    reg         spi_start = 1'b0;
    reg  [15:0] spi_frame = 16'd0;
    reg         spi_active = 1'b0;
    reg  [3:0]  spi_divider = 4'd0;
    reg  [3:0]  spi_bit = 4'd0;
    reg  [15:0] spi_shift = 16'd0;
    reg  [7:0]  spi_received = 8'd0;
    reg         spi_gap = 1'b0;
    reg         host_pending = 1'b0;
    reg  [15:0] host_data_held = 16'd0;
    wire        spi_idle = !spi_active && !spi_start && !spi_gap;

    // register the side and clock status at the controller
    // These come from the sides and the clock monitor across the die, so the
    // sequence acts on them one cycle late instead of routing them straight
    // into the state and timer enables. The trained output still uses the
    // inputs directly.
    reg clock_event = 1'b0;
    reg sides_trained = 1'b0;
    reg any_fault = 1'b0;
    always @(posedge clk_core) begin
        clock_event   <= !(&clk_ok) || |clk_return;
        sides_trained <= &side_trained;
        any_fault     <= |lane_fault;
    end

    // Keep the training flag in its own register, set and cleared with the
    // state changes that enter and leave the training states, because the
    // decode of the state fed the timer's carry chain through two more LUTs.
    reg training_state = 1'b0;
    assign training  = training_state;
    assign trained   = (state == S_RUN) ? side_trained & clk_ok : 2'b00;
    assign host_busy = training || !spi_idle || host_pending;

    // clear the timer on entry to a timed state and while SPI is busy
    wire clock_stop  = state != S_RESET && state != S_WAIT_CLOCK && clock_event;
    wire timer_clear = !clock_stop &&
                       (state == S_PATTERN_ON || state == S_TRAIN || state == S_PATTERN_OFF ||
                        ((state == S_ON_SETTLE || state == S_OFF_SETTLE) && !spi_idle));

    // count, and compare against the next value a cycle ahead
    // Each flag equals its compare of the timer in the state that reads it.
    // The timer cannot wrap in those states, so the compares need no guard
    // against the step from 2**20 - 1 to 0.
    reg reset_reached = 1'b0;
    reg settle_reached = 1'b0;
    reg stale_passed = 1'b0;
    reg train_expired = 1'b0;
    reg reload_reached = 1'b0;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            timer          <= 20'd0;
            reset_reached  <= 1'b0;
            settle_reached <= 1'b0;
            stale_passed   <= 1'b0;
            train_expired  <= 1'b0;
            reload_reached <= 1'b0;
        end else if (timer_clear) begin
            timer          <= 20'd0;
            reset_reached  <= 1'b0;
            settle_reached <= 1'b0;
            stale_passed   <= 1'b0;
            train_expired  <= 1'b0;
            reload_reached <= 1'b0;
        end else begin
            timer          <= timer + 20'd1;
            reset_reached  <= timer == RESET_CYCLES - 20'd1;
            settle_reached <= timer >= SETTLE_CYCLES - 20'd1;
            stale_passed   <= timer >= STALE_CYCLES;
            train_expired  <= timer[17:0] == 18'h3FFFE;
            reload_reached <= timer >= RELOAD_CYCLES - 20'd1;
        end

`ifndef SYNTHESIS
    // Check the flags against the decode of the state and the timer
    wire training_decode = state == S_PATTERN_ON || state == S_ON_SETTLE || state == S_TRAIN ||
                           state == S_TRAIN_WAIT || state == S_PATTERN_OFF || state == S_OFF_SETTLE;

    always @(posedge clk_core) begin
        if (training_state != training_decode)
            $error("link_train: training flag %0d in state %0d", training_state, state);
        if ((state == S_RESET && reset_reached != (timer == RESET_CYCLES)) ||
            (state == S_ON_SETTLE && settle_reached != (timer >= SETTLE_CYCLES)) ||
            (state == S_TRAIN_WAIT && stale_passed != (timer > STALE_CYCLES)) ||
            (state == S_TRAIN_WAIT && train_expired != (&timer[17:0])) ||
            (state == S_OFF_SETTLE && reload_reached != (timer >= RELOAD_CYCLES)))
            $error("link_train: timer flags %b at timer %0d in state %0d",
                   {reset_reached, settle_reached, stale_passed, train_expired, reload_reached}, timer, state);
    end
`endif

    // sequence training of both sides together
    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            state          <= S_RESET;
            training_state <= 1'b0;
            train_start    <= 1'b0;
            monitor_enable <= 1'b0;
            fe_reset_n     <= 1'b0;
            train_count    <= 16'd0;
            spi_start      <= 1'b0;
            host_pending   <= 1'b0;
        end else begin
            train_start <= 1'b0;
            spi_start   <= 1'b0;

            // take a host frame only outside training
            if (host_write && !host_busy) host_pending <= 1'b1;
            if (host_pending && spi_idle && !training) begin
                host_pending <= 1'b0;
                spi_start    <= 1'b1;
                spi_frame    <= host_data_held;
            end

            // a lost clock stops everything, a returned one retrains
            if (clock_stop) begin
                monitor_enable <= 1'b0;
                state          <= S_WAIT_CLOCK;
                training_state <= 1'b0;
            end else begin
                case (state)
                    S_RESET:
                        if (reset_reached) begin
                            fe_reset_n <= 1'b1;
                            state      <= S_WAIT_CLOCK;
                        end

                    S_WAIT_CLOCK:
                        if (!clock_event && spi_idle && !host_pending) begin
                            state          <= S_PATTERN_ON;
                            training_state <= 1'b1;
                        end

                    S_PATTERN_ON: begin
                        monitor_enable <= 1'b0;
                        spi_start      <= 1'b1;
                        spi_frame      <= PATTERN_ON;
                        state          <= S_ON_SETTLE;
                    end

                    S_ON_SETTLE:
                        if (spi_idle && settle_reached) state <= S_TRAIN;

                    S_TRAIN: begin
                        train_start <= 1'b1;
                        state       <= S_TRAIN_WAIT;
                    end

                    // ignore trained levels left from before the request
                    S_TRAIN_WAIT:
                        if (stale_passed && sides_trained) state <= S_PATTERN_OFF;
                        else if (train_expired) state <= S_TRAIN;

                    S_PATTERN_OFF: begin
                        spi_start <= 1'b1;
                        spi_frame <= PATTERN_OFF;
                        state     <= S_OFF_SETTLE;
                    end

                    S_OFF_SETTLE:
                        if (spi_idle && reload_reached) begin
                            monitor_enable <= 1'b1;
                            if (train_count != 16'hFFFF) train_count <= train_count + 16'd1;
                            state          <= S_RUN;
                            training_state <= 1'b0;
                        end

                    // a lane fault on either side retrains both
                    S_RUN:
                        if (any_fault || !sides_trained) begin
                            monitor_enable <= 1'b0;
                            state          <= S_PATTERN_ON;
                            training_state <= 1'b1;
                        end

                    default: begin
                        state          <= S_RESET;
                        training_state <= 1'b0;
                    end
                endcase
            end
        end

    // hold the host frame until it is sent
    always @(posedge clk_core)
        if (host_write && !host_busy) host_data_held <= host_data;

    // shift 16 bits out in mode 0 at one sixteenth of the core clock
    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            spi_active   <= 1'b0;
            spi_gap      <= 1'b0;
            fe_spi_cs_n  <= 1'b1;
            fe_spi_sclk  <= 1'b0;
            fe_spi_mosi  <= 1'b0;
        end else if (spi_start) begin
            spi_active  <= 1'b1;
            fe_spi_cs_n <= 1'b0;
            fe_spi_mosi <= spi_frame[15];
            spi_shift   <= {spi_frame[14:0], 1'b0};
            spi_divider <= 4'd0;
            spi_bit     <= 4'd0;
        end else if (spi_active) begin
            spi_divider <= spi_divider + 4'd1;
            if (spi_divider == 4'd7) begin
                fe_spi_sclk  <= 1'b1;
                spi_received <= {spi_received[6:0], fe_spi_miso};
            end
            if (spi_divider == 4'd15) begin
                fe_spi_sclk <= 1'b0;
                spi_bit     <= spi_bit + 4'd1;
                fe_spi_mosi <= spi_shift[15];
                spi_shift   <= {spi_shift[14:0], 1'b0};
                if (spi_bit == 4'd15) begin
                    spi_active  <= 1'b0;
                    spi_gap     <= 1'b1;
                    fe_spi_cs_n <= 1'b1;
                    fe_spi_mosi <= 1'b0;
                end
            end
        end else if (spi_gap) begin
            // keep select high for 16 cycles between frames
            spi_divider <= spi_divider + 4'd1;
            if (spi_divider == 4'd15) spi_gap <= 1'b0;
        end

    always @(posedge clk_core)
        if (spi_active && spi_divider == 4'd15 && spi_bit == 4'd15) host_received <= spi_received;
endmodule
