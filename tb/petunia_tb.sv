// Petunia-ICS chip testbench
`timescale 1ns/1ps

// Lane count of the level, as the chip top takes it
`ifndef PETUNIA_LANES
`define PETUNIA_LANES 2
`endif

// Case file of the level. Each lane count has its own folder of cases from the model, picked by
// pasting the count into a macro name, so that a count without cases fails to compile.
`define PETUNIA_CASE_2(name) `"tests/cases/name`"
`define PETUNIA_CASE_3(name) `"tests/cases/lanes3/name`"
`define PETUNIA_CASE_PICK(lanes, name) `PETUNIA_CASE_``lanes(name)
`define PETUNIA_CASE(name) `PETUNIA_CASE_PICK(`PETUNIA_LANES, name)

module petunia_tb;

    // Register map
    localparam int REG_ID = 'h00;
    localparam int REG_CTRL = 'h01;
    localparam int REG_CMD = 'h02;
    localparam int REG_STATUS = 'h03;
    localparam int REG_IRQ_STATUS = 'h04;
    localparam int REG_IRQ_ENABLE = 'h05;
    localparam int REG_DELAY = 'h06;
    localparam int REG_DC_SHIFT = 'h07;
    localparam int REG_AVG_SHIFT = 'h08;
    localparam int REG_FLOOR = 'h09;
    localparam int REG_GAIN_TARGET = 'h0A;
    localparam int REG_GAIN_MIN = 'h0B;
    localparam int REG_GAIN_STEP = 'h0C;
    localparam int REG_GAIN_BACKOFF = 'h0D;
    localparam int REG_MARGIN = 'h0E;
    localparam int REG_MUTE_TH = 'h0F;
    localparam int REG_GAIN_CUR = 'h10;
    localparam int REG_LEVEL = 'h11;
    localparam int REG_TAP_PEAK = 'h12;
    localparam int REG_BLOCKS = 'h13;
    localparam int REG_BIST_FAIL = 'h14;
    localparam int REG_UPDATE_CYCLES = 'h15;
    localparam int REG_SLOT_MIN = 'h16;
    localparam int REG_SCRATCH = 'h17;

    // Register fields
    localparam int CTRL_TRACK = 1;
    localparam int CTRL_CORE_RESET = 2;
    localparam int CTRL_CONV_RESET = 4;
    localparam int CMD_UNMUTE = 1;
    localparam int CMD_BIST_START = 2;
    localparam int CMD_CLEAR_UNDERRUN = 4;
    localparam int ST_MUTED = 'h001;
    localparam int ST_TAPS_VALID = 'h002;
    localparam int ST_TRACKING = 'h004;
    localparam int ST_BIST_BUSY = 'h008;
    localparam int ST_BIST_DONE = 'h010;
    localparam int ST_BIST_FAIL = 'h020;
    localparam int ST_UNDERRUN = 'h040;
    localparam int ST_STANDBY = 'h080;
    localparam int ST_PHASE = 'h700;
    localparam int ST_CLEAR_BUSY = 'h800;
    localparam int IRQ_CHECK_FAIL = 1;
    localparam int IRQ_MUTE_EVENT = 2;
    localparam int IRQ_UNDERRUN = 4;
    localparam int IRQ_BIST_DONE = 8;
    localparam int PHASE_IDLE = 0;
    localparam int PHASE_CLEAR = 1;
    localparam int PHASE_CAPTURE = 2;
    localparam int PHASE_FWD = 3;
    localparam int PHASE_AVG = 4;
    localparam int PHASE_DIV = 5;
    localparam int PHASE_INV = 6;
    localparam int PHASE_LOAD = 7;

    // Sizes that follow the lane count
    localparam int LANES = `PETUNIA_LANES;
    localparam int TAPS = 13 * LANES;
    localparam int LAST_TAP = TAPS - 1;
    localparam int MEMORIES = LANES + 7;
    localparam int CHIP_ID = 'h5040 + LANES;

    // Fixed figures of the specification. The tap update grows by the load of 13 taps a lane.
    localparam int LATENCY = 6;
    localparam int LATENCY_LIMIT = 7;
    localparam int SLOT_CYCLES = 13;
    localparam int UPDATE_LIMIT = 5400;
    localparam int UPDATE_ABOUT = 3470 + 13 * (LANES - 2);
    localparam int BIST_CYCLES = 10260;
    localparam int CHECK_CYCLES = 1070;
    localparam int HISTORY = 65536;

    // Reset values of the estimator's fields at this lane count
    localparam int RESET_AVG_SHIFT = 4;
    localparam int RESET_MARGIN = (LANES > 2) ? 'h3000 : 'h2000;

    // Loads in the convergence from rst_n: the ramp with up to two back-offs, then steady state
    localparam int RAMP_LOADS_MAX = 12;
    localparam int STEADY_LOADS = 10;

    // Pin budgets in ns and the reaction of the pins in rising edges of adc_clk
    localparam real DAC_BUDGET = 25.0;
    localparam real STATUS_PIN_BUDGET = 50.0;
    localparam real MISO_BUDGET = 45.0;
    localparam int PIN_EDGES = 3;
    localparam int RESET_EDGES = 3;
    localparam int WRITE_CYCLES = 4;
    localparam int COMMAND_CYCLES = 6;

    // A load is seen through BLOCKS up to two SPI frames and a pause late
    localparam int POLL_PAIRS = 80;

    // Settings and figures of the level's cases
    `include `PETUNIA_CASE(reflector.vh)
    `include `PETUNIA_CASE(guard.vh)
    `include `PETUNIA_CASE(startup.vh)

    // Pins
    logic adc_clk = 1'b1;
    logic [11:0] adc_data = 12'd0;
    wire dac_clk;
    wire [11:0] dac_data;
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire spi_miso;
    logic [3:0] scan_in = 4'd0;
    wire [3:0] scan_out;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    wire mute;
    wire irq;

    petunia dut (
        .adc_clk(adc_clk),
        .adc_data(adc_data),
        .dac_clk(dac_clk),
        .dac_data(dac_data),
        .clk(clk),
        .rst_n(rst_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .mute(mute),
        .irq(irq)
    );

    // Run settings
    string test_name = "workload";
    int seed = 1;
    real core_period = 8.333;
    real sample_period = 109.409;
    real spi_half = 50.0;
    real core_phase = 0.0;
    real sample_phase = 0.0;
    real adc_skew = 10.0;
    real dac_strobe = 40.0;
    bit configured = 1'b0;
    bit core_running = 1'b1;
    int errors = 0;
    real watchdog_us = 4000.0;
    int checks = 0;

    // Error reporting
    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %t: %s", $time, message);
        end
    endtask

    task automatic expect_equal(input string what, input int got, input int want);
        checks++;
        if (got != want) begin
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
        end
    endtask

    task automatic expect_true(input string what, input bit condition);
        checks++;
        if (!condition) begin
            fail(what);
        end
    endtask

    task automatic expect_range(input string what, input int got, input int low, input int high);
        checks++;
        if (got < low || got > high) begin
            fail($sformatf("%s is %0d, expected %0d to %0d", what, got, low, high));
        end
    endtask

    // Plusargs and clock phases
    initial begin
        string text;
        if ($value$plusargs("test=%s", text)) begin
            test_name = text;
        end
        if ($value$plusargs("period_ns=%s", text)) begin
            core_period = text.atoreal();
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        $timeformat(-9, 1, " ns", 12);
        void'($urandom(seed));
        core_phase = core_period * ($urandom_range(0, 999) / 1000.0);
        sample_phase = sample_period * ($urandom_range(0, 999) / 1000.0);
        adc_skew = 3.0 + $urandom_range(0, 18);
        $display("RUN test=%s seed=%0d lanes=%0d core_period=%.3f ns core_phase=%.3f ns sample_phase=%.3f ns adc_skew=%.1f ns",
                 test_name, seed, LANES, core_period, core_phase, sample_phase, adc_skew);

        // Drop rst_n after time 0, so that every asynchronous reset sees an edge
        #(1.0);
        rst_n = 1'b0;
        if (test_name == "reflector" || test_name == "guard" || test_name == "startup" || test_name == "mute") begin
            watchdog_us = 6000.0;
        end

        // Add the convergence from rst_n to the startup run beyond two lanes
        if (test_name == "startup" && LANES > 2) begin
            watchdog_us += 1.2 * (((1 << RESET_AVG_SHIFT) - 1) * 113.0 + (RAMP_LOADS_MAX + STEADY_LOADS + 1) * 133.0);
        end
        configured = 1'b1;
    end

    // Core clock, stopped low while core_running is 0
    initial begin
        wait (configured);
        #(core_phase);
        forever begin
            #(core_period / 2.0);
            if (core_running || clk) begin
                clk = ~clk;
            end
        end
    end

    // Sample clock from the ADC
    initial begin
        wait (configured);
        #(sample_phase);
        forever begin
            #(sample_period / 2.0);
            adc_clk = ~adc_clk;
        end
    end

    // Stimulus settings
    localparam int SOURCE_ZERO = 0;
    localparam int SOURCE_NOISE = 1;
    localparam int SOURCE_CASE = 2;
    int source_kind = SOURCE_ZERO;
    real noise_rms = 363.0;
    int impulse_edge = -1;
    int impulse_i = 0;
    int impulse_q = 0;
    int case_source_i [$];
    int case_source_q [$];
    int case_start_edge = 0;
    bit case_repeat = 1'b0;

    // Air path: ADC word = sat12(s + sum(gain x DAC word of lag L) >>> 15)
    // The lag L counts ADC pairs between the chip's output d(n - L) and the
    // input x(n), so the DAC word of d(m) left the pins at edge m + 6.
    int path_count = 0;
    int path_lag [8];
    int path_gain_i [8];
    int path_gain_q [8];

    // ADC history by rising edge index
    int adc_edges = 0;
    int last_prepared = -1;
    real adc_edge_time [HISTORY];
    int adc_word_i [HISTORY];
    int adc_word_q [HISTORY];
    int source_word_i [HISTORY];
    int source_word_q [HISTORY];
    int coupling_word_i [HISTORY];
    int coupling_word_q [HISTORY];

    // High-pass replica of the ADC words, with its state ahead of every pair
    longint acc_x_i = 0;
    longint acc_x_q = 0;
    longint acc_before_i [HISTORY];
    longint acc_before_q [HISTORY];
    int replica_shift = 10;
    int hp_x_i [HISTORY];
    int hp_x_q [HISTORY];

    // DAC history by the ADC edge that launched it
    int dac_word_i [HISTORY];
    int dac_word_q [HISTORY];
    int dac_stamp [HISTORY];
    int dac_last_edge = -1;
    int dac_count = 0;
    int mute_run = 0;
    int dac_peak = 0;

    // Clear the history, which a random start would otherwise fill
    initial begin
        for (int i = 0; i < HISTORY; i++) begin
            dac_stamp[i] = -1;
            dac_word_i[i] = 0;
            dac_word_q[i] = 0;
            adc_word_i[i] = 0;
            adc_word_q[i] = 0;
        end
    end

    // Arithmetic helpers
    function automatic int saturate(input longint value, input int bits);
        longint low;
        longint high;
        low = -(longint'(1) <<< (bits - 1));
        high = (longint'(1) <<< (bits - 1)) - 1;
        if (value < low) begin
            return int'(low);
        end
        if (value > high) begin
            return int'(high);
        end
        return int'(value);
    endfunction

    function automatic int sign12(input logic [11:0] word);
        return int'($signed(word));
    endfunction

    function automatic real gauss();
        real sum;
        sum = 0.0;
        for (int i = 0; i < 12; i++) begin
            sum += $urandom_range(0, 65535) / 65536.0;
        end
        return sum - 6.0;
    endfunction

    function automatic int magnitude(input int value);
        return (value < 0) ? -value : value;
    endfunction

    // Level of one ADC pair, with -2048 read as 2047
    function automatic int pair_level(input int k);
        int level;
        level = magnitude(adc_word_i[k % HISTORY]);
        if (magnitude(adc_word_q[k % HISTORY]) > level) begin
            level = magnitude(adc_word_q[k % HISTORY]);
        end
        return (level > 2047) ? 2047 : level;
    endfunction

    // One step of the DC-removal high-pass, per component
    function automatic int high_pass(inout longint accumulator, input int x16, input int shift);
        longint dc;
        int hp;
        dc = accumulator >>> 16;
        hp = saturate(longint'(x16) - dc, 16);
        accumulator = accumulator + (((longint'(x16) <<< 16) - accumulator) >>> shift);
        return hp;
    endfunction

    // Open-loop output word: no estimate, gain G/32, top 12 bits
    function automatic int open_loop_word(input int hp, input int gain);
        int scaled;
        scaled = saturate((longint'(hp) * gain) >>> 5, 16);
        return scaled >>> 4;
    endfunction

    task automatic replica_clear();
        acc_x_i = 0;
        acc_x_q = 0;
    endtask

    // Source word for edge k
    task automatic source_word(input int k, output int s_i, output int s_q);
        int index;
        s_i = 0;
        s_q = 0;
        case (source_kind)
            SOURCE_NOISE: begin
                s_i = saturate(longint'($rtoi(gauss() * noise_rms)), 12);
                s_q = saturate(longint'($rtoi(gauss() * noise_rms)), 12);
            end
            SOURCE_CASE: begin
                index = k - case_start_edge;
                if (case_repeat && case_source_i.size() > 0 && index >= 0) begin
                    index = index % case_source_i.size();
                end
                if (index >= 0 && index < case_source_i.size()) begin
                    s_i = case_source_i[index];
                    s_q = case_source_q[index];
                end
            end
            default: begin
            end
        endcase
        if (k == impulse_edge) begin
            s_i = saturate(longint'(s_i + impulse_i), 12);
            s_q = saturate(longint'(s_q + impulse_q), 12);
        end
    endtask

    // Form the ADC word of edge k from the source and the air path
    task automatic prepare_pair(input int k);
        int s_i;
        int s_q;
        longint sum_i;
        longint sum_q;
        int edge_index;
        int slot;
        int d_i;
        int d_q;
        source_word(k, s_i, s_q);
        sum_i = 0;
        sum_q = 0;
        for (int p = 0; p < path_count; p++) begin
            edge_index = k - path_lag[p] + LATENCY;
            d_i = 0;
            d_q = 0;
            if (edge_index >= 0) begin
                slot = edge_index % HISTORY;
                if (dac_stamp[slot] == edge_index) begin
                    d_i = dac_word_i[slot];
                    d_q = dac_word_q[slot];
                end
            end
            sum_i += longint'(path_gain_i[p]) * d_i - longint'(path_gain_q[p]) * d_q;
            sum_q += longint'(path_gain_i[p]) * d_q + longint'(path_gain_q[p]) * d_i;
        end
        slot = k % HISTORY;
        source_word_i[slot] = s_i;
        source_word_q[slot] = s_q;
        coupling_word_i[slot] = int'(sum_i >>> 15);
        coupling_word_q[slot] = int'(sum_q >>> 15);
        adc_word_i[slot] = saturate(longint'(s_i) + coupling_word_i[slot], 12);
        adc_word_q[slot] = saturate(longint'(s_q) + coupling_word_q[slot], 12);
        acc_before_i[slot] = acc_x_i;
        acc_before_q[slot] = acc_x_q;
        hp_x_i[slot] = high_pass(acc_x_i, adc_word_i[slot] * 16, replica_shift);
        hp_x_q[slot] = high_pass(acc_x_q, adc_word_q[slot] * 16, replica_shift);
        last_prepared = k;
    endtask

    // ADC drive: I for the next rising edge after each falling edge, Q after each rising edge
    always @(negedge adc_clk) begin
        if (configured) begin
            prepare_pair(adc_edges);
            #(adc_skew);
            adc_data <= 12'(adc_word_i[adc_edges % HISTORY]);
        end
    end

    always @(posedge adc_clk) begin
        adc_edge_time[adc_edges % HISTORY] = $realtime;
        adc_edges++;
        #(adc_skew);
        adc_data <= 12'(adc_word_q[(adc_edges - 1) % HISTORY]);
    end

    // Edge index of a time on the sample clock
    function automatic int edge_of(input real when);
        real first;
        real period;
        int last;
        last = adc_edges - 1;
        if (last < 1) begin
            return 0;
        end
        first = adc_edge_time[0];
        period = (adc_edge_time[last % HISTORY] - first) / last;
        return $rtoi((when - first) / period + 0.5);
    endfunction

    // First rising edge of adc_clk after a time
    function automatic int edge_after(input real when);
        int estimate;
        estimate = edge_of(when);
        if (estimate < adc_edges && adc_edge_time[estimate % HISTORY] <= when) begin
            estimate++;
        end
        return estimate;
    endfunction

    // Rising edges of adc_clk since a time
    function automatic int rises_since(input real when);
        int count;
        count = 0;
        for (int i = adc_edges - 1; i >= 0 && i >= adc_edges - 32; i--) begin
            if (adc_edge_time[i % HISTORY] > when) begin
                count++;
            end
        end
        return count;
    endfunction

    // Checks on every DAC pair
    bit expect_zero_output = 1'b0;
    bit open_loop_check = 1'b0;
    int open_loop_from = 0;
    int open_loop_gain = 8;
    int open_loop_tolerance = 0;
    int open_loop_errors = 0;
    int gain_before = 8;
    int gain_switch_from = -1;
    int gain_switch_to = -1;
    bit holding = 1'b0;
    int hold_from = 0;
    int probe_edge = -1;
    int probe_threshold = 64;
    int probe_found = -1;
    int fresh_pairs = 0;
    int fresh_gain = 8;
    int fresh_compared = 0;
    bit case_measure = 1'b0;
    int case_gain = 32;
    real case_power_u = 0.0;
    real case_power_r = 0.0;
    int case_pairs = 0;

    // Gains a pair may have used while GAIN_MIN changes under it
    function automatic void pair_gains(input int k, output int first, output int second);
        first = open_loop_gain;
        second = open_loop_gain;
        if (gain_switch_from >= 0 && k < gain_switch_from) begin
            first = gain_before;
            second = gain_before;
        end else if (gain_switch_from >= 0 && k <= gain_switch_to) begin
            first = gain_before;
        end
    endfunction

    task automatic check_dac_pair(input int e, input int d_i, input int d_q);
        int k;
        int slot;
        int want_i;
        int want_q;
        int other_i;
        int other_q;
        int gain_a;
        int gain_b;
        bit exact;
        real r_i;
        real r_q;
        k = e - LATENCY;
        slot = k % HISTORY;

        // Muted output is zero once the mute has settled
        if (mute_run >= 8 && (d_i != 0 || d_q != 0)) begin
            fail($sformatf("DAC pair %0d is (%0d, %0d) while mute has been 1 for %0d pairs", e, d_i, d_q, mute_run));
        end
        if (expect_zero_output && (d_i != 0 || d_q != 0)) begin
            fail($sformatf("DAC pair %0d is (%0d, %0d), expected zero", e, d_i, d_q));
        end

        // Open loop: output is the high-passed input times G/32
        if (open_loop_check && k >= open_loop_from && k >= 0 && !(holding && k >= hold_from)) begin
            pair_gains(k, gain_a, gain_b);
            want_i = open_loop_word(hp_x_i[slot], gain_a);
            want_q = open_loop_word(hp_x_q[slot], gain_a);
            other_i = open_loop_word(hp_x_i[slot], gain_b);
            other_q = open_loop_word(hp_x_q[slot], gain_b);
            exact = (magnitude(d_i - want_i) <= open_loop_tolerance && magnitude(d_q - want_q) <= open_loop_tolerance)
                    || (d_i == other_i && d_q == other_q);
            if (!exact) begin
                open_loop_errors++;
                fail($sformatf("DAC pair %0d for ADC pair %0d is (%0d, %0d), expected (%0d, %0d) at gain %0d",
                               e, k, d_i, d_q, other_i, other_q, gain_b));
            end
        end

        // Cancellation: coupling term against residual, in 12-bit words
        if (case_measure && k >= 0) begin
            r_i = d_i * 32.0 / case_gain - source_word_i[slot];
            r_q = d_q * 32.0 / case_gain - source_word_q[slot];
            case_power_u += real'(coupling_word_i[slot]) ** 2 + real'(coupling_word_q[slot]) ** 2;
            case_power_r += r_i * r_i + r_q * r_q;
            case_pairs++;
        end

        // First outputs after an unmute: no estimate yet
        if (fresh_pairs > 0 && (fresh_compared > 0 || d_i != 0 || d_q != 0)) begin
            want_i = open_loop_word(hp_x_i[slot], fresh_gain);
            want_q = open_loop_word(hp_x_q[slot], fresh_gain);
            fresh_compared++;
            fresh_pairs--;
            if (d_i != want_i || d_q != want_q) begin
                fail($sformatf("DAC pair %0d after unmute is (%0d, %0d), expected (%0d, %0d) with no estimate",
                               e, d_i, d_q, want_i, want_q));
            end
        end

        // Latency probe
        if (probe_edge >= 0 && probe_found < 0 && e > probe_edge) begin
            if (magnitude(d_i) >= probe_threshold || magnitude(d_q) >= probe_threshold) begin
                probe_found = e - probe_edge;
            end
        end
        if (magnitude(d_i) > dac_peak) begin
            dac_peak = magnitude(d_i);
        end
        if (magnitude(d_q) > dac_peak) begin
            dac_peak = magnitude(d_q);
        end
    endtask

    // DAC capture: I after the rising edge, Q after the falling edge
    real dac_rise_time = 0.0;
    logic [11:0] dac_i_now = 12'd0;

    always @(posedge dac_clk) begin
        dac_rise_time = $realtime;
        #(dac_strobe);
        dac_i_now = dac_data;
    end

    always @(negedge dac_clk) begin
        int e;
        int slot;
        #(dac_strobe);
        if (adc_edges > 2) begin
            e = edge_of(dac_rise_time);
            slot = e % HISTORY;
            if (e >= 0 && e != dac_last_edge) begin
                dac_word_i[slot] = sign12(dac_i_now);
                dac_word_q[slot] = sign12(dac_data);
                dac_stamp[slot] = e;
                dac_last_edge = e;
                dac_count++;
                mute_run = mute ? mute_run + 1 : 0;
                check_dac_pair(e, dac_word_i[slot], dac_word_q[slot]);
            end
        end
    end

    // Replay the high-pass over pairs first to last with a run of pairs dropped,
    // and count the DAC pairs that disagree up to compare_to. A pair in the window
    // of a gain switch may show either gain.
    function automatic int replay_pairs(input int first, input int last, input int compare_to, input int zero_from,
                                        input int zero_to, input int drop_from, input int drop_count, input bit commit,
                                        output int zeros);
        longint acc_i;
        longint acc_q;
        int hp_i;
        int hp_q;
        int want_i;
        int want_q;
        int other_i;
        int other_q;
        int gain_a;
        int gain_b;
        int d_i;
        int d_q;
        int slot;
        int e;
        int mismatches;
        bit dropped;
        acc_i = acc_before_i[first % HISTORY];
        acc_q = acc_before_q[first % HISTORY];
        mismatches = 0;
        zeros = 0;
        for (int k = first; k <= last; k++) begin
            slot = k % HISTORY;
            if (commit) begin
                acc_before_i[slot] = acc_i;
                acc_before_q[slot] = acc_q;
            end
            dropped = k >= drop_from && k < drop_from + drop_count;
            want_i = 0;
            want_q = 0;
            if (!dropped) begin
                hp_i = high_pass(acc_i, adc_word_i[slot] * 16, replica_shift);
                hp_q = high_pass(acc_q, adc_word_q[slot] * 16, replica_shift);
                pair_gains(k, gain_a, gain_b);
                want_i = open_loop_word(hp_i, gain_b);
                want_q = open_loop_word(hp_q, gain_b);
                other_i = open_loop_word(hp_i, gain_a);
                other_q = open_loop_word(hp_q, gain_a);
                if (commit) begin
                    hp_x_i[slot] = hp_i;
                    hp_x_q[slot] = hp_q;
                end
            end
            if (k <= compare_to) begin
                e = k + LATENCY;
                d_i = dac_word_i[e % HISTORY];
                d_q = dac_word_q[e % HISTORY];
                if (dac_stamp[e % HISTORY] != e) begin
                    mismatches++;
                end else if (dropped) begin
                    if (d_i != 0 || d_q != 0) begin
                        mismatches++;
                    end
                    zeros++;
                end else if ((d_i == want_i && d_q == want_q) || (d_i == other_i && d_q == other_q)) begin
                end else if (k >= zero_from && k <= zero_to && (d_i == want_i || d_i == 0) && (d_q == want_q || d_q == 0)) begin
                    zeros++;
                end else begin
                    mismatches++;
                end
            end
        end
        if (commit) begin
            acc_x_i = acc_i;
            acc_x_q = acc_q;
        end
        return mismatches;
    endfunction

    // Find the run of dropped pairs that explains the DAC pairs since hold_from,
    // then take the replica on from there and resume the pair by pair check
    task automatic resolve_drops(input string what, input int zero_from, input int zero_to, input int from_low,
                                 input int from_high, input int count_low, input int count_high,
                                 output int drop_from, output int drop_count, output int zeros);
        int compare_to;
        int mismatches;
        int best;
        int best_from;
        int best_count;
        int found_zeros;
        bit found;
        compare_to = dac_last_edge - LATENCY;
        found = 1'b0;
        best = 1 << 30;
        best_from = from_low;
        best_count = count_low;
        drop_from = from_low;
        drop_count = count_low;
        zeros = 0;
        for (int count = count_low; count <= count_high && !found; count++) begin
            for (int start = from_low; start <= from_high && !found; start++) begin
                mismatches = replay_pairs(hold_from, last_prepared, compare_to, zero_from, zero_to, start, count, 1'b0,
                                          found_zeros);
                if (mismatches == 0) begin
                    found = 1'b1;
                    drop_from = start;
                    drop_count = count;
                    zeros = found_zeros;
                end else if (mismatches < best) begin
                    best = mismatches;
                    best_from = start;
                    best_count = count;
                end
                if (count == 0) begin
                    break;
                end
            end
        end
        checks++;
        if (!found) begin
            drop_from = best_from;
            drop_count = best_count;
            fail($sformatf("%s: no run of dropped pairs explains the DAC pairs %0d to %0d; best is %0d pairs from %0d with %0d pairs wrong",
                           what, hold_from + LATENCY, compare_to + LATENCY, best_count, best_from, best));
        end
        mismatches = replay_pairs(hold_from, last_prepared, compare_to, zero_from, zero_to, drop_from, drop_count, 1'b1,
                                  found_zeros);
        $display("INFO %t: %s: pairs %0d to %0d dropped, %0d zero pairs at the DAC", $time, what, drop_from,
                 drop_from + drop_count - 1, zeros);
        open_loop_from = compare_to + 1;
        holding = 1'b0;
    endtask

    // Pin timing against the clock edges of the interface
    real adc_any_edge_time = -1.0e9;
    real adc_rise_time = -1.0e9;
    real sclk_rise_time = -1.0e9;
    real cs_rise_time = -1.0e9;
    real spi_edge8_time = -1.0e9;
    real spi_edge24_time = -1.0e9;
    bit mute_must_hold = 1'b0;
    int pin_errors = 0;

    always @(adc_clk) begin
        adc_any_edge_time = $realtime;
        if (adc_clk) begin
            adc_rise_time = $realtime;
        end
        #(1.0);
        if (configured && adc_edges > 2 && dac_clk !== adc_clk) begin
            pin_fail($sformatf("dac_clk is %b 1 ns after adc_clk went %b", dac_clk, adc_clk));
        end
    end

    always @(posedge spi_sclk) begin
        sclk_rise_time = $realtime;
    end

    always @(posedge spi_cs_n) begin
        cs_rise_time = $realtime;
    end

    task automatic pin_fail(input string message);
        pin_errors++;
        if (pin_errors <= 10) begin
            fail(message);
        end
    endtask

    // A reset asserted now may move the pins without a clock edge
    function automatic bit reset_now();
        return rst_n !== 1'b1 || ($realtime - spi_edge24_time) < 1.0;
    endfunction

    always @(mute) begin
        if (configured && adc_edges > 2 && !reset_now() && $realtime - adc_rise_time > STATUS_PIN_BUDGET) begin
            pin_fail($sformatf("mute went %b %.1f ns after a rising edge of adc_clk", mute, $realtime - adc_rise_time));
        end
        if (mute_must_hold && mute !== 1'b1) begin
            fail("mute pin fell while an unmute must be ignored");
        end
    end

    always @(irq) begin
        if (configured && adc_edges > 2 && !reset_now() && $realtime - adc_rise_time > STATUS_PIN_BUDGET) begin
            pin_fail($sformatf("irq went %b %.1f ns after a rising edge of adc_clk", irq, $realtime - adc_rise_time));
        end
    end

    always @(dac_data) begin
        if (configured && adc_edges > 2 && !reset_now() && $realtime - adc_any_edge_time > DAC_BUDGET) begin
            pin_fail($sformatf("dac_data changed %.1f ns after an edge of adc_clk", $realtime - adc_any_edge_time));
        end
    end

    always @(spi_miso) begin
        if (configured && rst_n === 1'b1 && $realtime - sclk_rise_time > MISO_BUDGET && $realtime - cs_rise_time > MISO_BUDGET) begin
            pin_fail($sformatf("spi_miso went %b %.1f ns after a rising edge of spi_sclk", spi_miso, $realtime - sclk_rise_time));
        end
    end

    // A status pin reaches a level within some rising edges of adc_clk after a time
    task automatic expect_pin_after(input bit is_irq, input bit level, input real when, input int edges, input string what);
        logic value;
        int late;
        real first_rise;
        while (rises_since(when) < edges) begin
            @(posedge adc_clk);
            #(0.5);
        end
        #(0.5);
        value = is_irq ? irq : mute;
        checks++;
        if (value !== level) begin

            // Report how late the pin is, against the first rising edge after the request
            first_rise = $realtime;
            for (int i = adc_edges - 1; i >= 0 && i >= adc_edges - 32; i--) begin
                if (adc_edge_time[i % HISTORY] > when) begin
                    first_rise = adc_edge_time[i % HISTORY];
                end
            end
            late = 0;
            while (late < 32 && (is_irq ? irq : mute) !== level) begin
                @(posedge adc_clk);
                #(1.0);
                late++;
            end
            fail($sformatf("%s: %s pin is %b at the rising edge %0d of adc_clk after the request, expected %b (%0d edges later; %s %.1f ns)",
                           what, is_irq ? "irq" : "mute", value, edges, level, late, "first edge after the request at",
                           first_rise - when));
        end
    endtask

    // Pins after the last register write reached the core
    task automatic expect_irq_after_write(input bit level, input string what);
        expect_pin_after(1'b1, level, spi_edge24_time + WRITE_CYCLES * core_period, PIN_EDGES, what);
    endtask

    task automatic expect_mute_after_command(input bit level, input string what);
        expect_pin_after(1'b0, level, spi_edge24_time + COMMAND_CYCLES * core_period, PIN_EDGES, what);
    endtask

    // SPI master, mode 0, 10 MHz
    bit spi_busy = 1'b0;
    logic mute_at_edge24 = 1'b0;
    logic irq_at_edge24 = 1'b0;
    logic [11:0] dac_at_edge24 = 12'd0;

    task automatic spi_transfer(input int bits, input logic [31:0] word, output logic [31:0] received);
        received = 32'd0;
        wait (!spi_busy);
        spi_busy = 1'b1;
        spi_cs_n = 1'b0;
        for (int b = 0; b < bits; b++) begin
            spi_mosi = word[bits - 1 - b];
            #(spi_half);
            received = {received[30:0], spi_miso};
            spi_sclk = 1'b1;
            if (b == 7) begin
                spi_edge8_time = $realtime;
            end

            // Sample the pins that a reset written at this edge moves at once
            if (b == 23) begin
                spi_edge24_time = $realtime;
                #(1.0);
                mute_at_edge24 = mute;
                irq_at_edge24 = irq;
                dac_at_edge24 = dac_data;
                #(spi_half - 1.0);
            end else begin
                #(spi_half);
            end
            spi_sclk = 1'b0;
        end
        #(spi_half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(120.0 + $urandom_range(0, 80));
        checks++;
        if (rst_n === 1'b1 && spi_miso !== 1'b0) begin
            fail("spi_miso not 0 between frames");
        end
        spi_busy = 1'b0;
    endtask

    task automatic reg_write(input int address, input int value);
        logic [31:0] received;
        spi_transfer(24, {8'h00, 1'b0, 7'(address), 16'(value)}, received);
        checks++;
        if (received != 0) begin
            fail($sformatf("spi_miso not 0 during a write frame to 0x%02h: 0x%06h", address, received[23:0]));
        end
    endtask

    task automatic reg_read(input int address, output int value);
        logic [31:0] received;
        spi_transfer(32, {1'b1, 7'(address), 24'h000000}, received);
        value = int'(received[15:0]);
        checks++;
        if (received[31:16] != 0) begin
            fail($sformatf("spi_miso not 0 ahead of the data bits of a read of 0x%02h: 0x%04h", address, received[31:16]));
        end
    endtask

    // Read frame cut after the upper data byte, for fast polling
    task automatic reg_read_upper(input int address, output int value);
        logic [31:0] received;
        spi_transfer(24, {8'h00, 1'b1, 7'(address), 16'h0000}, received);
        value = int'(received[7:0]) << 8;
        checks++;
        if (received[23:8] != 0) begin
            fail($sformatf("spi_miso not 0 ahead of the data bits of a read of 0x%02h: 0x%04h", address, received[23:8]));
        end
    endtask

    task automatic reg_expect(input int address, input int want, input string what);
        int value;
        reg_read(address, value);
        expect_equal($sformatf("%s (0x%02h)", what, address), value, want);
    endtask

    task automatic spi_dummy_byte();
        logic [31:0] received;
        spi_transfer(8, 32'd0, received);
    endtask

    // Frame cut after some edges by spi_cs_n
    task automatic spi_cut(input int bits, input logic [31:0] word, input int edges);
        wait (!spi_busy);
        spi_busy = 1'b1;
        spi_cs_n = 1'b0;
        for (int b = 0; b < edges; b++) begin
            spi_mosi = word[bits - 1 - b];
            #(spi_half);
            spi_sclk = 1'b1;
            #(spi_half);
            spi_sclk = 1'b0;
        end
        #(spi_half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(150.0);
        spi_busy = 1'b0;
    endtask

    // Waiting
    task automatic wait_pairs(input int count);
        repeat (count) @(posedge adc_clk);
    endtask

    task automatic wait_status(input int mask, input int want, input real timeout_us, input string what, output int value);
        real limit;
        limit = $realtime + timeout_us * 1000.0;
        reg_read(REG_STATUS, value);
        while ((value & mask) != want && $realtime < limit) begin
            #(1000.0);
            reg_read(REG_STATUS, value);
        end
        checks++;
        if ((value & mask) != want) begin
            fail($sformatf("%s: STATUS 0x%03h after %.0f us", what, value, timeout_us));
        end
    endtask

    task automatic wait_blocks(input int count, input real timeout_us, output int blocks);
        real limit;
        limit = $realtime + timeout_us * 1000.0;
        reg_read(REG_BLOCKS, blocks);
        while (blocks < count && $realtime < limit) begin
            #(3000.0);
            reg_read(REG_BLOCKS, blocks);
        end
        checks++;
        if (blocks < count) begin
            fail($sformatf("BLOCKS reached only %0d of %0d in %.0f us", blocks, count, timeout_us));
        end
    endtask

    // Wait until BLOCKS moves on by one
    task automatic wait_next_block(output int blocks);
        int start;
        real limit;
        limit = $realtime + 1.2e6;
        reg_read(REG_BLOCKS, start);
        blocks = start;
        while (blocks == start && $realtime < limit) begin
            #(3000.0);
            reg_read(REG_BLOCKS, blocks);
        end
        checks++;
        if (blocks != start + 1) begin
            fail($sformatf("BLOCKS went from %0d to %0d within 1.2 ms, expected one tap load", start, blocks));
        end
    endtask

    task automatic wait_mute_pin(input bit level, input int pairs, input string what);
        int waited;
        waited = 0;
        while (mute !== level && waited < pairs) begin
            @(posedge adc_clk);
            waited++;
        end
        #(60.0);
        checks++;
        if (mute !== level) begin
            fail($sformatf("%s: mute pin not %0d within %0d pairs", what, level, pairs));
        end
    endtask

    task automatic wait_irq_pin(input bit level, input int pairs, input string what);
        int waited;
        waited = 0;
        while (irq !== level && waited < pairs) begin
            @(posedge adc_clk);
            waited++;
        end
        #(60.0);
        checks++;
        if (irq !== level) begin
            fail($sformatf("%s: irq pin not %0d within %0d pairs", what, level, pairs));
        end
    endtask

    // Register shadow with reset values
    int shadow [32];

    task automatic shadow_reset();
        for (int a = 0; a < 32; a++) begin
            shadow[a] = 0;
        end
        shadow[REG_DELAY] = 6;
        shadow[REG_DC_SHIFT] = 10;
        shadow[REG_AVG_SHIFT] = RESET_AVG_SHIFT;
        shadow[REG_FLOOR] = 0;
        shadow[REG_GAIN_TARGET] = 32;
        shadow[REG_GAIN_MIN] = 8;
        shadow[REG_GAIN_STEP] = 4;
        shadow[REG_GAIN_BACKOFF] = 8;
        shadow[REG_MARGIN] = RESET_MARGIN;
        shadow[REG_MUTE_TH] = 'h6000;
    endtask

    task automatic set_reg(input int address, input int value);
        reg_write(address, value);
        shadow[address] = stored_value(address, value);
    endtask

    function automatic bit is_rw(input int address);
        return address == REG_CTRL || address == REG_IRQ_ENABLE || (address >= REG_DELAY && address <= REG_MUTE_TH)
               || address == REG_SCRATCH;
    endfunction

    // Every read-write register against the shadow
    task automatic expect_registers(input string what);
        for (int a = 0; a < 24; a++) begin
            if (is_rw(a)) begin
                reg_expect(a, shadow[a], what);
            end
        end
    endtask

    // Pins while rst_n is low
    task automatic check_pins_in_reset(input string what);
        checks++;
        if (mute !== 1'b1 || irq !== 1'b0 || dac_data !== 12'd0 || spi_miso !== 1'b0) begin
            fail($sformatf("%s: pins in rst_n are mute=%b irq=%b dac_data=%h spi_miso=%b, expected 1 0 000 0",
                           what, mute, irq, dac_data, spi_miso));
        end
    endtask

    // Pins right after the edge that asserts core_reset or conv_reset
    task automatic check_pins_at_reset(input string what);
        checks++;
        if (mute_at_edge24 !== 1'b1 || dac_at_edge24 !== 12'd0) begin
            fail($sformatf("%s: 1 ns after the write, mute=%b dac_data=%h, expected 1 and 000",
                           what, mute_at_edge24, dac_at_edge24));
        end
    endtask

    // Snapshot registers that a core reset clears
    task automatic expect_core_reset_values(input string what);
        reg_expect(REG_GAIN_CUR, shadow[REG_GAIN_MIN], {"GAIN_CUR ", what});
        reg_expect(REG_BLOCKS, 0, {"BLOCKS ", what});
        reg_expect(REG_TAP_PEAK, 0, {"TAP_PEAK ", what});
        reg_expect(REG_UPDATE_CYCLES, 0, {"UPDATE_CYCLES ", what});
        reg_expect(REG_BIST_FAIL, 0, {"BIST_FAIL ", what});
        reg_expect(REG_LEVEL, 0, {"LEVEL ", what});
    endtask

    // Chip reset, dummy byte, identity and the memory clear
    task automatic chip_start();
        int value;
        rst_n = 1'b0;
        source_kind = SOURCE_ZERO;
        path_count = 0;
        shadow_reset();
        wait (adc_edges > 3);
        #(20.0);
        check_pins_in_reset("power-up");
        #($urandom_range(0, 1000) / 10.0);
        rst_n = 1'b1;
        replica_clear();
        replica_shift = 10;
        $display("INFO %t: rst_n released", $time);
        wait_pairs(3);
        spi_dummy_byte();
        reg_expect(REG_ID, CHIP_ID, "ID after rst_n");
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after rst_n", value);
        expect_equal("STATUS after the memory clear (standby ignored)", value & ~ST_STANDBY, ST_MUTED);
    endtask

    // Unmute and read the gain the core took
    task automatic unmute(output int gain);
        reg_write(REG_CMD, CMD_UNMUTE);
        expect_mute_after_command(1'b0, "unmute");
        reg_read(REG_GAIN_CUR, gain);
        expect_equal("GAIN_CUR after unmute", gain, shadow[REG_GAIN_MIN]);
    endtask

    // Impulse from ADC pin to DAC pin with taps invalid and no air path
    task automatic measure_latency(input string what, input int gain, output int latency);
        int edge_index;
        edge_index = adc_edges + 4;
        probe_found = -1;
        probe_edge = edge_index;
        probe_threshold = 16;
        impulse_i = 768;
        impulse_q = -512;
        impulse_edge = edge_index;
        wait_pairs(16);
        latency = probe_found;
        probe_edge = -1;
        $display("INFO %t: latency %s = %0d sample periods", $time, what, latency);
        checks++;
        if (latency != LATENCY) begin
            fail($sformatf("latency %s is %0d sample periods, the specification gives %0d (limit %0d)",
                           what, latency, LATENCY, LATENCY_LIMIT));
        end
    endtask

    // Start the open-loop comparison from the next pair on
    task automatic open_loop_start(input int gain, input int tolerance);
        open_loop_gain = gain;
        open_loop_tolerance = tolerance;
        open_loop_from = adc_edges + 1;
        gain_switch_from = -1;
        open_loop_check = 1'b1;
    endtask

    task automatic open_loop_stop();
        open_loop_check = 1'b0;
    endtask

    // Cancellation over 512 pairs at the gain in use
    task automatic measure_cancellation(output real db);
        reg_read(REG_GAIN_CUR, case_gain);
        case_power_u = 0.0;
        case_power_r = 0.0;
        case_pairs = 0;
        case_measure = 1'b1;
        wait (case_pairs >= 512);
        case_measure = 1'b0;
        if (case_power_r <= 0.0) begin
            case_power_r = 1.0e-3;
        end
        db = 10.0 * $log10((case_power_u + 1.0e-3) / case_power_r);
    endtask

    // Stop clk for some sample periods at a random phase
    real stall_stop_time = 0.0;
    real stall_start_time = 0.0;

    // Register writes sent while clk is stopped, which may make the stop longer
    int stall_write_address [$];
    int stall_write_value [$];

    task automatic stall_core(input int pairs);
        real restart_time;
        #($urandom_range(0, 1000) / 10.0);
        core_running = 1'b0;
        stall_stop_time = $realtime;
        restart_time = $realtime + pairs * sample_period + $urandom_range(0, 400) / 10.0;
        $display("INFO %t: clk stopped for %0d sample periods and %0d register writes", $time, pairs,
                 stall_write_address.size());
        while (stall_write_address.size() > 0) begin
            set_reg(stall_write_address.pop_front(), stall_write_value.pop_front());
        end
        if ($realtime < restart_time) begin
            #(restart_time - $realtime);
        end
        core_running = 1'b1;
        stall_start_time = $realtime;
        $display("INFO %t: clk running again", $time);
    endtask

    // Pairs whose Q edge fell in a time window
    function automatic int pairs_completed(input real from_time, input real to_time);
        int count;
        real q_time;
        count = 0;
        for (int k = adc_edges - 1; k >= 0 && k >= adc_edges - 400; k--) begin
            q_time = adc_edge_time[k % HISTORY] + sample_period / 2.0;
            if (q_time >= from_time && q_time <= to_time) begin
                count++;
            end
        end
        return count;
    endfunction

    // Air path of one reflector. The ADC pair is formed half a period ahead of its edge, when
    // the DAC pair of the edge before is not complete yet, so the shortest lag is LATENCY + 2.
    task automatic set_path(input int index, input int lag, input int gain_i, input int gain_q);
        if (lag < LATENCY + 2) begin
            fail($sformatf("air path lag %0d is shorter than the bench can form", lag));
        end
        path_lag[index] = lag;
        path_gain_i[index] = gain_i;
        path_gain_q[index] = gain_q;
        if (path_count <= index) begin
            path_count = index + 1;
        end
    endtask

    // One interrupt bit against each enable, the clear by writing 1 and the pin timing
    task automatic irq_matrix(input int event_bit, input string what);
        int enables [4];
        int saved;
        saved = shadow[REG_IRQ_ENABLE];
        enables[0] = 0;
        enables[1] = event_bit;
        enables[2] = 'hF & ~event_bit;
        enables[3] = 'hF;
        reg_expect(REG_IRQ_STATUS, event_bit, {"IRQ_STATUS with ", what, " set"});
        for (int i = 0; i < 4; i++) begin
            set_reg(REG_IRQ_ENABLE, enables[i]);
            expect_irq_after_write((enables[i] & event_bit) != 0, $sformatf("%s with IRQ_ENABLE 0x%0h", what, enables[i]));
        end

        // Writes of 0, and of 1 to the other bits, leave the bit set
        reg_write(REG_IRQ_STATUS, 'hF & ~event_bit);
        reg_expect(REG_IRQ_STATUS, event_bit, {"IRQ_STATUS after writing 1 to the bits other than ", what});
        reg_write(REG_IRQ_STATUS, 0);
        reg_expect(REG_IRQ_STATUS, event_bit, {"IRQ_STATUS after writing 0 to ", what});
        expect_true({"irq pin fell before ", what, " was cleared"}, irq === 1'b1);

        // Write 1 to clear it
        reg_write(REG_IRQ_STATUS, event_bit);
        expect_irq_after_write(1'b0, {what, " cleared"});
        reg_expect(REG_IRQ_STATUS, 0, {"IRQ_STATUS after writing 1 to ", what});
        set_reg(REG_IRQ_ENABLE, saved);
    endtask

    // LEVEL against the peaks of the groups of 1024 pairs that may have ended last
    task automatic expect_level_of_groups(input string what);
        int value;
        int newest;
        int peak;
        bit matched;
        reg_read(REG_LEVEL, value);
        newest = edge_of(spi_edge8_time);
        matched = 1'b0;
        for (int last = newest; last >= newest - 1300 && last >= 1023 && !matched; last--) begin
            peak = 0;
            for (int k = last - 1023; k <= last; k++) begin
                if (pair_level(k) > peak) begin
                    peak = pair_level(k);
                end
            end
            matched = peak == value;
        end
        $display("INFO %t: LEVEL %0d %s", $time, value, what);
        expect_true($sformatf("LEVEL %0d %s is the peak of no group of 1024 pairs that may have ended last", value, what),
                    matched && value != 0);
    endtask

    task automatic wait_level(input int want, input real timeout_us);
        int value;
        real limit;
        limit = $realtime + timeout_us * 1000.0;
        reg_read(REG_LEVEL, value);
        while (value != want && $realtime < limit) begin
            #(10000.0);
            reg_read(REG_LEVEL, value);
        end
        expect_equal("LEVEL", value, want);
    endtask

    // Impulse whose level stands out of its group
    task automatic level_impulse(input int level_i, input int level_q);
        int edge_index;
        edge_index = adc_edges + 3;
        impulse_i = level_i;
        impulse_q = level_q;
        impulse_edge = edge_index;
        wait_pairs(6);
        $display("INFO %t: impulse of level %0d at ADC pair %0d", $time, pair_level(edge_index), edge_index);
        wait_level(pair_level(edge_index), 300.0);
    endtask

    // UPDATE_CYCLES of the last load against the tap update budget
    task automatic expect_update_cycles(output int value);
        reg_read(REG_UPDATE_CYCLES, value);
        expect_range($sformatf("UPDATE_CYCLES, about %0d less two by the tap update budget", UPDATE_ABOUT), value,
                     UPDATE_ABOUT * 98 / 100, UPDATE_ABOUT * 102 / 100);
        expect_true($sformatf("UPDATE_CYCLES %0d beyond the limit %0d", value, UPDATE_LIMIT), value <= UPDATE_LIMIT);
    endtask

    // TAP_PEAK of a load against one dominant path
    task automatic expect_tap_peak(input string what, input int index, input int low, input int high);
        int peak;
        reg_read(REG_TAP_PEAK, peak);
        $display("INFO %t: TAP_PEAK index %0d magnitude %0d %s", $time, peak & 'h3F, peak >> 8, what);
        expect_equal({"TAP_PEAK index ", what}, peak & 'h3F, index);
        expect_range({"TAP_PEAK magnitude ", what}, peak >> 8, low, high);
        expect_equal({"TAP_PEAK unused bits ", what}, peak & 'hC0, 0);
    endtask

    // Phases of one block and the power window
    real power_start = -1.0;
    real power_end = -1.0;

    function automatic bit phase_follows(input int previous, input int phase);
        return phase == previous + 1 || (previous == PHASE_LOAD && phase == PHASE_CAPTURE)
               || (previous == PHASE_INV && phase == PHASE_CAPTURE);
    endfunction

    // STATUS while tracking unmuted with taps loaded
    task automatic expect_tracking_status(input int value, input string what);
        int phase;
        phase = (value >> 8) & 7;
        expect_equal({"STATUS bits other than tracking and phase ", what}, value & ~(ST_TRACKING | ST_PHASE), ST_TAPS_VALID);
        expect_equal({"STATUS.tracking against the phase ", what}, (value & ST_TRACKING) != 0, phase >= PHASE_CAPTURE);
    endtask

    // Poll STATUS through one whole block: phase order, and the window over FWD to DIV
    task automatic poll_block_phases(input real timeout_us);
        int value;
        int phase;
        int previous;
        bit seen [8];
        real limit;
        real snapshot_time;
        real last_divide;
        for (int p = 0; p < 8; p++) begin
            seen[p] = 1'b0;
        end
        previous = -1;
        last_divide = -1.0;
        limit = $realtime + timeout_us * 1000.0;
        while ($realtime < limit) begin
            reg_read(REG_STATUS, value);
            snapshot_time = spi_edge8_time;
            phase = (value >> 8) & 7;
            expect_tracking_status(value, "in a block");
            if (previous >= 0 && phase != previous) begin
                expect_true($sformatf("phase %0d follows phase %0d", phase, previous), phase_follows(previous, phase));
            end
            if (phase == PHASE_FWD && !seen[PHASE_FWD]) begin
                power_start = snapshot_time;
            end
            if (phase == PHASE_DIV && seen[PHASE_FWD]) begin
                last_divide = snapshot_time;
            end
            if (phase == PHASE_INV && last_divide > 0.0 && power_end < 0.0) begin
                power_end = last_divide;
            end
            seen[phase] = 1'b1;
            if (phase == PHASE_CAPTURE && seen[PHASE_INV]) begin
                break;
            end
            previous = phase;
        end
        checks++;
        if (power_start < 0.0 || power_end < 0.0 || !seen[PHASE_AVG] || !seen[PHASE_CAPTURE]) begin
            fail("phases of a block: CAPTURE, FWD, AVG, DIV and INV not all seen through STATUS.phase");
        end
    endtask

    // Progress line with the core's state
    task automatic report_state(input string what);
        int status;
        int blocks;
        int gain;
        int peak;
        int flags;
        reg_read(REG_STATUS, status);
        reg_read(REG_BLOCKS, blocks);
        reg_read(REG_GAIN_CUR, gain);
        reg_read(REG_TAP_PEAK, peak);
        reg_read(REG_IRQ_STATUS, flags);
        $display("INFO %t: %s: STATUS 0x%03h BLOCKS %0d GAIN_CUR %0d TAP_PEAK index %0d magnitude %0d IRQ_STATUS 0x%0h",
                 $time, what, status, blocks, gain, peak & 'h3F, peak >> 8, flags);
    endtask

    // Sustained tracking with full-scale noise and reflectors in every lane
    task automatic test_workload();
        int gain;
        int latency;
        int value;
        int blocks;
        real db;
        real track_time;
        real first_load_us;
        string paths_text;
        string taps_text;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        open_loop_stop();
        $display("FIGURE latency_samples %0d", latency);

        // Paths at taps 2 and 9 in lane 0 and at tap 11 of every further lane (24, and 37 at three
        // lanes), checks of the monitor off. The DELAY write among the case's registers mutes, so
        // unmute again after its memory clear.
        reflector_registers();
        wait_clear_end("memory clear after the case's DELAY write");
        unmute(gain);
        set_path(0, shadow[REG_DELAY] + 2, 9830, 3277);
        set_path(1, shadow[REG_DELAY] + 9, -2621, 3932);
        paths_text = "0.3 + 0.1j, 0.12j - 0.08";
        taps_text = "2, 9";
        for (int lane = 1; lane < LANES; lane++) begin
            set_path(lane + 1, shadow[REG_DELAY] + 13 * lane + 11, 1638, -1311);
            paths_text = {paths_text, ", 0.05 - 0.04j"};
            taps_text = $sformatf("%s, %0d", taps_text, 13 * lane + 11);
        end
        noise_rms = 363.0;
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        track_time = spi_edge24_time;

        // First load after three warm-up blocks of about 113 us and a normal block of about 133 us
        wait_blocks(1, 1200.0, blocks);
        expect_equal("BLOCKS at the first load", blocks, 1);
        first_load_us = (spi_edge8_time - track_time) / 1000.0;
        $display("INFO %t: first load seen %.1f us after track_en", $time, first_load_us);
        expect_true($sformatf("first load seen %.1f us after track_en, three warm-up blocks and one block take about 472 us",
                              first_load_us), first_load_us > 472.0 * 0.92 && first_load_us < 472.0 * 1.08 + 7.0);
        report_state("first load");
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR with GAIN_MIN 32");
        expect_tap_peak($sformatf("of paths %s at taps %s", paths_text, taps_text), 2, 85, 120);

        // Window over the transform, averaging and divide of the second block
        poll_block_phases(300.0);
        $display("FIGURE power_start_ns %.0f", power_start);
        $display("FIGURE power_end_ns %.0f", power_end);
        expect_true("power window is empty", power_end > power_start);

        // Tap update time of a full block
        wait_blocks(2, 1200.0, blocks);
        report_state("second load");
        wait_blocks(3, 1200.0, blocks);
        report_state("third load");
        expect_update_cycles(value);
        $display("FIGURE tap_update_cycles %0d", value);
        expect_tap_peak("at the third load", 2, 85, 120);
        expect_level_of_groups("with the paths closed");
        measure_cancellation(db);
        $display("INFO %t: cancellation %.1f dB at GAIN_CUR %0d after the third load", $time, db, case_gain);

        // The reference model on this configuration (these three paths, a Gaussian source of the same
        // level, the reflector case's registers) gives 7.0 to 10.1 dB over the 512 pairs after the
        // third load, for 8 source seeds and block gaps of 600, 706 and 800 slots. With the fourth
        // path at three lanes it gives 7.0 to 9.6 dB. The bound is 2 dB under the worst.
        expect_true($sformatf("cancellation %.1f dB after the third load, the reference model gives at least 7.0 dB, bound 5 dB", db),
                    db >= 5.0);

        // Back-to-back slots after a stall has left two or three pairs waiting
        reg_read(REG_SLOT_MIN, value);
        expect_range("SLOT_MIN in steady state", value, SLOT_CYCLES, SLOT_CYCLES + 1);
        stall_core(2);
        wait_pairs(20);
        reg_read(REG_SLOT_MIN, value);
        $display("FIGURE cycles_per_sample %0d", value);
        expect_equal("SLOT_MIN after a stall", value, SLOT_CYCLES);
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        wait_blocks(4, 1200.0, blocks);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS muted and taps_valid at the end of the workload", value & (ST_MUTED | ST_TAPS_VALID), ST_TAPS_VALID);

        // Tracking off lets the block in progress end and starts no new one
        reg_read(REG_BLOCKS, blocks);
        set_reg(REG_CTRL, 0);
        wait_status(ST_TRACKING | ST_PHASE, PHASE_IDLE << 8, 200.0, "block end after track_en cleared", value);
        reg_read(REG_BLOCKS, value);
        expect_range("BLOCKS after track_en cleared", value, blocks, blocks + 1);
        blocks = value;
        wait_pairs(300);
        reg_expect(REG_BLOCKS, blocks, "BLOCKS with track_en 0");
        reg_expect(REG_STATUS, ST_TAPS_VALID, "STATUS with track_en 0");
    endtask

    // Gain ramp from reset through unmute to converged cancellation
    task automatic test_startup();
        int value;
        int gain;
        int blocks;
        int last_blocks;
        int peak;
        int start_edge;
        int load_edge;
        real db;
        chip_start();
        wait_status(ST_STANDBY, ST_STANDBY, 30.0, "standby after rst_n", value);
        expect_equal("STATUS in standby after rst_n", value, ST_MUTED | ST_STANDBY);
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR after rst_n");
        expect_true("mute pin low after rst_n", mute === 1'b1);

        // Tracking enabled while muted starts no block
        case_registers(STARTUP_DELAY, STARTUP_DC_SHIFT, STARTUP_AVG_SHIFT, STARTUP_FLOOR, STARTUP_GAIN_TARGET,
                       STARTUP_GAIN_MIN, STARTUP_GAIN_STEP, STARTUP_GAIN_BACKOFF, STARTUP_MARGIN, STARTUP_MUTE_TH);
        load_stimulus(`PETUNIA_CASE(reflector_stimulus.hex), REFLECTOR_PERIOD);
        case_start_edge = adc_edges + 2;
        source_kind = SOURCE_CASE;
        set_path(0, REFLECTOR_LAG, REFLECTOR_C_I, REFLECTOR_C_Q);
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_pairs(300);
        reg_expect(REG_BLOCKS, 0, "BLOCKS while muted with track_en");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS while muted with track_en", value, ST_MUTED | ST_STANDBY);

        // Warm-up blocks load nothing and keep the gain
        reg_write(REG_CMD, CMD_UNMUTE);
        start_edge = edge_after(spi_edge24_time);
        expect_mute_after_command(1'b0, "unmute");
        reg_expect(REG_GAIN_CUR, STARTUP_GAIN_MIN, "GAIN_CUR after unmute");
        wait_pairs(3000);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS in a warm-up block (taps_valid 0, tracking 1)", value & ~ST_PHASE, ST_TRACKING);
        reg_expect(REG_GAIN_CUR, STARTUP_GAIN_MIN, "GAIN_CUR in the warm-up blocks");
        reg_expect(REG_BLOCKS, 0, "BLOCKS in the warm-up blocks");
        last_blocks = 0;
        wait_next_block(blocks);
        load_edge = adc_edges;
        $display("INFO %t: first load %0d sample periods after the unmute", $time, load_edge - start_edge);
        expect_true($sformatf("first load %0d sample periods after the unmute, the case gives %0d to %0d",
                              load_edge - start_edge, STARTUP_FIRST_LOAD_MIN, STARTUP_FIRST_LOAD_MAX),
                    load_edge - start_edge >= STARTUP_FIRST_LOAD_MIN && load_edge - start_edge <= STARTUP_FIRST_LOAD_MAX + POLL_PAIRS);

        // Gain after every load
        while (1) begin
            reg_read(REG_GAIN_CUR, gain);
            $display("INFO %t: BLOCKS %0d GAIN_CUR %0d", $time, blocks, gain);
            expect_equal($sformatf("BLOCKS after BLOCKS %0d", last_blocks), blocks, last_blocks + 1);
            expect_equal($sformatf("GAIN_CUR at BLOCKS %0d", blocks), gain, STARTUP_GAIN[blocks > 8 ? 8 : blocks]);
            last_blocks = blocks;
            if (blocks >= STARTUP_TARGET_BLOCKS) begin
                break;
            end
            wait_next_block(blocks);
        end
        load_edge = adc_edges;
        expect_true($sformatf("target gain load %0d sample periods after the unmute, the case gives %0d to %0d",
                              load_edge - start_edge, STARTUP_TARGET_LOAD_MIN, STARTUP_TARGET_LOAD_MAX),
                    load_edge - start_edge >= STARTUP_TARGET_LOAD_MIN && load_edge - start_edge <= STARTUP_TARGET_LOAD_MAX + POLL_PAIRS);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the ramp");

        // Settled figures at the target gain
        for (int w = 0; w < 2; w++) begin
            case_window(db, peak, blocks);
            $display("INFO %t: BLOCKS %0d TAP_PEAK %0d/%0d cancellation %.1f dB", $time, blocks, peak & 'h3F, peak >> 8, db);
            expect_equal($sformatf("GAIN_CUR at BLOCKS %0d", blocks), case_gain, STARTUP_GAIN_TARGET);
            expect_equal($sformatf("TAP_PEAK index at BLOCKS %0d", blocks), peak & 'h3F, STARTUP_PEAK_INDEX);
            expect_true($sformatf("TAP_PEAK magnitude %0d at BLOCKS %0d not within %0d to %0d", peak >> 8, blocks,
                                  STARTUP_PEAK_MAGNITUDE_MIN, STARTUP_PEAK_MAGNITUDE_MAX),
                        (peak >> 8) >= STARTUP_PEAK_MAGNITUDE_MIN && (peak >> 8) <= STARTUP_PEAK_MAGNITUDE_MAX);
            expect_true($sformatf("cancellation %.1f dB at BLOCKS %0d, the case asks %0d dB", db, blocks, STARTUP_CANCEL_MIN_DB),
                        db >= STARTUP_CANCEL_MIN_DB);
        end
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the settled blocks");
        expect_true("muted after the ramp", mute === 1'b0);

        // An unmute while not muted leaves the gain as it is
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_expect(REG_GAIN_CUR, STARTUP_GAIN_TARGET, "GAIN_CUR after an unmute while not muted");
        expect_true("mute pin after an unmute while not muted", mute === 1'b0);

        // A passing check takes the gain to min(G + GAIN_STEP, GAIN_TARGET), also downwards and past 255
        set_reg(REG_GAIN_TARGET, 20);
        wait_next_block(blocks);
        reg_expect(REG_GAIN_CUR, 20, "GAIN_CUR after a passing check with GAIN_TARGET lowered to 20");
        set_reg(REG_GAIN_STEP, 250);
        set_reg(REG_GAIN_TARGET, 40);
        wait_next_block(blocks);
        reg_expect(REG_GAIN_CUR, 40, "GAIN_CUR after a passing check at 20 with GAIN_STEP 250 and GAIN_TARGET 40");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the gain steps");

        // More lanes raise the noise of the change that the monitor checks
        if (LANES > 2) begin
            converge_from_reset();
        end
    endtask

    // Convergence from rst_n with every estimator field at its reset value, on the specification's
    // case of one path 0.25 + 0.125j at tap 9 and white noise of -12 dBFS. Only track_en and the
    // unmute are written. The ramp may back off, but it must reach the target gain without a mute,
    // and from then on no check may fail: the gain stays at the target, nothing mutes and
    // check_fail stays 0. The reference model on this case at three lanes and MARGIN 0x3000, with
    // Gaussian sources of 12 seeds and block gaps of 600, 706 and 800 slots, reaches the target at
    // the sixth load in every run, fails no check and gives 4.4 to 12.6 dB in the windows after
    // the target is reached. The bound is 2 dB.
    task automatic converge_from_reset();
        int value;
        int gain;
        int previous;
        int blocks;
        int flags;
        int warmups;
        int target_load;
        int backoffs;
        int failures;
        real unmute_time;
        real load_us;
        real expected_us;
        real db;
        $display("INFO %t: convergence from rst_n with the reset values at %0d lanes", $time, LANES);
        chip_start();
        expect_registers("reset value ahead of the convergence from rst_n");
        reg_expect(REG_GAIN_CUR, shadow[REG_GAIN_MIN], "GAIN_CUR ahead of the convergence from rst_n");

        // Path, source, track_en and the unmute
        set_path(0, shadow[REG_DELAY] + 9, 8192, 4096);
        noise_rms = 363.0;
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        reg_write(REG_CMD, CMD_UNMUTE);
        unmute_time = spi_edge24_time;
        expect_mute_after_command(1'b0, "unmute at the reset values");

        // First load after the warm-up blocks of about 113 us and a normal block of about 133 us
        warmups = (1 << shadow[REG_AVG_SHIFT]) - 1;
        expected_us = warmups * 113.0 + 133.0;
        wait_blocks(1, expected_us * 1.2, blocks);
        load_us = (spi_edge8_time - unmute_time) / 1000.0;
        $display("INFO %t: first load %.1f us after the unmute, %0d warm-up blocks and one block take about %.0f us", $time,
                 load_us, warmups, expected_us);
        expect_true($sformatf("first load %.1f us after the unmute at the reset values, about %.0f us expected", load_us,
                              expected_us), load_us > expected_us * 0.92 && load_us < expected_us * 1.08 + 7.0);
        expect_equal("BLOCKS at the first load at the reset values", blocks, 1);

        // Gain ramp: each check steps the gain up, or a failing one backs it off
        previous = shadow[REG_GAIN_MIN];
        target_load = 0;
        backoffs = 0;
        for (int load = 1; load <= RAMP_LOADS_MAX && target_load == 0; load++) begin
            if (load > 1) begin
                wait_next_block(blocks);
            end
            reg_read(REG_GAIN_CUR, gain);
            reg_read(REG_STATUS, value);
            reg_read(REG_IRQ_STATUS, flags);
            $display("INFO %t: ramp BLOCKS %0d GAIN_CUR %0d IRQ_STATUS 0x%0h", $time, blocks, gain, flags);
            expect_equal($sformatf("STATUS.muted and taps_valid in the ramp at BLOCKS %0d", blocks),
                         value & (ST_MUTED | ST_TAPS_VALID), ST_TAPS_VALID);
            expect_true($sformatf("mute pin in the ramp at BLOCKS %0d", blocks), mute === 1'b0);
            if (gain < previous) begin
                backoffs++;
                expect_equal($sformatf("GAIN_CUR after a back-off in the ramp at BLOCKS %0d", blocks), gain,
                             previous - shadow[REG_GAIN_BACKOFF]);
            end else begin
                expect_equal($sformatf("GAIN_CUR after a passing check in the ramp at BLOCKS %0d", blocks), gain,
                             (previous + shadow[REG_GAIN_STEP] < shadow[REG_GAIN_TARGET]) ? previous + shadow[REG_GAIN_STEP]
                                                                                         : shadow[REG_GAIN_TARGET]);
            end
            if (gain == shadow[REG_GAIN_TARGET]) begin
                target_load = blocks;
            end
            previous = gain;
        end
        $display("INFO %t: target gain %0d at BLOCKS %0d after %0d back-offs in the ramp", $time, shadow[REG_GAIN_TARGET],
                 target_load, backoffs);
        checks++;
        if (target_load == 0) begin
            fail($sformatf("gain %0d short of the target %0d after %0d loads from rst_n", previous, shadow[REG_GAIN_TARGET],
                           RAMP_LOADS_MAX));
            return;
        end

        // Clear the ramp's check_fail. IRQ_STATUS is no estimator field.
        if (flags != 0) begin
            reg_write(REG_IRQ_STATUS, flags);
            reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing the ramp's check_fail");
        end

        // Steady state: no back-off, no mute and no check_fail. A failing check is reported once and
        // its flag cleared, so that each later one shows again.
        failures = 0;
        for (int load = 1; load <= STEADY_LOADS; load++) begin
            wait_next_block(blocks);
            reg_read(REG_GAIN_CUR, gain);
            reg_read(REG_IRQ_STATUS, flags);
            reg_read(REG_STATUS, value);
            measure_cancellation(db);
            $display("INFO %t: steady state BLOCKS %0d GAIN_CUR %0d IRQ_STATUS 0x%0h cancellation %.1f dB", $time, blocks,
                     gain, flags, db);
            checks++;
            if (gain < previous || flags != 0 || (value & ST_MUTED) != 0 || mute !== 1'b0) begin
                failures++;
                fail($sformatf("check failed in steady state at BLOCKS %0d: GAIN_CUR %0d after %0d, IRQ_STATUS 0x%0h, STATUS 0x%03h",
                               blocks, gain, previous, flags, value));
                if ((value & ST_MUTED) != 0) begin
                    break;
                end
                if (flags != 0) begin
                    reg_write(REG_IRQ_STATUS, flags);
                end
            end else begin
                expect_equal($sformatf("GAIN_CUR in steady state at BLOCKS %0d", blocks), gain,
                             (previous + shadow[REG_GAIN_STEP] < shadow[REG_GAIN_TARGET]) ? previous + shadow[REG_GAIN_STEP]
                                                                                         : shadow[REG_GAIN_TARGET]);
            end
            expect_equal($sformatf("STATUS.taps_valid in steady state at BLOCKS %0d", blocks), value & ST_TAPS_VALID,
                         ST_TAPS_VALID);
            expect_true($sformatf("cancellation %.1f dB in steady state at BLOCKS %0d, the reference model gives at least 4.4 dB, bound 2 dB",
                                  db, blocks), db >= 2.0);
            previous = gain;
        end
        $display("INFO %t: %0d failing checks in %0d steady-state loads from rst_n", $time, failures, STEADY_LOADS);
        source_kind = SOURCE_ZERO;
        path_count = 0;
    endtask

    // One stall of clk: the core takes the newest waiting pair and the DAC sends zero for the rest.
    // The pairs after the stall take the gain given, and those around the restart either gain.
    task automatic stall_and_resolve(input int periods, input int gain);
        int stall_edge;
        int restart_edge;
        int drop_from;
        int drop_count;
        int zeros;
        int most;
        int least;
        int pairs;
        stall_edge = adc_edges;
        hold_from = stall_edge - 4;
        holding = 1'b1;
        stall_core(periods);
        pairs = $rtoi((stall_start_time - stall_stop_time) / sample_period);
        restart_edge = adc_edges;
        if (gain != open_loop_gain) begin
            gain_before = open_loop_gain;
            open_loop_gain = gain;
            gain_switch_from = restart_edge - 3;
            gain_switch_to = restart_edge + 2;
        end
        wait_pairs(200);
        resolve_drops($sformatf("stall of %0d sample periods", pairs), hold_from, restart_edge + 6, stall_edge - 4,
                      stall_edge + 2, 0, pairs + 3, drop_from, drop_count, zeros);
        expect_range($sformatf("zero pairs at the DAC after a stall of %0d sample periods", pairs), zeros, pairs,
                     (pairs >= 7) ? pairs + 3 : pairs + 1);

        // Pairs waiting when clk returns: complete by the first slot after it, and not taken by a slot before the stop
        most = pairs_completed(stall_stop_time - 120.0, stall_start_time + 60.0);
        least = pairs_completed(stall_stop_time, stall_start_time - 80.0);
        $display("INFO %t: %0d to %0d pairs waiting after the stall, %0d dropped", $time, least, most, drop_count);
        expect_range($sformatf("pairs dropped with %0d to %0d pairs waiting (all but the newest)", least, most), drop_count,
                     (least > 1) ? least - 1 : 0, (most > 1) ? most - 1 : 0);
    endtask

    // Snapshot reads with clk stopped return 0, and the reads after the restart are correct again
    task automatic snapshots_with_clk_stopped();
        int value;
        int first_checks;
        int addresses [7];
        int first_errors;
        first_checks = checks;
        first_errors = errors;
        addresses[0] = REG_STATUS;
        addresses[1] = REG_GAIN_CUR;
        addresses[2] = REG_SLOT_MIN;
        addresses[3] = REG_GAIN_CUR;
        addresses[4] = REG_IRQ_STATUS;
        addresses[5] = REG_BLOCKS;
        addresses[6] = REG_STATUS;
        wait_status(ST_STANDBY, ST_STANDBY, 30.0, "standby after rst_n", value);
        expect_equal("STATUS in standby", value, ST_MUTED | ST_STANDBY);
        reg_write(REG_CMD, CMD_UNMUTE);

        // Stop clk once the unmute has acted
        #(COMMAND_CYCLES * core_period);
        core_running = 1'b0;
        wait (clk === 1'b0);
        $display("INFO %t: clk stopped for snapshot reads", $time);
        for (int i = 0; i < 7; i++) begin
            reg_expect(addresses[i], 0, $sformatf("snapshot read %0d with clk stopped", i + 1));
        end

        // Read registers of the SPI side, which answer without clk
        reg_expect(REG_ID, CHIP_ID, "ID with clk stopped");
        reg_expect(REG_GAIN_MIN, shadow[REG_GAIN_MIN], "GAIN_MIN with clk stopped");
        reg_expect(REG_GAIN_CUR, 0, "snapshot read after reads of the SPI side with clk stopped");
        core_running = 1'b1;
        $display("INFO %t: clk running again", $time);

        // Read the underrun of the stop, which the core sees only now
        wait_pairs(20);
        reg_expect(REG_STATUS, ST_UNDERRUN, "STATUS after clk restarted (unmuted, underrun from the stop)");
        reg_expect(REG_GAIN_CUR, shadow[REG_GAIN_MIN], "GAIN_CUR after clk restarted");
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after clk restarted");
        reg_expect(REG_SLOT_MIN, SLOT_CYCLES, "SLOT_MIN after clk restarted");
        reg_expect(REG_BLOCKS, 0, "BLOCKS after clk restarted");
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        reg_expect(REG_STATUS, 0, "STATUS after clear_underrun");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after write 1 to clear");
        $display("INFO %t: snapshot reads with clk stopped: %0d checks, %0d errors", $time, checks - first_checks,
                 errors - first_errors);
    endtask

    // Writes with clk stopped reach the core in order once it runs: first two, then three
    task automatic writes_with_clk_stopped(input int gain);
        int first_checks;
        int switch_edge;
        int first_errors;
        first_checks = checks;
        first_errors = errors;

        // Raise the gain to 60 at the minimum, where it moves at once
        gain_before = gain;
        set_reg(REG_GAIN_MIN, 60);
        switch_edge = edge_after(spi_edge24_time);
        gain_switch_from = switch_edge - 2;
        gain_switch_to = switch_edge + 1;
        open_loop_gain = 60;
        reg_expect(REG_GAIN_CUR, 60, "GAIN_CUR after GAIN_MIN written at the minimum gain");
        wait_pairs(60);

        // Write GAIN_STEP, then GAIN_MIN
        stall_write_address.push_back(REG_GAIN_STEP);
        stall_write_value.push_back(2);
        stall_write_address.push_back(REG_GAIN_MIN);
        stall_write_value.push_back(37);
        stall_and_resolve(0, 37);
        reg_expect(REG_GAIN_CUR, 37, "GAIN_CUR after GAIN_STEP and GAIN_MIN written with clk stopped");
        reg_expect(REG_GAIN_STEP, 2, "GAIN_STEP written with clk stopped");
        reg_expect(REG_GAIN_MIN, 37, "GAIN_MIN written with clk stopped");
        reg_expect(REG_STATUS, ST_UNDERRUN, "STATUS after the stop with two writes");
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after write 1 to clear");
        wait_pairs(20);

        // Write IRQ_ENABLE, GAIN_STEP, then GAIN_MIN, so that the underrun of the stop reaches irq
        stall_write_address.push_back(REG_IRQ_ENABLE);
        stall_write_value.push_back(IRQ_UNDERRUN);
        stall_write_address.push_back(REG_GAIN_STEP);
        stall_write_value.push_back(3);
        stall_write_address.push_back(REG_GAIN_MIN);
        stall_write_value.push_back(48);
        stall_and_resolve(0, 48);
        checks++;
        if (irq !== 1'b1) begin
            fail("irq pin not 1 after the stop with the underrun pending and IRQ_ENABLE written with clk stopped");
        end
        reg_expect(REG_GAIN_CUR, 48, "GAIN_CUR after three writes with clk stopped");
        reg_expect(REG_IRQ_ENABLE, IRQ_UNDERRUN, "IRQ_ENABLE written with clk stopped");
        reg_expect(REG_GAIN_STEP, 3, "GAIN_STEP written with clk stopped");
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after the stop with three writes");

        // Clear the interrupt and the flag
        set_reg(REG_IRQ_ENABLE, 0);
        expect_irq_after_write(1'b0, "IRQ_ENABLE written 0");
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        reg_expect(REG_STATUS, 0, "STATUS after clear_underrun");
        $display("INFO %t: register writes with clk stopped: %0d checks, %0d errors", $time, checks - first_checks,
                 errors - first_errors);
    endtask

    // Clock stalls in mid-traffic: zeros for missed pairs, sticky underrun and its interrupt
    task automatic test_stall();
        int gain;
        int latency;
        int lengths [3];
        chip_start();
        snapshots_with_clk_stopped();

        // A fast high-pass tells apart every count of dropped pairs
        set_reg(REG_DC_SHIFT, 4);
        replica_shift = 4;
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        noise_rms = 120.0;
        source_kind = SOURCE_NOISE;
        wait_pairs(60);
        reg_expect(REG_STATUS, 0, "STATUS before the stall");
        expect_true("irq pin high before the stall", irq === 1'b0);

        // Short stalls, and one of seven periods after which the DAC side also drops two entries
        lengths[0] = 2;
        lengths[1] = 4;
        lengths[2] = 7;
        for (int s = 0; s < 3; s++) begin
            stall_and_resolve(lengths[s], gain);
            reg_expect(REG_STATUS, ST_UNDERRUN, "STATUS after the stall");
            if (s == 0) begin
                irq_matrix(IRQ_UNDERRUN, "underrun");
            end else begin
                reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after the stall");
                reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
            end

            // Clear the flag; a cleared interrupt stays clear
            reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
            reg_expect(REG_STATUS, 0, "STATUS after clear_underrun");
            reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clear_underrun");
            wait_pairs(20);
        end

        writes_with_clk_stopped(gain);

        // Level of an impulse in the noise
        level_impulse(37, -1700);
        expect_true("open-loop output errors around the stalls", open_loop_errors == 0);
        open_loop_stop();
    endtask

    // Writes across a core reset reach the core and act there
    task automatic test_spi_reset();
        int gain;
        int latency;
        int value;
        int switch_edge;
        chip_start();

        // Raise STATUS.underrun and IRQ_STATUS.underrun with the enable off
        stall_core(3);
        wait_pairs(10);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after a stall");
        reg_expect(REG_STATUS, ST_MUTED | ST_UNDERRUN | ST_STANDBY, "STATUS after a stall while muted");
        expect_true("irq pin high with IRQ_ENABLE 0", irq === 1'b0);

        // One register written once, another twice
        set_reg(REG_DC_SHIFT, 12);
        set_reg(REG_GAIN_MIN, 20);
        set_reg(REG_GAIN_MIN, 12);

        // Core reset with a write and a command inside it
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        check_pins_at_reset("core_reset");
        set_reg(REG_IRQ_ENABLE, IRQ_UNDERRUN);
        expect_irq_after_write(1'b1, "IRQ_ENABLE written in core_reset");
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_CMD, CMD_BIST_START);
        reg_expect(REG_STATUS, ST_MUTED, "STATUS in core_reset, which clears the underrun (commands dropped)");
        expect_core_reset_values("in core_reset");
        reg_expect(REG_SLOT_MIN, 255, "SLOT_MIN in core_reset");
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS in core_reset");
        set_reg(REG_CTRL, 0);

        // An unmute in the memory clear is ignored
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_expect(REG_STATUS, ST_CLEAR_BUSY | (PHASE_CLEAR << 8) | ST_MUTED, "STATUS in the memory clear");

        // A conversion reset holds irq at 0 while the enabled underrun stays pending
        expect_true("irq pin low with an enabled interrupt pending", irq === 1'b1);
        set_reg(REG_CTRL, CTRL_CONV_RESET);
        expect_true("irq pin not 0 at once in conv_reset with an enabled interrupt pending", irq_at_edge24 === 1'b0);
        check_pins_at_reset("conv_reset with an interrupt pending");
        wait_pairs(6);
        expect_true("irq pin not 0 in conv_reset with an enabled interrupt pending", irq === 1'b0);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS in conv_reset");
        set_reg(REG_CTRL, 0);
        expect_pin_after(1'b1, 1'b1, spi_edge24_time, PIN_EDGES + RESET_EDGES, "irq after conv_reset");
        set_reg(REG_IRQ_ENABLE, 0);
        expect_irq_after_write(1'b0, "IRQ_ENABLE written after core_reset");
        reg_expect(REG_DC_SHIFT, 12, "DC_SHIFT written once");
        reg_expect(REG_GAIN_MIN, 12, "GAIN_MIN written twice");
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS kept through core_reset");
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        expect_equal("STATUS after core_reset (commands in the reset and an unmute in the clear ignored)",
                     value & ~ST_STANDBY, ST_MUTED);
        expect_true("mute pin low after ignored unmutes", mute === 1'b1);
        reg_expect(REG_GAIN_CUR, 12, "GAIN_CUR after core_reset with GAIN_MIN 12");

        // Clear the interrupt that the core reset kept
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after write 1 to clear");

        // Both values act in the datapath
        replica_clear();
        replica_shift = 12;
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after core_reset", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        noise_rms = 300.0;
        source_kind = SOURCE_NOISE;
        wait_pairs(200);

        // A write of GAIN_MIN at the minimum gain moves the gain in use at once
        gain_before = 12;
        set_reg(REG_GAIN_MIN, 20);
        switch_edge = edge_after(spi_edge24_time);
        gain_switch_from = switch_edge - 2;
        gain_switch_to = switch_edge + 1;
        open_loop_gain = 20;
        reg_expect(REG_GAIN_CUR, 20, "GAIN_CUR after GAIN_MIN written at the minimum gain");
        wait_pairs(150);
        expect_true("open-loop output errors with DC_SHIFT 12 and GAIN_MIN 12, then 20", open_loop_errors == 0);
        open_loop_stop();
    endtask

    // Model of the cancellation path, in the order of the pairs that the core processed. Its delay
    // line holds the chip's output words where the DAC shows them, and its own where the DAC does not.
    localparam int MODEL_SIZE = 16384;
    localparam int FIT_PAIRS = 2048;
    int model_tap_i [TAPS];
    int model_tap_q [TAPS];
    int model_out_i [MODEL_SIZE];
    int model_out_q [MODEL_SIZE];
    int model_count = 0;
    int model_next = 0;
    longint model_acc_i = 0;
    longint model_acc_q = 0;
    int model_gain = 32;
    int model_delay = 6;

    // DAC word of pair k, and whether the bench saw it
    function automatic bit dac_of_pair(input int k, output int word_i, output int word_q);
        int e;
        e = k + LATENCY;
        word_i = dac_word_i[e % HISTORY];
        word_q = dac_word_q[e % HISTORY];
        return dac_stamp[e % HISTORY] == e;
    endfunction

    function automatic int word_difference(input int a_i, input int a_q, input int b_i, input int b_q);
        int difference;
        difference = magnitude(a_i - b_i);
        if (magnitude(a_q - b_q) > difference) begin
            difference = magnitude(a_q - b_q);
        end
        return difference;
    endfunction

    // Difference of a DAC component from the expected one, or from zero where that is nearer
    function automatic int cleared_difference(input int got, input int want);
        return (magnitude(got) < magnitude(got - want)) ? magnitude(got) : magnitude(got - want);
    endfunction

    // Output word from the high-passed input and the estimate of a sum over the taps
    function automatic int cancelled_word(input int hp, input longint sum);
        return open_loop_word(saturate(longint'(hp) - saturate(sum >>> 15, 16), 16), model_gain);
    endfunction

    // Output word of the processed pair j from the delay line
    function automatic void model_word(input int j, input int hp_i, input int hp_q, output int word_i, output int word_q);
        longint sum_i;
        longint sum_q;
        int index;
        int d_i;
        int d_q;
        sum_i = 0;
        sum_q = 0;
        for (int t = 0; t < TAPS; t++) begin
            index = (j - model_delay - t) % MODEL_SIZE;
            d_i = model_out_i[index] * 16;
            d_q = model_out_q[index] * 16;
            sum_i += longint'(model_tap_i[t]) * d_i - longint'(model_tap_q[t]) * d_q;
            sum_q += longint'(model_tap_i[t]) * d_q + longint'(model_tap_q[t]) * d_i;
        end
        word_i = cancelled_word(hp_i, sum_i);
        word_q = cancelled_word(hp_q, sum_q);
    endfunction

    // Start the model at pair first, with the delay line from the DAC and the replica's high-pass
    task automatic model_start(input int first);
        int word_i;
        int word_q;
        model_delay = shadow[REG_DELAY];
        model_count = model_delay + TAPS;
        for (int u = 1; u <= model_count; u++) begin
            checks++;
            if (!dac_of_pair(first - u, word_i, word_q)) begin
                fail($sformatf("no DAC word of pair %0d for the model's delay line", first - u));
            end
            model_out_i[model_count - u] = word_i;
            model_out_q[model_count - u] = word_q;
        end
        model_acc_i = acc_before_i[first % HISTORY];
        model_acc_q = acc_before_q[first % HISTORY];
        model_next = first;
    endtask

    // Run the model up to pair last with every pair processed, each output bit for bit
    task automatic model_advance(input int last, input string what);
        int hp_i;
        int hp_q;
        int want_i;
        int want_q;
        int got_i;
        int got_q;
        int first;
        int wrong;
        int worst;
        bit seen;
        first = model_next;
        wrong = 0;
        worst = 0;
        for (int k = first; k < last; k++) begin
            hp_i = high_pass(model_acc_i, adc_word_i[k % HISTORY] * 16, replica_shift);
            hp_q = high_pass(model_acc_q, adc_word_q[k % HISTORY] * 16, replica_shift);
            model_word(model_count, hp_i, hp_q, want_i, want_q);
            seen = dac_of_pair(k, got_i, got_q);
            if (!seen || got_i != want_i || got_q != want_q) begin
                wrong++;
                if (word_difference(got_i, got_q, want_i, want_q) > worst) begin
                    worst = word_difference(got_i, got_q, want_i, want_q);
                end
                if (wrong <= 3) begin
                    $display("INFO %t: %s: DAC pair %0d for ADC pair %0d is (%0d, %0d), the arithmetic gives (%0d, %0d)",
                             $time, what, k + LATENCY, k, got_i, got_q, want_i, want_q);
                end
            end
            model_out_i[model_count % MODEL_SIZE] = seen ? got_i : want_i;
            model_out_q[model_count % MODEL_SIZE] = seen ? got_q : want_q;
            model_count++;
        end
        model_next = last;
        checks++;
        if (wrong > 0) begin
            fail($sformatf("%s: %0d of the outputs of ADC pairs %0d to %0d differ from the arithmetic with the fitted taps, by up to %0d",
                           what, wrong, first, last - 1, worst));
        end
    endtask

    // Replay a conversion reset from pair first to last: pairs up to last_before processed, none
    // after it until the release, those at the four edges from release_edge as the mask's bits
    // say, and every one from release_edge + 4 on. A DAC word is exact outside the reset, and inside it
    // each component may also be zero. Counts the wrong words, and with commit takes the model on.
    function automatic int reset_replay(input int first, input int last, input int last_before, input int reset_edge,
                                        input int release_edge, input int mask, input bit commit, input bit quick,
                                        output int worst);
        longint acc_i;
        longint acc_q;
        int count;
        int wrong;
        int hp_i;
        int hp_q;
        int want_i;
        int want_q;
        int got_i;
        int got_q;
        int difference;
        bit seen;
        bit processed;
        bit exact;
        acc_i = model_acc_i;
        acc_q = model_acc_q;
        count = model_count;
        wrong = 0;
        worst = 0;
        for (int k = first; k < last && !(quick && wrong > 0); k++) begin
            processed = k <= last_before || k >= release_edge + 4
                        || (k >= release_edge && ((mask >> (k - release_edge)) & 1) == 1);
            exact = k + LATENCY < reset_edge - 1 || k >= release_edge + 4;
            want_i = 0;
            want_q = 0;
            if (processed) begin
                hp_i = high_pass(acc_i, adc_word_i[k % HISTORY] * 16, replica_shift);
                hp_q = high_pass(acc_q, adc_word_q[k % HISTORY] * 16, replica_shift);
                model_word(count, hp_i, hp_q, want_i, want_q);
            end
            seen = dac_of_pair(k, got_i, got_q);
            difference = word_difference(got_i, got_q, want_i, want_q);

            // Inside the reset the DAC register of each component may have been cleared on its own
            if (!exact) begin
                difference = cleared_difference(got_i, want_i);
                if (cleared_difference(got_q, want_q) > difference) begin
                    difference = cleared_difference(got_q, want_q);
                end
            end
            if (!seen || difference > 0) begin
                wrong++;
            end
            if (difference > worst) begin
                worst = difference;
            end
            if (processed) begin
                model_out_i[count % MODEL_SIZE] = (exact && seen) ? got_i : want_i;
                model_out_q[count % MODEL_SIZE] = (exact && seen) ? got_q : want_q;
                count++;
            end
        end
        if (commit) begin
            model_acc_i = acc_i;
            model_acc_q = acc_q;
            model_count = count;
            model_next = last;
        end
        return wrong;
    endfunction

    // One conversion reset whose edge 24 lands step core periods after a rising edge of adc_clk
    task automatic conv_reset_trial(input int step);
        int masks [16];
        int reset_edge;
        int release_edge;
        int first;
        int last;
        int hold;
        int wrong;
        int worst;
        int best;
        int best_worst;
        int best_mask;
        int best_before;
        bit found;
        real lead;
        real rise;
        real target;
        real offset;
        real assert_time;
        masks = '{15, 14, 12, 8, 0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 13};

        // Start the frame so that its edge 24 falls at the chosen phase of adc_clk
        lead = spi_half * 47.0;
        wait (!spi_busy);
        rise = adc_edge_time[(adc_edges - 1) % HISTORY];
        target = rise + sample_period * $ceil(($realtime + lead + 100.0 - rise) / sample_period) + 1.0 + step * core_period;
        #(target - lead - $realtime);
        reg_write(REG_CTRL, CTRL_CONV_RESET);
        assert_time = spi_edge24_time;
        reset_edge = edge_after(assert_time);
        offset = assert_time - adc_edge_time[(reset_edge - 1) % HISTORY];
        first = reset_edge - 8;
        expect_true($sformatf("conv_reset at ADC edge %0d, after the model's last pair %0d", reset_edge, model_next),
                    first >= model_next);
        model_advance(first, "outputs before a conv_reset");

        // Hold the reset, release it, and collect the outputs after it
        hold = $urandom_range(0, 30);
        #(hold * sample_period);
        reg_write(REG_CTRL, 0);
        release_edge = edge_after(spi_edge24_time);
        last = release_edge + 4 + model_delay + TAPS + 12;
        wait (dac_last_edge >= last + LATENCY);

        // Find the pairs that the core processed: the last before the reset, and those at the first four edges after it
        found = 1'b0;
        best = 1 << 30;
        best_worst = 0;
        best_mask = 15;
        best_before = reset_edge - 2;
        for (int m = 0; m < 16 && !found; m++) begin
            for (int candidate = reset_edge - 4; candidate <= reset_edge && !found; candidate++) begin
                wrong = reset_replay(first, last, candidate, reset_edge, release_edge, masks[m], 1'b0, 1'b1, worst);
                if (wrong == 0) begin
                    found = 1'b1;
                    best = 0;
                    best_mask = masks[m];
                    best_before = candidate;
                end
            end
        end
        for (int m = 0; m < 16 && !found; m++) begin
            for (int candidate = reset_edge - 4; candidate <= reset_edge; candidate++) begin
                wrong = reset_replay(first, last, candidate, reset_edge, release_edge, masks[m], 1'b0, 1'b0, worst);
                if (wrong < best) begin
                    best = wrong;
                    best_worst = worst;
                    best_mask = masks[m];
                    best_before = candidate;
                end
            end
        end
        wrong = reset_replay(first, last, best_before, reset_edge, release_edge, best_mask, 1'b1, 1'b0, worst);
        $display("INFO %t: conv_reset at %5.1f ns after a rising edge of adc_clk, held %0d sample periods: last pair before it %0d (edge %0d), pairs at edges 1 to 4 after the release taken %0d%0d%0d%0d, %0d of %0d outputs wrong, worst difference %0d",
                 $time, offset, $rtoi((spi_edge24_time - assert_time) / sample_period), best_before - reset_edge,
                 reset_edge, best_mask & 1, (best_mask >> 1) & 1, (best_mask >> 2) & 1, (best_mask >> 3) & 1, wrong,
                 last - first, worst);
        checks++;
        if (wrong > 0) begin
            fail($sformatf("conv_reset at %.1f ns after a rising edge of adc_clk: no drop of pairs explains the outputs of ADC pairs %0d to %0d with the fitted taps; best has %0d wrong, by up to %0d",
                           offset, first, last - 1, wrong, worst));
        end
    endtask

    // Taps fitted to the outputs, as least squares on the estimate that each output word bounds,
    // rounded, then moved by single steps of one while that removes wrong outputs
    real fit_a_re [TAPS][TAPS];
    real fit_a_im [TAPS][TAPS];
    real fit_b_re [TAPS];
    real fit_b_im [TAPS];
    real fit_d_re [TAPS];
    real fit_d_im [TAPS];
    real fit_t_re [TAPS];
    real fit_t_im [TAPS];
    longint fit_sum_i [FIT_PAIRS];
    longint fit_sum_q [FIT_PAIRS];

    function automatic bit fit_right(input int k, input longint sum_i, input longint sum_q);
        int got_i;
        int got_q;
        bit seen;
        seen = dac_of_pair(k, got_i, got_q);
        return seen && got_i == cancelled_word(hp_x_i[k % HISTORY], sum_i)
               && got_q == cancelled_word(hp_x_q[k % HISTORY], sum_q);
    endfunction

    // Wrong outputs with one part of one tap moved by a step
    function automatic int fit_wrong_with(input int first, input int count, input int part, input int step);
        int tap;
        int d_i;
        int d_q;
        int wrong;
        longint sum_i;
        longint sum_q;
        tap = part % TAPS;
        wrong = 0;
        for (int m = 0; m < count; m++) begin
            void'(dac_of_pair(first + m - model_delay - tap, d_i, d_q));
            if (part < TAPS) begin
                sum_i = fit_sum_i[m] + longint'(step) * d_i * 16;
                sum_q = fit_sum_q[m] + longint'(step) * d_q * 16;
            end else begin
                sum_i = fit_sum_i[m] - longint'(step) * d_q * 16;
                sum_q = fit_sum_q[m] + longint'(step) * d_i * 16;
            end
            if (!fit_right(first + m, sum_i, sum_q)) begin
                wrong++;
            end
        end
        return wrong;
    endfunction

    task automatic fit_taps(input int first, input int count);
        int got_i;
        int got_q;
        int d_i;
        int d_q;
        int used;
        int wrong;
        int rounded_wrong;
        int steps;
        int largest;
        int trial_wrong;
        bit improved;
        real z_re;
        real z_im;
        real f_re;
        real f_im;
        real pivot;
        real sum_re;
        real sum_im;
        model_delay = shadow[REG_DELAY];
        for (int s = 0; s < TAPS; s++) begin
            fit_b_re[s] = 0.0;
            fit_b_im[s] = 0.0;
            for (int t = 0; t < TAPS; t++) begin
                fit_a_re[s][t] = 0.0;
                fit_a_im[s][t] = 0.0;
            end
        end

        // Accumulate the normal equations over the outputs that are not clipped. An output word
        // bounds the residual to a range of about 512 / G, and the estimate is hp less the residual,
        // plus one half for the shift that rounds toward minus infinity.
        used = 0;
        for (int m = 0; m < count; m++) begin
            if (!dac_of_pair(first + m, got_i, got_q) || got_i >= 2047 || got_i <= -2048 || got_q >= 2047 || got_q <= -2048) begin
                continue;
            end
            used++;
            z_re = hp_x_i[(first + m) % HISTORY] + 0.5
                   - ($ceil(512.0 * got_i / model_gain) + $ceil((512.0 * got_i + 512.0) / model_gain) - 1.0) / 2.0;
            z_im = hp_x_q[(first + m) % HISTORY] + 0.5
                   - ($ceil(512.0 * got_q / model_gain) + $ceil((512.0 * got_q + 512.0) / model_gain) - 1.0) / 2.0;
            for (int t = 0; t < TAPS; t++) begin
                void'(dac_of_pair(first + m - model_delay - t, d_i, d_q));
                fit_d_re[t] = d_i * 16.0 / 32768.0;
                fit_d_im[t] = d_q * 16.0 / 32768.0;
            end
            for (int s = 0; s < TAPS; s++) begin
                fit_b_re[s] += fit_d_re[s] * z_re + fit_d_im[s] * z_im;
                fit_b_im[s] += fit_d_re[s] * z_im - fit_d_im[s] * z_re;
                for (int t = s; t < TAPS; t++) begin
                    fit_a_re[s][t] += fit_d_re[s] * fit_d_re[t] + fit_d_im[s] * fit_d_im[t];
                    fit_a_im[s][t] += fit_d_re[s] * fit_d_im[t] - fit_d_im[s] * fit_d_re[t];
                end
            end
        end
        for (int s = 0; s < TAPS; s++) begin
            for (int t = 0; t < s; t++) begin
                fit_a_re[s][t] = fit_a_re[t][s];
                fit_a_im[s][t] = -fit_a_im[t][s];
            end
        end

        // Solve by elimination, then back substitution
        for (int p = 0; p < TAPS; p++) begin
            pivot = fit_a_re[p][p] * fit_a_re[p][p] + fit_a_im[p][p] * fit_a_im[p][p];
            for (int row = p + 1; row < TAPS; row++) begin
                f_re = (fit_a_re[row][p] * fit_a_re[p][p] + fit_a_im[row][p] * fit_a_im[p][p]) / pivot;
                f_im = (fit_a_im[row][p] * fit_a_re[p][p] - fit_a_re[row][p] * fit_a_im[p][p]) / pivot;
                for (int col = p; col < TAPS; col++) begin
                    fit_a_re[row][col] -= f_re * fit_a_re[p][col] - f_im * fit_a_im[p][col];
                    fit_a_im[row][col] -= f_re * fit_a_im[p][col] + f_im * fit_a_re[p][col];
                end
                fit_b_re[row] -= f_re * fit_b_re[p] - f_im * fit_b_im[p];
                fit_b_im[row] -= f_re * fit_b_im[p] + f_im * fit_b_re[p];
            end
        end
        for (int p = TAPS - 1; p >= 0; p--) begin
            sum_re = fit_b_re[p];
            sum_im = fit_b_im[p];
            for (int col = p + 1; col < TAPS; col++) begin
                sum_re -= fit_a_re[p][col] * fit_t_re[col] - fit_a_im[p][col] * fit_t_im[col];
                sum_im -= fit_a_re[p][col] * fit_t_im[col] + fit_a_im[p][col] * fit_t_re[col];
            end
            pivot = fit_a_re[p][p] * fit_a_re[p][p] + fit_a_im[p][p] * fit_a_im[p][p];
            fit_t_re[p] = (sum_re * fit_a_re[p][p] + sum_im * fit_a_im[p][p]) / pivot;
            fit_t_im[p] = (sum_im * fit_a_re[p][p] - sum_re * fit_a_im[p][p]) / pivot;
        end

        // Round, and count the outputs that the rounded taps miss
        for (int t = 0; t < TAPS; t++) begin
            model_tap_i[t] = round_half_away(fit_t_re[t]);
            model_tap_q[t] = round_half_away(fit_t_im[t]);
        end
        wrong = 0;
        for (int m = 0; m < count; m++) begin
            fit_sum_i[m] = 0;
            fit_sum_q[m] = 0;
            for (int t = 0; t < TAPS; t++) begin
                void'(dac_of_pair(first + m - model_delay - t, d_i, d_q));
                fit_sum_i[m] += longint'(model_tap_i[t]) * d_i * 16 - longint'(model_tap_q[t]) * d_q * 16;
                fit_sum_q[m] += longint'(model_tap_i[t]) * d_q * 16 + longint'(model_tap_q[t]) * d_i * 16;
            end
            if (!fit_right(first + m, fit_sum_i[m], fit_sum_q[m])) begin
                wrong++;
            end
        end
        rounded_wrong = wrong;

        // Step single parts of taps by one while that lowers the count
        steps = 0;
        for (int sweep = 0; sweep < 4 && wrong > 0; sweep++) begin
            improved = 1'b0;
            for (int part = 0; part < 2 * TAPS && wrong > 0; part++) begin
                for (int step = -1; step <= 1; step += 2) begin
                    trial_wrong = fit_wrong_with(first, count, part, step);
                    if (trial_wrong < wrong) begin
                        wrong = trial_wrong;
                        improved = 1'b1;
                        steps++;
                        for (int m = 0; m < count; m++) begin
                            void'(dac_of_pair(first + m - model_delay - part % TAPS, d_i, d_q));
                            if (part < TAPS) begin
                                fit_sum_i[m] += longint'(step) * d_i * 16;
                                fit_sum_q[m] += longint'(step) * d_q * 16;
                            end else begin
                                fit_sum_i[m] -= longint'(step) * d_q * 16;
                                fit_sum_q[m] += longint'(step) * d_i * 16;
                            end
                        end
                        if (part < TAPS) begin
                            model_tap_i[part] += step;
                        end else begin
                            model_tap_q[part - TAPS] += step;
                        end
                    end
                end
            end
            if (!improved) begin
                break;
            end
        end
        largest = 0;
        for (int t = 1; t < TAPS; t++) begin
            if (magnitude(model_tap_i[t]) + magnitude(model_tap_q[t]) > magnitude(model_tap_i[largest]) + magnitude(model_tap_q[largest])) begin
                largest = t;
            end
        end
        $display("INFO %t: taps fitted on %0d pairs (%0d not clipped): %0d outputs wrong after rounding, %0d after %0d single steps; largest tap %0d is (%0d, %0d)",
                 $time, count, used, rounded_wrong, wrong, steps, largest, model_tap_i[largest], model_tap_q[largest]);
    endtask

    // Conversion reset landing in every cycle of a slot with taps in use: every output after the
    // release follows the arithmetic, from the outputs of the pairs processed before it in order
    task automatic conv_reset_in_slots();
        int value;
        int gain;
        int first_checks;
        int fit_first;
        int first_errors;
        first_checks = checks;
        first_errors = errors;

        // Reset the chip for three sample periods with both clocks running
        source_kind = SOURCE_ZERO;
        path_count = 0;
        rst_n = 1'b0;
        wait_pairs(3);
        rst_n = 1'b1;
        replica_clear();
        replica_shift = 10;
        shadow_reset();
        $display("INFO %t: rst_n released", $time);
        wait_pairs(3);
        spi_dummy_byte();
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after rst_n", value);

        // Load taps from one block. At gain 45 the check of a first block can neither fail nor mute
        // with MARGIN and MUTE_TH at 0xFFFF, and the output words are fine enough for the fit.
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_MUTE_TH, 'hFFFF);
        set_reg(REG_GAIN_TARGET, 45);
        set_reg(REG_GAIN_MIN, 45);
        unmute(gain);
        set_path(0, shadow[REG_DELAY] + 5, 8192, 4096);
        noise_rms = 500.0;
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_status(ST_TRACKING, ST_TRACKING, 20.0, "block under way", value);
        set_reg(REG_CTRL, 0);
        wait_status(ST_TAPS_VALID | ST_TRACKING | ST_PHASE, ST_TAPS_VALID, 300.0, "taps of the block in use", value);
        reg_read(REG_GAIN_CUR, model_gain);
        expect_equal("GAIN_CUR after the check with GAIN_TARGET at GAIN_MIN", model_gain, 45);
        reg_expect(REG_BLOCKS, 1, "BLOCKS after one block");

        // Fit the taps on the outputs after the page swap, and check them on every output
        wait_pairs(20);
        fit_first = adc_edges;
        wait_pairs(FIT_PAIRS + LATENCY + 4);
        fit_taps(fit_first, FIT_PAIRS);
        model_start(fit_first);
        model_advance(fit_first + FIT_PAIRS, "outputs with the fitted taps");

        // Sweep the reset over one sample period in steps of one core period
        for (int step = 0; step < 14; step++) begin
            conv_reset_trial(step);
        end
        wait_pairs(40);
        model_advance(dac_last_edge - LATENCY, "outputs after the last conv_reset");
        $display("INFO %t: conv_reset in every slot cycle: %0d checks, %0d errors", $time, checks - first_checks,
                 errors - first_errors);
    endtask

    // Each reset alone in mid-traffic, with an access right after it
    task automatic test_resets();
        int gain;
        int latency;
        int value;
        int assert_edge;
        int release_edge;
        int drop_from;
        int drop_count;
        int zeros;
        real release_time;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        open_loop_stop();
        $display("FIGURE latency_samples %0d", latency);
        set_reg(REG_SCRATCH, 'hA5A5);

        // Core reset in the middle of a capture
        set_path(0, 12, 8192, 0);
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_status(ST_PHASE, PHASE_CAPTURE << 8, 20.0, "capture under way", value);
        wait_pairs(100);
        set_reg(REG_CTRL, CTRL_TRACK | CTRL_CORE_RESET);
        $display("INFO %t: core_reset asserted", $time);
        check_pins_at_reset("core_reset");
        source_kind = SOURCE_ZERO;
        path_count = 0;
        wait_pairs(3);
        expect_zero_output = 1'b1;
        reg_expect(REG_SCRATCH, 'hA5A5, "SCRATCH in core_reset");
        reg_expect(REG_STATUS, ST_MUTED, "STATUS in core_reset");
        expect_core_reset_values("in core_reset");
        reg_expect(REG_SLOT_MIN, 255, "SLOT_MIN in core_reset");
        set_reg(REG_CTRL, 0);
        set_reg(REG_GAIN_MIN, 16);

        // A fast high-pass tells apart every count of pairs that the conversion reset drops
        set_reg(REG_DC_SHIFT, 4);
        replica_shift = 4;
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        expect_equal("STATUS after core_reset", value & ~ST_STANDBY, ST_MUTED);
        reg_expect(REG_GAIN_CUR, 16, "GAIN_CUR after GAIN_MIN written in the first frame after core_reset");
        replica_clear();
        expect_zero_output = 1'b0;
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after core_reset", gain, latency);
        $display("FIGURE latency_samples %0d", latency);

        // Conversion reset with the output running
        source_kind = SOURCE_NOISE;
        noise_rms = 200.0;
        wait_pairs(50);
        hold_from = adc_edges - 2;
        holding = 1'b1;
        set_reg(REG_CTRL, CTRL_CONV_RESET);
        assert_edge = edge_after(spi_edge24_time);
        $display("INFO %t: conv_reset asserted before ADC edge %0d", $time, assert_edge);
        check_pins_at_reset("conv_reset");
        expect_true("irq pin not 0 at once in conv_reset", irq_at_edge24 === 1'b0);
        wait_pairs(1);
        expect_zero_output = 1'b1;
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted in conv_reset", value & ST_MUTED, 0);
        reg_expect(REG_SCRATCH, 'hA5A5, "SCRATCH in conv_reset");

        // No slot runs, so the first read leaves SLOT_MIN at 255 for the second
        reg_read(REG_SLOT_MIN, value);
        reg_expect(REG_SLOT_MIN, 255, "SLOT_MIN read twice in conv_reset");
        wait_pairs(10);
        set_reg(REG_CTRL, 0);
        release_time = spi_edge24_time;
        release_edge = edge_after(release_time);
        expect_zero_output = 1'b0;
        $display("INFO %t: conv_reset released before ADC edge %0d", $time, release_edge);
        expect_pin_after(1'b0, 1'b0, release_time, PIN_EDGES + RESET_EDGES, "mute after conv_reset");
        wait_pairs(100);
        resolve_drops("conv_reset", assert_edge - LATENCY - 2, release_edge + 4, assert_edge - 3, assert_edge + 1,
                      release_edge - assert_edge - 2, release_edge - assert_edge + 7, drop_from, drop_count, zeros);
        expect_true($sformatf("pairs %0d to %0d dropped around a conv_reset from edge %0d to edge %0d", drop_from,
                              drop_from + drop_count - 1, assert_edge, release_edge),
                    drop_from + drop_count - 1 <= release_edge + 4);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun after conv_reset", value & ST_UNDERRUN, 0);
        source_kind = SOURCE_ZERO;
        wait_pairs(80);
        measure_latency("after conv_reset", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        expect_true("open-loop output errors around conv_reset", open_loop_errors == 0);
        open_loop_stop();

        // Chip reset in the middle of an SPI write and of traffic
        source_kind = SOURCE_NOISE;
        fork
            begin
                logic [31:0] received;
                spi_transfer(24, {8'h00, 1'b0, 7'(REG_SCRATCH), 16'h1234}, received);
            end
        join_none
        #(1250.0);
        rst_n = 1'b0;
        #(5.0);
        check_pins_in_reset("rst_n in a frame");
        wait (!spi_busy);
        source_kind = SOURCE_ZERO;
        wait_pairs(3);
        check_pins_in_reset("rst_n held");
        #($urandom_range(0, 1000) / 10.0);
        rst_n = 1'b1;
        replica_clear();
        replica_shift = 10;
        shadow_reset();
        $display("INFO %t: rst_n released", $time);
        wait_pairs(2);
        spi_dummy_byte();
        expect_registers("register after rst_n in traffic");
        reg_expect(REG_ID, CHIP_ID, "ID after rst_n in traffic");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after rst_n in traffic");
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after rst_n", value);
        expect_equal("STATUS after rst_n in traffic", value & ~ST_STANDBY, ST_MUTED);
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n in traffic", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        open_loop_stop();

        // SPI frame cut by spi_cs_n before its last edge
        set_reg(REG_SCRATCH, 'h5555);
        spi_cut(24, {8'h00, 1'b0, 7'(REG_SCRATCH), 16'hAAAA}, 20);
        reg_expect(REG_SCRATCH, 'h5555, "SCRATCH after a write cut at edge 20");

        // Conversion reset in every cycle of a slot, with taps in use
        conv_reset_in_slots();
    endtask

    // Register file, snapshots, unknown addresses and cut frames
    task automatic test_spi();
        int value;
        int patterns [4];
        chip_start();
        patterns[0] = 'hFFFF;
        patterns[1] = 'h0000;
        patterns[2] = 'hA5A5;
        patterns[3] = 'h5A5A;

        // Reset values
        reg_expect(REG_CMD, 0, "CMD reads 0");
        expect_registers("reset value");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS reset value");
        expect_core_reset_values("after rst_n");
        reg_read(REG_SLOT_MIN, value);
        expect_range("SLOT_MIN with slots running", value, SLOT_CYCLES, SLOT_CYCLES + 1);
        wait_status(ST_STANDBY, ST_STANDBY, 30.0, "standby after rst_n", value);
        expect_equal("STATUS in standby", value, ST_MUTED | ST_STANDBY);

        // Every field of every read-write register, with clamps
        for (int a = 0; a < 24; a++) begin
            if (is_rw(a) && a != REG_CTRL) begin
                for (int p = 0; p < 4; p++) begin
                    reg_write(a, patterns[p]);
                    reg_expect(a, stored_value(a, patterns[p]), "written value");
                end
                set_reg(a, shadow[a]);
            end
        end
        reg_write(REG_CTRL, 'hFFF9);
        reg_expect(REG_CTRL, CTRL_TRACK, "CTRL with unused bits written");
        reg_write(REG_CTRL, 0);
        reg_write(REG_DELAY, 1);
        reg_expect(REG_DELAY, 2, "DELAY written 1");
        reg_write(REG_DELAY, 18);
        reg_expect(REG_DELAY, 17, "DELAY written 18");
        reg_write(REG_DC_SHIFT, 3);
        reg_expect(REG_DC_SHIFT, 4, "DC_SHIFT written 3");
        set_reg(REG_DELAY, 6);
        set_reg(REG_DC_SHIFT, 10);

        // Read-only and unknown addresses
        reg_write(REG_ID, 0);
        reg_expect(REG_ID, CHIP_ID, "ID after a write");
        reg_write(REG_GAIN_CUR, 'hFF);
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR after a write");
        reg_write(REG_BLOCKS, 'hFFFF);
        reg_expect(REG_BLOCKS, 0, "BLOCKS after a write");
        reg_write(REG_STATUS, 'hFFFF);
        reg_expect(REG_STATUS, ST_MUTED | ST_STANDBY, "STATUS after a write");
        for (int a = 'h18; a < 'h80; a += 'h17) begin
            reg_write(a, 'hFFFF);
            reg_expect(a, 0, "unknown address");
        end
        reg_write('h7F, 'hFFFF);
        reg_expect('h7F, 0, "unknown address");
        expect_registers("register after writes to read-only and unknown addresses");

        // Cut frames must not misalign the next one
        spi_cut(32, {1'b1, 7'(REG_ID), 24'h000000}, 5);
        reg_expect(REG_ID, CHIP_ID, "ID after a frame cut after 5 edges");
        spi_cs_n = 1'b0;
        #(300.0);
        spi_cs_n = 1'b1;
        #(150.0);
        reg_expect(REG_ID, CHIP_ID, "ID after spi_cs_n toggled without a clock");
        set_reg(REG_SCRATCH, 'h1357);
        spi_cut(24, {8'h00, 1'b0, 7'(REG_SCRATCH), 16'hFFFF}, 23);
        reg_expect(REG_SCRATCH, 'h1357, "SCRATCH after a write cut at edge 23");
        spi_cut(32, {1'b1, 7'(REG_STATUS), 24'h000000}, 20);
        reg_expect(REG_SCRATCH, 'h1357, "SCRATCH after a read cut at edge 20");
        spi_cut(8, 32'h0000_00FF, 3);
        set_reg(REG_SCRATCH, 'h2468);
        reg_expect(REG_SCRATCH, 'h2468, "SCRATCH written after a cut command byte");

        // Level detect over a completed group of 1024 pairs, muted
        level_impulse(-2048, 100);
        wait_level(0, 250.0);

        // Underrun sets STATUS and IRQ_STATUS, each cleared by its own write
        stall_core(2);
        wait_pairs(30);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun after a stall", value & ST_UNDERRUN, ST_UNDERRUN);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after a stall");
        reg_write(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_MUTE_EVENT | IRQ_BIST_DONE);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after writing 1 to other bits");
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after write 1 to clear, with STATUS.underrun still set");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun kept after IRQ_STATUS cleared", value & ST_UNDERRUN, ST_UNDERRUN);
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun after clear_underrun", value & ST_UNDERRUN, 0);
        reg_read(REG_SLOT_MIN, value);
        expect_equal("SLOT_MIN after a stall", value, SLOT_CYCLES);

        // A path of 0.7 + 0.7j at half gain saturates the magnitude byte of TAP_PEAK
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_GAIN_TARGET, 16);
        set_reg(REG_GAIN_MIN, 16);
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_MUTE_TH, 'hFFFF);
        set_path(0, shadow[REG_DELAY] + 5, 23000, 23000);
        noise_rms = 250.0;
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        reg_write(REG_CMD, CMD_UNMUTE);
        wait_blocks(1, 400.0, value);
        expect_tap_peak("of a path 0.7 + 0.7j, saturated in most runs", 5, 215, 255);
        reg_expect(REG_GAIN_CUR, 16, "GAIN_CUR with GAIN_TARGET at GAIN_MIN");

        // A saturated estimate against two neighbouring mute thresholds
        saturated_estimate();
    endtask

    // Value a read returns after a write
    function automatic int stored_value(input int address, input int value);
        case (address)
            REG_IRQ_ENABLE: return value & 'hF;
            REG_DELAY: return ((value & 'h1F) < 2) ? 2 : (((value & 'h1F) > 17) ? 17 : (value & 'h1F));
            REG_DC_SHIFT: return ((value & 'hF) < 4) ? 4 : (value & 'hF);
            REG_AVG_SHIFT: return value & 'h7;
            REG_FLOOR: return value & 'hF;
            REG_GAIN_TARGET, REG_GAIN_MIN, REG_GAIN_STEP, REG_GAIN_BACKOFF: return value & 'hFF;
            default: return value & 'hFFFF;
        endcase
    endfunction

    // One memory test, with a stuck bit in one macro of a kind, past the first skip of them, or none
    task automatic run_bist(input string kind, input int skip, input int command, input bit second_start, output int flags);
        int value;
        int first_bit;
        int last_bit;
        real start_time;
        real took;
        sram_fault::kind = kind;
        sram_fault::claimed = 1'b0;
        sram_fault::skip = skip;
        reg_write(REG_CMD, command);
        start_time = spi_edge24_time;
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.bist_busy and bist_done after bist_start", value & (ST_BIST_BUSY | ST_BIST_DONE), ST_BIST_BUSY);

        // A second request while the test runs is ignored
        if (second_start) begin
            #(30000.0);
            reg_write(REG_CMD, CMD_BIST_START);
        end
        wait_status(ST_BIST_DONE, ST_BIST_DONE, 800.0, "memory test end", value);
        took = (spi_edge8_time - start_time) / core_period;
        $display("INFO %t: memory test done after at most %.0f core cycles", $time, took);
        expect_true($sformatf("memory test done %.0f core cycles after bist_start, about %0d expected", took, BIST_CYCLES),
                    took > BIST_CYCLES * 0.95 && took < BIST_CYCLES * 1.05 + 600.0);
        reg_read(REG_BIST_FAIL, value);
        flags = value;
        $display("INFO %t: BIST_FAIL 0x%04h with a fault in '%s' past %0d of its memories", $time, value, kind, skip);
        if (kind == "") begin
            expect_equal("BIST_FAIL on a clean chip", value, 0);
        end else begin
            fault_bits(kind, first_bit, last_bit);
            expect_true($sformatf("no %s model took the injected fault", kind), sram_fault::claimed);
            expect_true($sformatf("BIST_FAIL 0x%04h does not flag exactly one memory in bits %0d to %0d", value, first_bit, last_bit),
                        $countones(value) == 1 && (value >> first_bit) != 0 && (value >> (last_bit + 1)) == 0);
        end
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.bist_fail", (value & ST_BIST_FAIL) != 0, kind != "");
        wait_irq_pin(1'b1, 8, "bist_done interrupt");
        if (kind == "" && !second_start) begin
            irq_matrix(IRQ_BIST_DONE, "bist_done");
        end else begin
            reg_expect(REG_IRQ_STATUS, IRQ_BIST_DONE, "IRQ_STATUS after the memory test");
            reg_write(REG_IRQ_STATUS, IRQ_BIST_DONE);
            expect_irq_after_write(1'b0, "bist_done interrupt cleared");
        end
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after the test", value);
        expect_equal("STATUS after the test", value & ~(ST_STANDBY | ST_BIST_FAIL), ST_MUTED | ST_BIST_DONE);
        sram_fault::kind = "";
    endtask

    // Wait for a divide phase and request a memory test in it
    task automatic bist_in_divide(output real latest_us);
        int value;
        int phase;
        int previous;
        real averaging_seen;
        real limit;
        previous = -1;
        averaging_seen = -1.0;
        limit = $realtime + 400000.0;
        while ($realtime < limit) begin
            reg_read_upper(REG_STATUS, value);
            phase = (value >> 8) & 7;
            if (previous == PHASE_AVG && phase == PHASE_DIV) begin
                break;
            end
            if (phase == PHASE_AVG) begin
                averaging_seen = spi_edge8_time;
            end
            previous = phase;
        end
        reg_write(REG_CMD, CMD_BIST_START);

        // The phase began after the last snapshot in AVG, the check ends about 1,070 cycles later
        latest_us = (spi_edge24_time - averaging_seen) / 1000.0;
        $display("INFO %t: bist_start at most %.1f us into the divide phase", $time, latest_us);
        checks++;
        if (phase != PHASE_DIV || latest_us * 1000.0 > CHECK_CYCLES * core_period * 0.9) begin
            fail("no divide phase seen early enough for bist_start");
        end
    endtask

    // Memory tests on a clean chip, with stuck bits, while tracking and across a core reset
    task automatic test_bist();
        int value;
        int gain;
        int blocks;
        int flags;
        int all_flags;
        int first_bit;
        int last_bit;
        string kinds [4] = '{"cap", "xspec", "spectrum", "tap"};
        real latest;
        chip_start();
        set_reg(REG_IRQ_ENABLE, IRQ_BIST_DONE);

        // A memory test requested with an unmute in the same write keeps the mute
        mute_must_hold = 1'b1;
        run_bist("", 0, CMD_BIST_START | CMD_UNMUTE, 1'b0, flags);

        // A stuck bit in each memory in turn, so that every flag of BIST_FAIL rises once
        all_flags = 0;
        foreach (kinds[i]) begin
            fault_bits(kinds[i], first_bit, last_bit);
            for (int skip = 0; skip <= last_bit - first_bit; skip++) begin
                run_bist(kinds[i], skip, CMD_BIST_START, 1'b0, flags);
                expect_true($sformatf("BIST_FAIL 0x%04h flags a memory already flagged", flags), (all_flags & flags) == 0);
                all_flags |= flags;
            end
        end
        expect_equal("BIST_FAIL flags over a stuck bit in each memory", all_flags, (1 << MEMORIES) - 1);
        run_bist("", 0, CMD_BIST_START, 1'b1, flags);
        mute_must_hold = 1'b0;

        // Tracking unmuted, gain stepped up by the first check
        reflector_registers();
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_GAIN_STEP, 16);
        set_reg(REG_GAIN_MIN, 16);
        wait_clear_end("memory clear after the case's DELAY write");
        unmute(gain);
        set_path(0, 10, 8192, 0);
        noise_rms = 363.0;
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_blocks(1, 400.0, blocks);
        expect_equal("BLOCKS at the first load with AVG_SHIFT 0", blocks, 1);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.taps_valid after a load", value & (ST_TAPS_VALID | ST_MUTED), ST_TAPS_VALID);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after a passing check");
        expect_level_of_groups("while tracking");

        // A memory test requested in a divide phase: the check decides nothing but still flags its failure
        set_reg(REG_MARGIN, 0);
        set_reg(REG_MUTE_TH, 0);
        reg_write(REG_IRQ_STATUS, 'hF);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS before the test in a divide phase");
        bist_in_divide(latest);
        expect_mute_after_command(1'b1, "mute at bist_start while tracking");
        mute_must_hold = 1'b1;
        reg_expect(REG_GAIN_CUR, 16, "GAIN_CUR after bist_start");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted and taps_valid at once after bist_start", value & (ST_MUTED | ST_TAPS_VALID), ST_MUTED);
        reg_write(REG_CMD, CMD_UNMUTE);
        wait_status(ST_BIST_BUSY, ST_BIST_BUSY, 100.0, "memory test start while tracking", value);
        reg_write(REG_CMD, CMD_UNMUTE);
        wait_status(ST_BIST_DONE | ST_CLEAR_BUSY, ST_BIST_DONE, 200.0, "memory test and clear while tracking", value);
        expect_equal("STATUS after the test while tracking", value & (ST_MUTED | ST_TAPS_VALID | ST_BIST_FAIL), ST_MUTED);
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_BIST_DONE, "IRQ_STATUS after a check under bist_start (no mute_event)");
        reg_expect(REG_BLOCKS, blocks, "BLOCKS after a block dropped by bist_start");
        mute_must_hold = 1'b0;
        expect_true("mute pin fell after unmutes sent during the test", mute === 1'b1);
        reg_write(REG_IRQ_STATUS, 'hF);
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_MUTE_TH, 'hFFFF);

        // A core reset stops a running test, which then raises nothing
        sram_fault::kind = "cap";
        sram_fault::claimed = 1'b0;
        sram_fault::skip = 0;
        reg_write(REG_CMD, CMD_BIST_START);
        wait_status(ST_BIST_BUSY, ST_BIST_BUSY, 20.0, "memory test start", value);
        #(20000.0);
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        check_pins_at_reset("core_reset in the memory test");
        source_kind = SOURCE_ZERO;
        path_count = 0;
        reg_expect(REG_STATUS, ST_MUTED, "STATUS in core_reset during the memory test");
        expect_core_reset_values("in core_reset during the memory test");
        sram_fault::kind = "";
        set_reg(REG_CTRL, 0);
        replica_clear();

        // A test requested in the memory clear runs after it
        reg_write(REG_CMD, CMD_BIST_START);
        #(60000.0);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS in the test requested in the memory clear", value & (ST_BIST_BUSY | ST_BIST_DONE | ST_PHASE),
                     ST_BIST_BUSY);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the stopped test would have ended");
        wait_status(ST_BIST_DONE | ST_CLEAR_BUSY, ST_BIST_DONE, 100.0, "memory test requested in the memory clear", value);
        expect_equal("STATUS after the test requested in the clear", value & ~ST_STANDBY, ST_MUTED | ST_BIST_DONE);
        reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL after the test requested in the clear");
        reg_expect(REG_IRQ_STATUS, IRQ_BIST_DONE, "IRQ_STATUS after the test requested in the clear");

        // Unmute gives the open-loop output again
        unmute(gain);
        open_loop_start(gain, 0);
        source_kind = SOURCE_NOISE;
        wait_pairs(100);
        expect_true("open-loop output errors after the test", open_loop_errors == 0);
        open_loop_stop();
    endtask

    // BIST_FAIL bits of the memories that use one macro
    task automatic fault_bits(input string kind, output int first_bit, output int last_bit);
        first_bit = 0;
        last_bit = -1;
        case (kind)
            "cap": begin
                first_bit = 0;
                last_bit = 3;
            end
            "xspec": begin
                first_bit = 4;
                last_bit = 4;
            end
            "spectrum": begin
                first_bit = 5;
                last_bit = 6;
            end
            "tap": begin
                first_bit = 7;
                last_bit = MEMORIES - 1;
            end
            default: fail($sformatf("unknown fault kind %s", kind));
        endcase
    endtask

    // Checks of the monitor, mutes by a check, and the tap index against DELAY
    task automatic test_mute();
        int gain;
        int latency;
        int value;
        int blocks;
        int blocks_at_mute;
        real unmute_time;
        real load_us;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        open_loop_stop();
        $display("FIGURE latency_samples %0d", latency);

        // No averaging memory, gain from 20 to 32 in one passing check. The step keeps the output
        // power of one block under four times that of the block before, so the power check passes.
        // The DELAY write among the case's registers mutes, so unmute again after its memory clear.
        reflector_registers();
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_GAIN_STEP, 12);
        set_reg(REG_GAIN_BACKOFF, 8);
        set_reg(REG_GAIN_MIN, 20);
        reg_expect(REG_GAIN_CUR, 20, "GAIN_CUR after GAIN_MIN written at the minimum gain");
        wait_clear_end("memory clear after the case's DELAY write");
        unmute(gain);
        set_path(0, 10, 9830, 0);
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_blocks(1, 400.0, blocks);
        expect_equal("BLOCKS at the first load with AVG_SHIFT 0", blocks, 1);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after the first passing check");
        wait_next_block(blocks);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after a passing check at the target");
        expect_tap_peak("of a path 0.3 at lag 10 with DELAY 6", 10 - 6, 45, 120);

        // Tracking off lets the block in progress end and starts no new one
        set_reg(REG_CTRL, 0);
        wait_status(ST_TRACKING | ST_PHASE, PHASE_IDLE << 8, 200.0, "block end after track_en cleared", value);
        reg_read(REG_BLOCKS, value);
        expect_range("BLOCKS after track_en cleared", value, blocks, blocks + 1);
        wait_pairs(200);
        reg_expect(REG_BLOCKS, value, "BLOCKS with track_en 0");

        // DELAY written in a capture: the block is dropped and the memory clear follows it
        blocks = value;
        delay_in_capture(4, blocks);

        // After the clear the count starts afresh, so with AVG_SHIFT 1 one warm-up block comes
        // first. The path at lag 10 now peaks at tap 6, since the new DELAY applies at once.
        set_reg(REG_AVG_SHIFT, 1);
        unmute(gain);
        unmute_time = spi_edge24_time;
        wait_pairs(500);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS in the warm-up block after a DELAY write (taps_valid 0, tracking 1)", value & ~ST_PHASE,
                     ST_TRACKING);
        reg_expect(REG_BLOCKS, blocks, "BLOCKS in the warm-up block after a DELAY write");
        wait_next_block(blocks);
        load_us = (spi_edge8_time - unmute_time) / 1000.0;
        $display("INFO %t: first load %.1f us after the unmute that followed a DELAY write", $time, load_us);
        expect_true($sformatf("first load %.1f us after the unmute that followed a DELAY write, one warm-up block and one block take about 246.6 us",
                              load_us), load_us > 246.6 * 0.92 && load_us < 246.6 * 1.08 + 7.0);
        expect_tap_peak("of a path 0.3 at lag 10 with DELAY 4", 10 - 4, 45, 120);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after the first check since the DELAY write");
        set_reg(REG_AVG_SHIFT, 0);

        // A failing check backs the gain off once and raises check_fail
        set_reg(REG_IRQ_ENABLE, 'hF & ~IRQ_CHECK_FAIL);
        set_reg(REG_MARGIN, 0);
        wait_next_block(blocks);
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL, "IRQ_STATUS after a failing check");
        reg_expect(REG_GAIN_CUR, 24, "GAIN_CUR after a failing check at 32 with GAIN_BACKOFF 8");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted after a failing check above the minimum", value & ST_MUTED, 0);
        expect_true("irq pin with check_fail not enabled", irq === 1'b0);
        set_reg(REG_MARGIN, 'hFFFF);
        irq_matrix(IRQ_CHECK_FAIL, "check_fail");
        wait_next_block(blocks);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after a passing check at 24 (step 12, target 32)");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a passing check");

        // A failing check whose back-off falls below GAIN_MIN mutes
        set_reg(REG_GAIN_BACKOFF, 20);
        set_reg(REG_IRQ_ENABLE, IRQ_BIST_DONE | IRQ_UNDERRUN);
        set_reg(REG_MARGIN, 0);
        wait_mute_pin(1'b1, 2000, "mute by a failing check at the back-off limit");
        reg_read(REG_BLOCKS, blocks_at_mute);

        // The block past averaging goes on to its inverse transform and load
        reg_read(REG_STATUS, value);
        expect_equal("STATUS right after a mute by a check (muted, in the inverse transform, not in standby)",
                     value & ~ST_PHASE, ST_MUTED | ST_TAPS_VALID | ST_TRACKING);
        expect_range("STATUS.phase right after a mute by a check", (value >> 8) & 7, PHASE_INV, PHASE_LOAD);
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_MUTE_EVENT, "IRQ_STATUS after a mute by a failing check");
        reg_expect(REG_GAIN_CUR, 20, "GAIN_CUR after a mute");
        wait_pairs(1500);
        reg_expect(REG_BLOCKS, blocks_at_mute + 1, "BLOCKS after a mute by a check (the block past averaging loads its taps)");
        expect_tap_peak("of the muting block", 10 - 4, 45, 120);
        reg_expect(REG_STATUS, ST_MUTED | ST_TAPS_VALID | ST_STANDBY, "STATUS muted with the last taps kept, in standby");
        reg_write(REG_IRQ_STATUS, IRQ_CHECK_FAIL);
        irq_matrix(IRQ_MUTE_EVENT, "mute_event");

        // First outputs after unmute carry no estimate from before the mute
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_GAIN_BACKOFF, 8);
        fresh_gain = shadow[REG_GAIN_MIN];
        fresh_compared = 0;
        fresh_pairs = shadow[REG_DELAY] - 1;
        unmute(gain);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS after an unmute from standby", value & (ST_MUTED | ST_TAPS_VALID | ST_STANDBY), ST_TAPS_VALID);
        wait_pairs(20);
        expect_equal("pairs compared after the unmute", fresh_compared, shadow[REG_DELAY] - 1);
        fresh_pairs = 0;

        // A check above MUTE_TH mutes, and counts as a failing check
        set_reg(REG_IRQ_ENABLE, IRQ_MUTE_EVENT);
        set_reg(REG_MUTE_TH, 0);
        wait_mute_pin(1'b1, 2000, "mute by a check above MUTE_TH");
        wait_irq_pin(1'b1, 8, "mute_event interrupt");
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_MUTE_EVENT, "IRQ_STATUS after a mute above MUTE_TH");
        reg_expect(REG_GAIN_CUR, 20, "GAIN_CUR after a mute above MUTE_TH");

        // With taps_valid at 1 a larger AVG_SHIFT brings no warm-up back, so every block checks and loads
        wait_pairs(1500);
        reg_read(REG_BLOCKS, blocks);
        set_reg(REG_MUTE_TH, 'hFFFF);
        set_reg(REG_AVG_SHIFT, 4);
        reg_write(REG_IRQ_STATUS, 'hF);
        unmute(gain);
        unmute_time = spi_edge24_time;
        wait_pairs(500);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS in the first block after AVG_SHIFT raised (taps kept)", value & ~ST_PHASE,
                     ST_TAPS_VALID | ST_TRACKING);
        wait_next_block(value);
        load_us = (spi_edge8_time - unmute_time) / 1000.0;
        $display("INFO %t: load %.1f us after the unmute with AVG_SHIFT raised to 4 after %0d loads", $time, load_us, blocks);
        expect_true($sformatf("load %.1f us after the unmute with AVG_SHIFT raised to 4 and taps valid, one block takes about 133.3 us",
                              load_us), load_us > 133.3 * 0.92 && load_us < 133.3 * 1.08 + 7.0);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after one passing check with AVG_SHIFT raised");
        wait_next_block(value);
        expect_equal("BLOCKS after two blocks with AVG_SHIFT raised", value, blocks + 2);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after two passing checks with AVG_SHIFT raised");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after two blocks with AVG_SHIFT raised");

        // A block whose output power exceeds four times that of the block before fails its check. The
        // source drops to 160 rms for a whole block and rises to 480 rms right after the next load, so
        // the block that follows holds about 8 times the power of the one before.
        noise_rms = 160.0;
        wait_next_block(value);
        wait_next_block(value);
        noise_rms = 480.0;
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after a block at a fifth of the power of the block before");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a block at a fifth of the power of the block before");
        wait_next_block(value);
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL, "IRQ_STATUS after a block at 8 times the power of the block before");
        reg_expect(REG_GAIN_CUR, 24, "GAIN_CUR after a power check failed at 32 with GAIN_BACKOFF 8");
        reg_write(REG_IRQ_STATUS, IRQ_CHECK_FAIL);
        wait_next_block(value);
        reg_expect(REG_GAIN_CUR, 32, "GAIN_CUR after a block at the same level as the block before");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a block at the same level as the block before");
        noise_rms = 363.0;

        // Limits of the monitor on an exact estimate
        monitor_limits();
    endtask

    // Wait until the memory clear has ended and the sequencer is idle
    task automatic wait_clear_end(input string what);
        int value;
        wait_status(ST_CLEAR_BUSY | ST_PHASE, PHASE_IDLE << 8, 100.0, what, value);
    endtask

    // Write DELAY while no block runs. The write mutes and starts the memory clear at once, so an
    // unmute sent in the next frame reaches the core inside the 518 cycles of the clear.
    task automatic delay_clear(input int delay, input string what);
        int value;
        set_reg(REG_DELAY, delay);
        mute_must_hold = 1'b1;
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_read(REG_STATUS, value);
        $display("INFO %t: STATUS 0x%03h after DELAY written %s and an unmute", $time, value, what);
        expect_equal({"STATUS.muted, taps_valid and clear_busy after DELAY written ", what, " and an unmute"},
                     value & (ST_MUTED | ST_TAPS_VALID | ST_CLEAR_BUSY), ST_MUTED | ST_CLEAR_BUSY);
        wait_clear_end({"memory clear after DELAY written ", what});
        mute_must_hold = 1'b0;
        expect_true({"mute pin low after DELAY written ", what, " and an unmute in the clear"}, mute === 1'b1);
    endtask

    // Write DELAY early in a capture while tracking unmuted, and follow the block to its drop and
    // the memory clear. An unmute sent before the clear is ignored.
    task automatic delay_in_capture(input int delay, input int blocks);
        int value;
        bit clear_seen;
        real earlier;
        real seen;
        real limit;
        reg_write(REG_IRQ_STATUS, 'hF);
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_phase(PHASE_CAPTURE, 50.0, "capture before the DELAY write", earlier, seen);
        set_reg(REG_DELAY, delay);
        expect_mute_after_command(1'b1, "mute at a DELAY write in a capture");
        mute_must_hold = 1'b1;
        reg_read(REG_STATUS, value);
        $display("INFO %t: STATUS 0x%03h after DELAY written in a capture", $time, value);
        expect_equal("STATUS.muted and taps_valid right after a DELAY write in a capture", value & (ST_MUTED | ST_TAPS_VALID),
                     ST_MUTED);
        reg_expect(REG_GAIN_CUR, shadow[REG_GAIN_MIN], "GAIN_CUR right after a DELAY write in a capture");
        reg_write(REG_CMD, CMD_UNMUTE);

        // Poll for the clear, whose clear_busy lasts longer than one poll
        clear_seen = 1'b0;
        limit = $realtime + 100000.0;
        while (!clear_seen && $realtime < limit) begin
            reg_read_upper(REG_STATUS, value);
            clear_seen = (value & ST_CLEAR_BUSY) != 0;
        end
        $display("INFO %t: memory clear seen %.1f us after the capture was seen", $time, (spi_edge8_time - seen) / 1000.0);
        expect_true("STATUS.clear_busy not seen within 100 us of a DELAY write in a capture", clear_seen);
        wait_clear_end("memory clear after a DELAY write in a capture");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS after the memory clear of a DELAY write (standby left out)", value & ~ST_STANDBY, ST_MUTED);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a DELAY write in a capture");
        mute_must_hold = 1'b0;
        expect_true("mute pin low after an unmute sent before the memory clear", mute === 1'b1);

        // Read BLOCKS after the time at which the block would have loaded
        while ($realtime < seen + 150000.0) begin
            wait_pairs(20);
        end
        reg_expect(REG_BLOCKS, blocks, "BLOCKS after the block in its capture was dropped by a DELAY write");

        // A second write of the same value clears again
        delay_clear(delay, "again with the same value");
    endtask

    // Round half away from zero, so that a chirp keeps s(n + 256) = -s(n) in whole words
    function automatic int round_half_away(input real value);
        return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    endfunction

    // Chirp of period 512 as the case source. With odd_bins its spectrum holds only the odd bins,
    // s(n + 256) = -s(n), so it has no DC and no autocorrelation at the lags of the taps. Without,
    // it is a chirp over every bin with its mean taken out.
    task automatic chirp_source(input bit odd_bins, input real amplitude);
        int phase;
        int sum_i;
        int sum_q;
        int mean_i;
        int mean_q;
        case_source_i.delete();
        case_source_q.delete();
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < 512; n++) begin
            phase = odd_bins ? (n * (n - 1)) % 512 : (n * n) % 1024;
            case_source_i.push_back(round_half_away(amplitude * $cos(3.141592653589793 * phase / (odd_bins ? 256.0 : 512.0))));
            case_source_q.push_back(round_half_away(-amplitude * $sin(3.141592653589793 * phase / (odd_bins ? 256.0 : 512.0))));
            sum_i += case_source_i[n];
            sum_q += case_source_q[n];
        end
        mean_i = int'($floor(sum_i / 512.0 + 0.5));
        mean_q = int'($floor(sum_q / 512.0 + 0.5));
        for (int n = 0; n < 512; n++) begin
            case_source_i[n] -= mean_i;
            case_source_q[n] -= mean_q;
        end
        case_repeat = 1'b1;
        source_kind = SOURCE_CASE;
    endtask

    // Poll STATUS.phase until it reads a phase, and give the last snapshot times before and at it
    task automatic wait_phase(input int want, input real timeout_us, input string what, output real earlier, output real seen);
        int value;
        real limit;
        limit = $realtime + timeout_us * 1000.0;
        earlier = $realtime;
        seen = -1.0;
        while ($realtime < limit) begin
            reg_read_upper(REG_STATUS, value);
            if (((value >> 8) & 7) == want) begin
                seen = spi_edge8_time;
                break;
            end
            earlier = spi_edge8_time;
        end
        checks++;
        if (seen < 0.0) begin
            fail($sformatf("%s: STATUS.phase never read %0d in %.0f us", what, want, timeout_us));
        end
    endtask

    // Start one block and clear track_en once its capture runs, so that it is the only one
    task automatic start_block(input string what);
        real earlier;
        real seen;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_phase(PHASE_CAPTURE, 50.0, what, earlier, seen);
        set_reg(REG_CTRL, 0);
    endtask

    // Run one block to its end, the load included
    task automatic one_block(input string what);
        int value;
        start_block(what);
        wait_status(ST_TRACKING | ST_PHASE, PHASE_IDLE << 8, 300.0, {what, " ended"}, value);
    endtask

    // Poll STATUS.phase until some blocks have ended, counting a capture that follows a later
    // phase, and note every phase seen
    task automatic watch_blocks(input int count, input real timeout_us, input string what, output logic [7:0] seen);
        int value;
        int phase;
        int previous;
        int ends;
        real limit;
        seen = 8'd0;
        previous = -1;
        ends = 0;
        limit = $realtime + timeout_us * 1000.0;
        while (ends < count && $realtime < limit) begin
            reg_read_upper(REG_STATUS, value);
            phase = (value >> 8) & 7;
            seen[phase] = 1'b1;
            if (phase == PHASE_CAPTURE && previous > PHASE_CAPTURE) begin
                ends++;
            end
            previous = phase;
        end
        $display("INFO %t: %s: %0d blocks ended, phases seen 0b%08b", $time, what, ends, seen);
        checks++;
        if (ends < count) begin
            fail($sformatf("%s: %0d of %0d blocks ended within %.0f us", what, ends, count, timeout_us));
        end
    endtask

    // Limits of the monitor and the averaging shift, on periodic chirps whose estimate is exact.
    // The odd-bin chirp fills every other bin evenly, so M(k), the mean of 32 neighbouring bins, is
    // half an occupied bin's level in every bin. Every bin then counts and H(k) = C(k) in every
    // bin, so the first check after a memory clear sees |G C| / 32 = 16 x 759.4 / 32 = 380 (Q1.15)
    // for the path 537 + 537j at tap 5 at the gain 16, plus the few percent of the loop. MUTE_TH
    // 0x0200 lies above that and 0x0100 below it, and each is met by the first block after a clear.
    // The taps are the path itself, so TAP_PEAK reads index 5 and magnitude (537 + 537) >> 7 = 8.
    // On the full chirp the spectrum is flat, so a path 0.3 at tap 12 reads about 9830 >> 7 = 76,
    // less the few percent of the loop. An AVG_SHIFT of 7 written after the start of that block's
    // averaging must leave it a load, where the block would otherwise be a warm-up block.
    // FLOOR 4 puts the level at a sixteenth of the mean, so that every bin of these even spectra
    // counts. At FLOOR 0 a bin of an even spectrum may lie just under the mean.
    task automatic monitor_limits();
        int value;
        int blocks;
        real earlier;
        real seen;
        real late_us;

        // Memory clear, so that PREV is zero for the first check
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        set_reg(REG_CTRL, 0);
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_FLOOR, 4);
        set_reg(REG_GAIN_MIN, 16);
        set_reg(REG_GAIN_TARGET, 16);
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_MUTE_TH, 'h0200);
        set_reg(REG_IRQ_ENABLE, IRQ_MUTE_EVENT);
        reg_write(REG_IRQ_STATUS, 'hF);
        delay_clear(6, "after core_reset");

        // Let the loop settle on the odd-bin chirp before the capture
        chirp_source(1'b1, 1500.0);
        path_count = 0;
        set_path(0, 6 + 5, 537, 537);
        unmute(value);
        wait_pairs(600);
        one_block("block on the odd-bin chirp");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted after a check under MUTE_TH 0x0200", value & ST_MUTED, 0);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a check under MUTE_TH 0x0200");
        reg_expect(REG_BLOCKS, 1, "BLOCKS after the block on the odd-bin chirp");
        expect_tap_peak("of a path 537 + 537j at tap 5 on the odd-bin chirp", 5, 7, 9);

        // The same block after a memory clear meets MUTE_TH 0x0100 with the same change
        set_reg(REG_MUTE_TH, 'h0100);
        delay_clear(6, "between two blocks on the odd-bin chirp");
        unmute(value);
        wait_pairs(600);
        start_block("second block on the odd-bin chirp");
        wait_mute_pin(1'b1, 2000, "mute by a check above MUTE_TH 0x0100");
        wait_irq_pin(1'b1, 8, "mute_event interrupt of a check above MUTE_TH 0x0100");
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_MUTE_EVENT, "IRQ_STATUS after a check above MUTE_TH 0x0100");
        reg_expect(REG_GAIN_CUR, 16, "GAIN_CUR after a mute with GAIN_MIN 16");
        wait_status(ST_TRACKING | ST_PHASE, PHASE_IDLE << 8, 100.0, "end of the muting block", value);
        reg_expect(REG_BLOCKS, 2, "BLOCKS after the muting block");
        expect_tap_peak("of the muting block on the odd-bin chirp", 5, 7, 9);

        // A path 0.3 at tap 12 on the full chirp, with AVG_SHIFT raised in the block's averaging
        set_reg(REG_MUTE_TH, 'hFFFF);
        reg_write(REG_IRQ_STATUS, 'hF);
        set_reg(REG_IRQ_ENABLE, 0);
        chirp_source(1'b0, 1500.0);
        set_path(0, 6 + 12, 9830, 0);
        delay_clear(6, "ahead of the block on the full chirp");
        unmute(value);
        wait_pairs(300);
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_phase(PHASE_AVG, 200.0, "averaging of the block on the full chirp", earlier, seen);
        set_reg(REG_AVG_SHIFT, 7);

        // The write reached the core after the phase began and before its 1,033 cycles ended
        late_us = (spi_edge24_time + WRITE_CYCLES * core_period - earlier) / 1000.0;
        $display("INFO %t: AVG_SHIFT written at most %.1f us into the averaging phase", $time, late_us);
        expect_true($sformatf("AVG_SHIFT written %.1f us after the last snapshot before the averaging phase", late_us),
                    late_us * 1000.0 < 1033 * core_period);
        set_reg(REG_CTRL, 0);
        wait_blocks(3, 200.0, blocks);
        expect_tap_peak("of a path 0.3 at tap 12, AVG_SHIFT written in the averaging", 12, 72, 78);
        reg_expect(REG_GAIN_CUR, 16, "GAIN_CUR after the block on the full chirp");

        // Half a path from a pass at the shift 1, with AVG_SHIFT 0 written in that pass
        averaging_shift_held();
        source_kind = SOURCE_ZERO;
        path_count = 0;
    endtask

    // Averaging shift held for the pass. With AVG_SHIFT 1 after a memory clear, the warm-up block
    // estimates a path 0.3 at tap 12 on the full chirp alone. The path is then taken away, and the
    // next block averages at the shift 1, so it loads half the path, about 0.506 x 76 = 38 (the loop
    // with the path raises the warm-up block's output power by 1 / (1 - 0.15^2)). AVG_SHIFT 0 written
    // in that pass applies from the next block only. A shift taken up mid-pass would give the bins
    // after the write the path-free estimate of zero and leave TAP_PEAK at about 38 times the part of
    // the pass before the write. The write must therefore land within 864 of the pass's 1,033
    // cycles, where that part is at most 0.84 and TAP_PEAK at most 32.
    task automatic averaging_shift_held();
        int value;
        int blocks;
        real earlier;
        real seen;
        real late_us;

        // Warm-up block with the path
        set_reg(REG_AVG_SHIFT, 1);
        chirp_source(1'b0, 1500.0);
        path_count = 0;
        set_path(0, 6 + 12, 9830, 0);
        delay_clear(6, "ahead of the warm-up block at AVG_SHIFT 1");
        unmute(value);
        reg_read(REG_BLOCKS, blocks);
        wait_pairs(300);
        one_block("warm-up block with a path 0.3 at tap 12");
        reg_expect(REG_BLOCKS, blocks, "BLOCKS after the warm-up block at AVG_SHIFT 1");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.taps_valid after the warm-up block at AVG_SHIFT 1", value & ST_TAPS_VALID, 0);

        // Block without the path, AVG_SHIFT 0 written in its averaging
        path_count = 0;
        wait_pairs(300);
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_phase(PHASE_AVG, 200.0, "averaging of the block without the path", earlier, seen);
        set_reg(REG_AVG_SHIFT, 0);
        late_us = (spi_edge24_time + WRITE_CYCLES * core_period - earlier) / 1000.0;
        $display("INFO %t: AVG_SHIFT 0 written at most %.1f us into the averaging phase at the shift 1", $time, late_us);
        expect_true($sformatf("AVG_SHIFT 0 written %.1f us after the last snapshot before the averaging phase, within 864 of its 1,033 cycles",
                              late_us), late_us * 1000.0 < 864 * core_period);
        set_reg(REG_CTRL, 0);
        wait_blocks(blocks + 1, 300.0, value);
        expect_tap_peak("of half a path 0.3 at tap 12, averaged at the shift 1 with AVG_SHIFT 0 written in the pass", 12, 35, 41);
        reg_expect(REG_BLOCKS, blocks + 1, "BLOCKS after the block averaged at the shift 1");
    endtask

    // Saturated estimate. On the full chirp of amplitude 800 through a path of -1.5 - 1.5j at tap 2
    // at the gain 8, the first block after a memory clear drives both components of some bins to
    // -32768, so its largest change against the cleared PREV is exactly |(-32768, -32768)| x 8/32
    // = 11585.2. MUTE_TH 11586 lies above it and 11585 below, and each is met by the first block
    // after a clear.
    task automatic saturated_estimate();
        int value;

        // Memory clear, so that PREV is zero for the first check
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        set_reg(REG_CTRL, 0);
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_FLOOR, 4);
        set_reg(REG_GAIN_MIN, 8);
        set_reg(REG_GAIN_TARGET, 8);
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_MUTE_TH, 11586);
        reg_write(REG_IRQ_STATUS, 'hF);

        // Let the loop settle before the capture. The loop gain is 0.53 with no taps loaded.
        chirp_source(1'b0, 800.0);
        path_count = 0;
        set_path(0, shadow[REG_DELAY] + 2, -49152, -49152);
        unmute(value);
        wait_pairs(600);
        one_block("first block on the saturating path");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted after a saturated estimate checked against MUTE_TH 11586", value & ST_MUTED, 0);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a saturated estimate checked against MUTE_TH 11586");
        expect_tap_peak("of a path -1.5 - 1.5j at tap 2, saturated", 2, 255, 255);

        // The same block after a memory clear meets MUTE_TH 11585 with the same change
        set_reg(REG_MUTE_TH, 11585);
        delay_clear(shadow[REG_DELAY], "between two blocks on the saturating path");
        unmute(value);
        wait_pairs(600);
        start_block("second block on the saturating path");
        wait_mute_pin(1'b1, 2000, "mute by the saturated estimate against MUTE_TH 11585");
        reg_expect(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_MUTE_EVENT, "IRQ_STATUS after the saturated estimate against MUTE_TH 11585");
        wait_status(ST_TRACKING | ST_PHASE, PHASE_IDLE << 8, 100.0, "end of the muting block", value);
        source_kind = SOURCE_ZERO;
        path_count = 0;
    endtask

    // Coloured periodic source s(n) = z(n) + z(n - 1) / 2 from the full chirp z. Its spectrum
    // 1.25 + cos(w) spans 9.5 dB, and its autocorrelation is 0.4 of its power at the lags +-1 and
    // zero at every other lag, so the source itself adds nothing at the lags of the taps.
    task automatic coloured_source(input real amplitude);
        int chirp_i [512];
        int chirp_q [512];
        chirp_source(1'b0, amplitude);
        for (int n = 0; n < 512; n++) begin
            chirp_i[n] = case_source_i[n];
            chirp_q[n] = case_source_q[n];
        end
        for (int n = 0; n < 512; n++) begin
            case_source_i[n] = chirp_i[n] + round_half_away(chirp_i[(n + 511) % 512] / 2.0);
            case_source_q[n] = chirp_q[n] + round_half_away(chirp_q[(n + 511) % 512] / 2.0);
        end
    endtask

    // One block after a memory clear with a path 0.3 at a tap, then TAP_PEAK and the cancellation
    // over 512 pairs once the taps are in use
    task automatic chirp_block(input int tap, input string what, output int peak, output real db);
        int value;
        set_path(0, shadow[REG_DELAY] + tap, 9830, 0);
        delay_clear(shadow[REG_DELAY], {"ahead of the block with a path ", what});
        unmute(value);
        wait_pairs(300);
        one_block({"block with a path ", what});
        reg_read(REG_TAP_PEAK, peak);
        wait_pairs(40);
        measure_cancellation(db);
        $display("INFO %t: path 0.3 %s: TAP_PEAK index %0d magnitude %0d, cancellation %.1f dB", $time, what, peak & 'h3F,
                 peak >> 8, db);
        expect_equal({"TAP_PEAK index with a path 0.3 ", what}, peak & 'h3F, tap);
    endtask

    // Tap magnitudes at the end of the window, and the divisor on a coloured spectrum. Each block
    // follows a memory clear, so the loop holds the path alone, with a loop gain of 0.15. A path
    // 0.3 at tap 12 on the full chirp reads about 9830 >> 7 = 76, as in monitor_limits.
    // With no window a path at either of the last two taps (24 and 25, or 37 and 38 at three
    // lanes) loads the magnitude it loads at tap 12, where the taper 12288/32768 and 4096/32768
    // of the last taps would leave 0.375 and 0.125 of it. Those taps lie in the last lane, so
    // their loads and cancellation also cover its tap bank, its correlator lags and the delay
    // line through every lane before it. The reference model gives 21.7, 19.0 and 21.3 dB at
    // two lanes for tap 12, tap 12 on the coloured source and the last taps, and 14.9, 14.4 and
    // 20.0 dB at three, where the loop's own echo of the path at tap 12 falls inside the window.
    // On the coloured source the correlation holds the path convolved with the autocorrelation,
    // c at tap 12 and 0.4 c at taps 11 and 13. Dividing per bin by the smoothed auto-spectrum
    // (within 2.5% of the spectrum at every bin) leaves the path alone, while one mean divisor
    // for the block keeps the two side taps and leaves 10 log10(1 / (2 x 0.4^2)) = 4.9 dB of
    // cancellation. The bound of 12 dB lies between the two, and the flat chirp shows the
    // measurement itself reaches it.
    task automatic tap_shapes();
        int peak;
        int reference;
        int tolerance;
        real flat_db;
        real coloured_db;
        real db;
        int value;

        // Core reset, which also empties the high-pass of the DC that went before
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        source_kind = SOURCE_ZERO;
        set_reg(REG_CTRL, 0);
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        replica_clear();
        set_reg(REG_DC_SHIFT, 10);
        replica_shift = 10;
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_FLOOR, 4);
        set_reg(REG_GAIN_MIN, 16);
        set_reg(REG_GAIN_TARGET, 16);
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_MUTE_TH, 'hFFFF);
        chirp_source(1'b0, 1000.0);
        path_count = 0;

        // FLOOR 4 keeps the level under every bin of both sources, so each bin divides by its own
        // M(k). The coloured source's lowest bins lie at a fifth of its mean.

        // Reference at tap 12
        chirp_block(12, "at tap 12 on the full chirp", peak, flat_db);
        reference = peak >> 8;
        expect_range("TAP_PEAK magnitude of a path 0.3 at tap 12 on the full chirp", reference, 72, 78);
        expect_true($sformatf("cancellation %.1f dB after one block on the full chirp, bound 12 dB", flat_db), flat_db >= 12.0);

        // The same path at the last two taps
        tolerance = (reference / 8 > 4) ? reference / 8 : 4;
        for (int tap = LAST_TAP - 1; tap <= LAST_TAP; tap++) begin
            chirp_block(tap, $sformatf("at tap %0d on the full chirp", tap), peak, db);
            expect_range($sformatf("TAP_PEAK magnitude of a path 0.3 at tap %0d against tap 12", tap), peak >> 8,
                         reference - tolerance, reference + tolerance);
            expect_true($sformatf("cancellation %.1f dB after one block with a path at tap %0d, bound 12 dB (%.1f dB at tap 12)",
                                  db, tap, flat_db), db >= 12.0);
        end

        // The same path on the coloured source
        coloured_source(1000.0);
        chirp_block(12, "at tap 12 on the coloured source", peak, coloured_db);
        expect_range("TAP_PEAK magnitude of a path 0.3 at tap 12 on the coloured source against the full chirp", peak >> 8,
                     reference - tolerance, reference + tolerance);
        expect_true($sformatf("cancellation %.1f dB after one block on the coloured source, bound 12 dB (%.1f dB on the full chirp)",
                              coloured_db, flat_db), coloured_db >= 12.0);
        source_kind = SOURCE_ZERO;
        path_count = 0;
    endtask

    // Relative floor. A silent output leaves no bin above the level, so its blocks take no decision
    // and load nothing, even with MARGIN at 0. A band-limited output always has bins above the
    // level, so with FLOOR at its highest every load carries the path, where an absolute floor of
    // 0xFFFF would hide the whole band. The gain 8 keeps the loop stable with the guard bins counted.
    task automatic floor_blocks();
        int gain;
        int value;
        int blocks;
        logic [7:0] seen;
        set_reg(REG_AVG_SHIFT, 0);
        set_reg(REG_MARGIN, 0);
        source_kind = SOURCE_ZERO;
        path_count = 0;
        set_reg(REG_CTRL, CTRL_TRACK);
        unmute(gain);
        watch_blocks(2, 400.0, "blocks on a silent input", seen);
        expect_true("inverse transform or load seen in a block on a silent input", seen[PHASE_INV] == 1'b0 && seen[PHASE_LOAD] == 1'b0);
        expect_true("divide phase not seen in the blocks on a silent input", seen[PHASE_DIV] == 1'b1);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted and taps_valid after blocks on a silent input", value & (ST_MUTED | ST_TAPS_VALID), 0);
        reg_expect(REG_BLOCKS, 0, "BLOCKS after blocks on a silent input");
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR after blocks on a silent input, whose checks decide nothing");
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after blocks on a silent input");

        // The gain is still at its minimum, so it follows GAIN_MIN
        set_reg(REG_GAIN_MIN, 12);
        reg_expect(REG_GAIN_CUR, 12, "GAIN_CUR after GAIN_MIN written 12 after blocks that decided nothing");
        set_reg(REG_GAIN_MIN, 8);
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR after GAIN_MIN written 8 again");

        // The guard stimulus at the minimum gain
        set_reg(REG_MARGIN, 'hFFFF);
        set_reg(REG_FLOOR, 'hFFFF);
        reg_expect(REG_FLOOR, 'hF, "FLOOR written 0xFFFF");
        load_stimulus(`PETUNIA_CASE(guard_stimulus.hex), GUARD_PERIOD);
        case_start_edge = adc_edges + 2;
        source_kind = SOURCE_CASE;
        set_path(0, GUARD_LAG, GUARD_C_I, GUARD_C_Q);
        for (int load = 0; load < 2; load++) begin
            wait_next_block(blocks);
            reg_read(REG_TAP_PEAK, value);
            $display("INFO %t: BLOCKS %0d TAP_PEAK index %0d magnitude %0d with the band-limited source and FLOOR 15", $time,
                     blocks, value & 'h3F, value >> 8);
            expect_true($sformatf("TAP_PEAK 0x%04h at BLOCKS %0d with the band-limited source and FLOOR 15, an estimate of zero was loaded",
                                  value, blocks), (value >> 8) != 0);
        end

        // Core reset, so that the guard case starts from a memory clear
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        source_kind = SOURCE_ZERO;
        path_count = 0;
        set_reg(REG_CTRL, 0);
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        replica_clear();
    endtask

    // Register writes that a case asks for before the unmute
    task automatic case_registers(input int delay, input int dc_shift, input int avg_shift, input int floor_value,
                                  input int gain_target, input int gain_min, input int gain_step, input int gain_backoff,
                                  input int margin, input int mute_th);
        set_reg(REG_DELAY, delay);
        set_reg(REG_DC_SHIFT, dc_shift);
        set_reg(REG_AVG_SHIFT, avg_shift);
        set_reg(REG_FLOOR, floor_value);
        set_reg(REG_GAIN_TARGET, gain_target);
        set_reg(REG_GAIN_MIN, gain_min);
        set_reg(REG_GAIN_STEP, gain_step);
        set_reg(REG_GAIN_BACKOFF, gain_backoff);
        set_reg(REG_MARGIN, margin);
        set_reg(REG_MUTE_TH, mute_th);
        replica_shift = dc_shift;
    endtask

    task automatic reflector_registers();
        case_registers(REFLECTOR_DELAY, REFLECTOR_DC_SHIFT, REFLECTOR_AVG_SHIFT, REFLECTOR_FLOOR, REFLECTOR_GAIN_TARGET,
                       REFLECTOR_GAIN_MIN, REFLECTOR_GAIN_STEP, REFLECTOR_GAIN_BACKOFF, REFLECTOR_MARGIN, REFLECTOR_MUTE_TH);
    endtask

    // Periodic stimulus from a case file, one {I, Q} word a line
    logic [23:0] stimulus_words [0:16383];

    task automatic load_stimulus(input string path, input int period);
        for (int i = 0; i < 16384; i++) begin
            stimulus_words[i] = 24'hXXXXXX;
        end
        $display("INFO %t: reading %s", $time, path);
        $readmemh(path, stimulus_words);
        case_source_i.delete();
        case_source_q.delete();
        for (int i = 0; i < period; i++) begin
            if ($isunknown(stimulus_words[i])) begin
                fail($sformatf("%s holds no word %0d of its %0d", path, i, period));
                break;
            end
            case_source_i.push_back(sign12(stimulus_words[i][23:12]));
            case_source_q.push_back(sign12(stimulus_words[i][11:0]));
        end
        case_repeat = 1'b1;
    endtask

    // Case figures over 512 pairs right after a tap load
    task automatic case_window(output real db, output int peak_word, output int blocks);
        int value;
        wait_next_block(blocks);
        reg_read(REG_TAP_PEAK, peak_word);
        measure_cancellation(db);
        reg_read(REG_BLOCKS, value);
        checks++;
        if (value != blocks) begin
            fail($sformatf("a tap load fell inside the measurement window (BLOCKS %0d to %0d)", blocks, value));
        end
    endtask

    // Follow the loads until BLOCKS reaches a count, printing each
    task automatic run_to_block(input int target);
        int blocks;
        int peak;
        real db;
        blocks = 0;
        while (blocks < target - 1) begin
            case_window(db, peak, blocks);
            $display("INFO %t: BLOCKS %0d TAP_PEAK %0d/%0d cancellation %.1f dB", $time, blocks, peak & 'h3F, peak >> 8, db);
            if (mute === 1'b1) begin
                fail($sformatf("muted at BLOCKS %0d", blocks));
                break;
            end
        end
    endtask

    // One reflector at a known lag: tap peak and cancellation
    task automatic test_reflector();
        int gain;
        int latency;
        int peak;
        int blocks;
        int value;
        real db;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        open_loop_stop();
        $display("FIGURE latency_samples %0d", latency);

        // Mute again through a core reset, so that the case starts from the memory clear
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        set_reg(REG_CTRL, 0);
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", blocks);
        reflector_registers();
        load_stimulus(`PETUNIA_CASE(reflector_stimulus.hex), REFLECTOR_PERIOD);
        case_start_edge = adc_edges + 2;
        source_kind = SOURCE_CASE;
        set_path(0, REFLECTOR_LAG, REFLECTOR_C_I, REFLECTOR_C_Q);
        set_reg(REG_CTRL, CTRL_TRACK);
        unmute(gain);
        run_to_block(REFLECTOR_SETTLED_BLOCKS);
        for (int w = 0; w < 3; w++) begin
            case_window(db, peak, blocks);
            $display("INFO %t: BLOCKS %0d TAP_PEAK %0d/%0d cancellation %.1f dB", $time, blocks, peak & 'h3F, peak >> 8, db);
            expect_equal($sformatf("TAP_PEAK index at BLOCKS %0d", blocks), peak & 'h3F, REFLECTOR_PEAK_INDEX);
            expect_true($sformatf("TAP_PEAK magnitude %0d at BLOCKS %0d not within %0d to %0d", peak >> 8, blocks,
                                  REFLECTOR_PEAK_MAGNITUDE_MIN, REFLECTOR_PEAK_MAGNITUDE_MAX),
                        (peak >> 8) >= REFLECTOR_PEAK_MAGNITUDE_MIN && (peak >> 8) <= REFLECTOR_PEAK_MAGNITUDE_MAX);
            expect_true($sformatf("cancellation %.1f dB at BLOCKS %0d, the case asks %0d dB", db, blocks, REFLECTOR_CANCEL_MIN_DB),
                        db >= REFLECTOR_CANCEL_MIN_DB);
            expect_equal($sformatf("GAIN_CUR at BLOCKS %0d", blocks), case_gain, REFLECTOR_GAIN_TARGET);
            expect_true($sformatf("muted at BLOCKS %0d", blocks), mute === 1'b0);
            expect_update_cycles(value);
        end
    endtask

    // Band-limited output with empty guard bins

    real dft_cos [512];
    real dft_sin [512];

    // Power of the in-band and out-of-band bins of 512 DAC words, in dB
    function automatic real out_of_band_db(input int first_edge);
        real in_power;
        real out_power;
        real re;
        real im;
        int in_bins;
        int out_bins;
        int frequency;
        int slot;
        in_power = 0.0;
        out_power = 0.0;
        in_bins = 0;
        out_bins = 0;
        for (int i = 0; i < 512; i++) begin
            dft_cos[i] = $cos(2.0 * 3.14159265358979 * i / 512.0);
            dft_sin[i] = $sin(2.0 * 3.14159265358979 * i / 512.0);
        end
        for (int k = 0; k < 512; k++) begin
            frequency = (k < 256) ? k : 512 - k;
            if (frequency < GUARD_BAND_EDGE || (k >= GUARD_BAND_EDGE + 16 && k <= 512 - GUARD_BAND_EDGE - 16)) begin
                re = 0.0;
                im = 0.0;
                for (int n = 0; n < 512; n++) begin
                    slot = (first_edge + n) % HISTORY;
                    re += dac_word_i[slot] * dft_cos[(k * n) % 512] + dac_word_q[slot] * dft_sin[(k * n) % 512];
                    im += dac_word_q[slot] * dft_cos[(k * n) % 512] - dac_word_i[slot] * dft_sin[(k * n) % 512];
                end
                if (frequency < GUARD_BAND_EDGE) begin
                    in_power += re * re + im * im;
                    in_bins++;
                end else begin
                    out_power += re * re + im * im;
                    out_bins++;
                end
            end
        end
        return 10.0 * $log10((out_power / out_bins + 1.0e-3) / (in_power / in_bins + 1.0e-3));
    endfunction

    task automatic test_guard();
        int gain;
        int peak;
        int blocks;
        int first_edge;
        real db;
        real band_db;
        chip_start();
        floor_blocks();
        case_registers(GUARD_DELAY, GUARD_DC_SHIFT, GUARD_AVG_SHIFT, GUARD_FLOOR, GUARD_GAIN_TARGET,
                       GUARD_GAIN_MIN, GUARD_GAIN_STEP, GUARD_GAIN_BACKOFF, GUARD_MARGIN, GUARD_MUTE_TH);
        load_stimulus(`PETUNIA_CASE(guard_stimulus.hex), GUARD_PERIOD);
        case_start_edge = adc_edges + 2;
        source_kind = SOURCE_CASE;
        set_path(0, GUARD_LAG, REFLECTOR_C_I, REFLECTOR_C_Q);
        set_reg(REG_CTRL, CTRL_TRACK);
        unmute(gain);
        run_to_block(GUARD_SETTLED_BLOCKS);
        dac_peak = 0;
        for (int w = 0; w < 3; w++) begin
            first_edge = adc_edges + 2;
            case_window(db, peak, blocks);
            band_db = out_of_band_db(first_edge);
            $display("INFO %t: block %0d TAP_PEAK %0d/%0d cancellation %.1f dB out-of-band %.1f dB DAC peak %0d",
                     $time, blocks, peak & 'h3F, peak >> 8, db, band_db, dac_peak);
            expect_equal($sformatf("TAP_PEAK index at block %0d", blocks), peak & 'h3F, GUARD_PEAK_INDEX);
            expect_true($sformatf("TAP_PEAK magnitude %0d at block %0d not within %0d to %0d", peak >> 8, blocks,
                                  GUARD_PEAK_MAGNITUDE_MIN, GUARD_PEAK_MAGNITUDE_MAX),
                        (peak >> 8) >= GUARD_PEAK_MAGNITUDE_MIN && (peak >> 8) <= GUARD_PEAK_MAGNITUDE_MAX);
            expect_true($sformatf("cancellation %.1f dB at block %0d, the case asks %0d dB", db, blocks, GUARD_CANCEL_MIN_DB),
                        db >= GUARD_CANCEL_MIN_DB);
            expect_true($sformatf("out-of-band power %.1f dB at block %0d, the case allows %0d dB", band_db, blocks,
                                  GUARD_OUT_OF_BAND_MAX_DB), band_db <= GUARD_OUT_OF_BAND_MAX_DB);
        end
        expect_true($sformatf("DAC word of magnitude %0d beyond %0d", dac_peak, GUARD_DAC_PEAK_MAX), dac_peak <= GUARD_DAC_PEAK_MAX);
        expect_true("muted in the guard case", mute === 1'b0);
    endtask

    // Bit-exact open-loop output against a case file
    logic [23:0] dcgain_in [0:2047];
    logic [23:0] dcgain_out [0:2047];

    task automatic test_dcgain();
        int gain;
        int first_edge;
        int slot;
        int mismatches;
        int want_i;
        int want_q;
        chip_start();
        for (int i = 0; i < 2048; i++) begin
            dcgain_in[i] = 24'hXXXXXX;
            dcgain_out[i] = 24'hXXXXXX;
        end
        $display("INFO %t: reading %s and %s", $time, `PETUNIA_CASE(dcgain_in.hex), `PETUNIA_CASE(dcgain_out.hex));
        $readmemh(`PETUNIA_CASE(dcgain_in.hex), dcgain_in);
        $readmemh(`PETUNIA_CASE(dcgain_out.hex), dcgain_out);
        case_source_i.delete();
        case_source_q.delete();
        for (int i = 0; i < 2048; i++) begin
            if ($isunknown(dcgain_in[i]) || $isunknown(dcgain_out[i])) begin
                fail($sformatf("dcgain case files hold no word %0d", i));
                return;
            end
            case_source_i.push_back(sign12(dcgain_in[i][23:12]));
            case_source_q.push_back(sign12(dcgain_in[i][11:0]));
        end
        case_repeat = 1'b0;

        // Zeros while the chip is set up keep the accumulators at zero
        set_reg(REG_DC_SHIFT, 6);
        set_reg(REG_GAIN_MIN, 48);
        set_reg(REG_GAIN_TARGET, 48);
        replica_shift = 6;
        unmute(gain);
        open_loop_start(gain, 0);
        first_edge = adc_edges + 4;
        case_start_edge = first_edge;
        source_kind = SOURCE_CASE;
        wait_pairs(2048 + LATENCY + 8);
        mismatches = 0;
        for (int i = 0; i < 2048; i++) begin
            slot = (first_edge + i + LATENCY) % HISTORY;
            want_i = sign12(dcgain_out[i][23:12]);
            want_q = sign12(dcgain_out[i][11:0]);
            checks++;
            if (dac_stamp[slot] != first_edge + i + LATENCY || dac_word_i[slot] != want_i || dac_word_q[slot] != want_q) begin
                mismatches++;
                if (mismatches <= 10) begin
                    fail($sformatf("dcgain word %0d: DAC (%0d, %0d), case file (%0d, %0d)", i,
                                   dac_word_i[slot], dac_word_q[slot], want_i, want_q));
                end
            end
        end
        $display("INFO %t: dcgain %0d of 2048 words differ from the case file", $time, mismatches);
        expect_equal("dcgain words that differ", mismatches, 0);
        expect_true("open-loop output errors in the dcgain case", open_loop_errors == 0);
        open_loop_stop();
        tap_shapes();
    endtask

    // Watchdog

    initial begin
        wait (configured);
        #(watchdog_us * 1000.0);
        $display("ERROR %t: watchdog expired in test %s", $time, test_name);
        $display("BENCH FAIL");
        $finish;
    end

    // Test selection
    initial begin
        wait (configured);
        case (test_name)
            "workload": test_workload();
            "reflector": test_reflector();
            "startup": test_startup();
            "stall": test_stall();
            "spi_reset": test_spi_reset();
            "resets": test_resets();
            "spi": test_spi();
            "guard": test_guard();
            "bist": test_bist();
            "dcgain": test_dcgain();
            "mute": test_mute();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        $display("INFO %t: %0d checks, %0d errors, %0d DAC pairs", $time, checks, errors, dac_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
