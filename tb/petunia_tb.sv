// Petunia-ICS chip testbench
`timescale 1ns/1ps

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

    // Fixed figures of the specification
    localparam int LATENCY = 6;
    localparam int LATENCY_LIMIT = 7;
    localparam int SLOT_CYCLES = 13;
    localparam int UPDATE_LIMIT = 5400;
    localparam int CHIP_ID = 'h5049;
    localparam int HISTORY = 65536;

    // A load is seen through BLOCKS up to two SPI frames and a pause late
    localparam int POLL_PAIRS = 80;

    // Settings and figures of the cases in tests/cases
    `include "tests/cases/reflector.vh"
    `include "tests/cases/guard.vh"
    `include "tests/cases/startup.vh"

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
    int lanes = 3;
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
    real watchdog_us = 3000.0;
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
        if ($value$plusargs("lanes=%d", lanes)) begin
        end
        $timeformat(-9, 1, " ns", 12);
        void'($urandom(seed));
        core_phase = core_period * ($urandom_range(0, 999) / 1000.0);
        sample_phase = sample_period * ($urandom_range(0, 999) / 1000.0);
        adc_skew = 3.0 + $urandom_range(0, 18);
        $display("RUN test=%s seed=%0d core_period=%.3f ns core_phase=%.3f ns sample_phase=%.3f ns adc_skew=%.1f ns",
                 test_name, seed, core_period, core_phase, sample_phase, adc_skew);

        // Drop rst_n after time 0, so that every asynchronous reset sees an edge
        #(1.0);
        rst_n = 1'b0;
        if (test_name == "reflector" || test_name == "guard" || test_name == "startup") begin
            watchdog_us = 6000.0;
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
    int path_lag [4];
    int path_gain_i [4];
    int path_gain_q [4];

    // ADC history by rising edge index
    int adc_edges = 0;
    real adc_edge_time [HISTORY];
    int adc_word_i [HISTORY];
    int adc_word_q [HISTORY];
    int source_word_i [HISTORY];
    int source_word_q [HISTORY];
    int coupling_word_i [HISTORY];
    int coupling_word_q [HISTORY];

    // High-pass replica of the ADC words
    longint acc_x_i = 0;
    longint acc_x_q = 0;
    int replica_shift = 10;
    bit replica_hold = 1'b0;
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
        longint held_i;
        longint held_q;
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
        held_i = acc_x_i;
        held_q = acc_x_q;
        hp_x_i[slot] = high_pass(acc_x_i, adc_word_i[slot] * 16, replica_shift);
        hp_x_q[slot] = high_pass(acc_x_q, adc_word_q[slot] * 16, replica_shift);

        // Pairs that a reset drops leave the high-pass alone
        if (replica_hold) begin
            acc_x_i = held_i;
            acc_x_q = held_q;
        end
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

    // Checks on every DAC pair
    bit expect_zero_output = 1'b0;
    bit open_loop_check = 1'b0;
    int open_loop_from = 0;
    int open_loop_gain = 8;
    int open_loop_tolerance = 0;
    int zero_allowed_from = -1;
    int zero_allowed_to = -1;
    int zero_pairs_seen = 0;
    int open_loop_errors = 0;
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

    task automatic check_dac_pair(input int e, input int d_i, input int d_q);
        int k;
        int slot;
        int want_i;
        int want_q;
        bit exact_i;
        bit exact_q;
        bit zero_allowed;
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
        if (open_loop_check && k >= open_loop_from && k >= 0) begin
            want_i = open_loop_word(hp_x_i[slot], open_loop_gain);
            want_q = open_loop_word(hp_x_q[slot], open_loop_gain);
            exact_i = magnitude(d_i - want_i) <= open_loop_tolerance;
            exact_q = magnitude(d_q - want_q) <= open_loop_tolerance;
            zero_allowed = k >= zero_allowed_from && k <= zero_allowed_to;

            // A reset may cut a pair between its I and Q, so each half may be zero on its own
            if (!(exact_i && exact_q) && zero_allowed && (exact_i || d_i == 0) && (exact_q || d_q == 0)) begin
                zero_pairs_seen++;
            end else if (!(exact_i && exact_q)) begin
                open_loop_errors++;
                fail($sformatf("DAC pair %0d for ADC pair %0d is (%0d, %0d), expected (%0d, %0d) at gain %0d",
                               e, k, d_i, d_q, want_i, want_q, open_loop_gain));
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

    // SPI master, mode 0, 10 MHz
    real spi_edge8_time = 0.0;
    real spi_edge24_time = 0.0;
    bit spi_busy = 1'b0;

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
            if (b == 23) begin
                spi_edge24_time = $realtime;
            end
            #(spi_half);
            spi_sclk = 1'b0;
        end
        #(spi_half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(120.0 + $urandom_range(0, 80));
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
            #(5000.0);
            reg_read(REG_BLOCKS, blocks);
        end
        checks++;
        if (blocks < count) begin
            fail($sformatf("BLOCKS reached only %0d of %0d in %.0f us", blocks, count, timeout_us));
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
        shadow[REG_AVG_SHIFT] = 4;
        shadow[REG_FLOOR] = 'h0002;
        shadow[REG_GAIN_TARGET] = 32;
        shadow[REG_GAIN_MIN] = 8;
        shadow[REG_GAIN_STEP] = 4;
        shadow[REG_GAIN_BACKOFF] = 8;
        shadow[REG_MARGIN] = 'h2000;
        shadow[REG_MUTE_TH] = 'h6000;
    endtask

    task automatic set_reg(input int address, input int value);
        reg_write(address, value);
        shadow[address] = value;
    endtask

    function automatic bit is_rw(input int address);
        return address == REG_CTRL || address == REG_IRQ_ENABLE || (address >= REG_DELAY && address <= REG_MUTE_TH)
               || address == REG_SCRATCH;
    endfunction

    // Pins while rst_n is low
    task automatic check_pins_in_reset(input string what);
        checks++;
        if (mute !== 1'b1 || irq !== 1'b0 || dac_data !== 12'd0 || spi_miso !== 1'b0) begin
            fail($sformatf("%s: pins in rst_n are mute=%b irq=%b dac_data=%h spi_miso=%b, expected 1 0 000 0",
                           what, mute, irq, dac_data, spi_miso));
        end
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
        wait_mute_pin(1'b0, 8, "unmute");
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
    task automatic stall_core(input int pairs);
        #($urandom_range(0, 1000) / 10.0);
        core_running = 1'b0;
        $display("INFO %t: clk stopped for %0d sample periods", $time, pairs);
        wait_pairs(pairs);
        #($urandom_range(0, 1000) / 10.0);
        core_running = 1'b1;
        $display("INFO %t: clk running again", $time);
    endtask

    // Air path of one reflector
    task automatic set_path(input int index, input int lag, input int gain_i, input int gain_q);
        path_lag[index] = lag;
        path_gain_i[index] = gain_i;
        path_gain_q[index] = gain_q;
        if (path_count <= index) begin
            path_count = index + 1;
        end
    endtask

    // Phase polling for the power window
    real power_start = -1.0;
    real power_end = -1.0;

    task automatic poll_power_window(input real timeout_us);
        int value;
        int phase;
        bit seen_forward;
        bit seen_divide;
        real limit;
        real snapshot_time;
        real last_divide;
        seen_forward = 1'b0;
        seen_divide = 1'b0;
        last_divide = -1.0;
        limit = $realtime + timeout_us * 1000.0;
        while ($realtime < limit) begin
            reg_read(REG_STATUS, value);
            snapshot_time = spi_edge8_time;
            phase = (value >> 8) & 7;
            if (!seen_forward && phase == PHASE_FWD) begin
                seen_forward = 1'b1;
                power_start = snapshot_time;
            end
            if (seen_forward && phase == PHASE_DIV) begin
                seen_divide = 1'b1;
                last_divide = snapshot_time;
            end
            if (seen_divide && phase != PHASE_DIV) begin
                power_end = last_divide;
                break;
            end
        end
        checks++;
        if (power_start < 0.0 || power_end < 0.0) begin
            fail("power window: FWD to DIV not seen through STATUS.phase");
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

    // Sustained tracking with full-scale noise and three reflectors
    task automatic test_workload();
        int gain;
        int latency;
        int value;
        int blocks;
        real db;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        open_loop_stop();
        $display("FIGURE latency_samples %0d", latency);

        // Reflectors in the first, second and third lane, checks of the monitor off
        reflector_registers();
        set_path(0, 9, 9830, 3277);
        set_path(1, 22, -2621, 3932);
        set_path(2, 38, 1638, -1311);
        noise_rms = 363.0;
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);

        // Window over the transform, averaging and divide of the second block
        wait_blocks(1, 1200.0, blocks);
        report_state("first block");
        poll_power_window(300.0);
        $display("FIGURE power_start_ns %.0f", power_start);
        $display("FIGURE power_end_ns %.0f", power_end);
        expect_true("power window is empty", power_end > power_start);

        // Tap update time of a full block
        wait_blocks(2, 1200.0, blocks);
        report_state("second block");
        wait_blocks(3, 1200.0, blocks);
        report_state("third block");
        reg_read(REG_UPDATE_CYCLES, value);
        $display("FIGURE tap_update_cycles %0d", value);
        expect_true($sformatf("UPDATE_CYCLES %0d not within 1 to %0d", value, UPDATE_LIMIT), value > 0 && value <= UPDATE_LIMIT);
        measure_cancellation(db);
        $display("INFO %t: cancellation %.1f dB at GAIN_CUR %0d", $time, db, case_gain);

        // Back-to-back slots after a stall has filled the ADC FIFO
        reg_read(REG_SLOT_MIN, value);
        stall_core(3);
        wait_pairs(20);
        reg_read(REG_SLOT_MIN, value);
        $display("FIGURE cycles_per_sample %0d", value);
        expect_equal("SLOT_MIN after a stall", value, SLOT_CYCLES);
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        wait_blocks(4, 1200.0, blocks);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS muted and taps_valid at the end of the workload", value & (ST_MUTED | ST_TAPS_VALID), ST_TAPS_VALID);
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
        load_stimulus("tests/cases/reflector_stimulus.hex", REFLECTOR_PERIOD);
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
        wait_mute_pin(1'b0, 8, "unmute");
        reg_expect(REG_GAIN_CUR, STARTUP_GAIN_MIN, "GAIN_CUR after unmute");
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
    endtask

    // Clock stall in mid-traffic: zeros for missed pairs, sticky underrun and its interrupt
    task automatic test_stall();
        int gain;
        int latency;
        int value;
        int stall_edge;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        set_reg(REG_IRQ_ENABLE, IRQ_UNDERRUN);
        noise_rms = 120.0;
        source_kind = SOURCE_NOISE;
        wait_pairs(60);
        reg_expect(REG_STATUS, 0, "STATUS before the stall");
        expect_true("irq pin high before the stall", irq === 1'b0);

        // Stalls of four, three and two sample periods
        for (int pairs = 4; pairs >= 2; pairs--) begin
            zero_pairs_seen = 0;
            stall_edge = adc_edges;
            zero_allowed_from = stall_edge - LATENCY;
            zero_allowed_to = stall_edge + 40;
            stall_core(pairs);

            // The core may skip pairs that the DAC has already missed, and a
            // skipped pair leaves the high-pass state up to one LSB apart.
            open_loop_tolerance = 1;
            wait_irq_pin(1'b1, 8, "underrun interrupt");
            wait_pairs(50);
            $display("INFO %t: %0d zero pairs at the DAC after a stall of %0d sample periods", $time, zero_pairs_seen, pairs);
            expect_true($sformatf("%0d zero pairs at the DAC after a stall of %0d sample periods, expected 1 to %0d",
                                  zero_pairs_seen, pairs, pairs + 3),
                        zero_pairs_seen >= 1 && zero_pairs_seen <= pairs + 3);
            reg_expect(REG_STATUS, ST_UNDERRUN, "STATUS after the stall");
            reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after the stall");

            // Clear the flag, then the interrupt
            reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
            reg_expect(REG_STATUS, 0, "STATUS after clear_underrun");
            reg_write(REG_IRQ_STATUS, 0);
            reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after writing 0");
            expect_true("irq pin fell before the interrupt was cleared", irq === 1'b1);
            reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
            wait_irq_pin(1'b0, 4, "interrupt cleared");
            reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after write 1 to clear");
            wait_pairs(20);
        end
        expect_true("open-loop output errors around the stalls", open_loop_errors == 0);
        open_loop_stop();
    endtask

    // Writes across a core reset reach the core and act there
    task automatic test_spi_reset();
        int gain;
        int latency;
        int value;
        chip_start();

        // Raise IRQ_STATUS.underrun with its enable off
        stall_core(3);
        wait_pairs(10);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after a stall");
        expect_true("irq pin high with IRQ_ENABLE 0", irq === 1'b0);

        // One register written once, another twice
        set_reg(REG_DC_SHIFT, 12);
        set_reg(REG_GAIN_MIN, 20);
        set_reg(REG_GAIN_MIN, 12);

        // Core reset with a write and a command inside it
        set_reg(REG_CTRL, CTRL_CORE_RESET);
        expect_true("mute pin low in core_reset", mute === 1'b1);
        set_reg(REG_IRQ_ENABLE, IRQ_UNDERRUN);
        wait_irq_pin(1'b1, 8, "IRQ_ENABLE written in core_reset");
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_expect(REG_STATUS, ST_MUTED, "STATUS in core_reset");
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR in core_reset");
        reg_expect(REG_SLOT_MIN, 255, "SLOT_MIN in core_reset");
        set_reg(REG_CTRL, 0);

        // First frame after the release
        set_reg(REG_IRQ_ENABLE, 0);
        wait_irq_pin(1'b0, 8, "IRQ_ENABLE written after core_reset");
        reg_expect(REG_DC_SHIFT, 12, "DC_SHIFT written once");
        reg_expect(REG_GAIN_MIN, 12, "GAIN_MIN written twice");
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS kept through core_reset");
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        expect_equal("STATUS after core_reset (unmute in the reset dropped)", value & ~ST_STANDBY, ST_MUTED);
        expect_true("mute pin low after a dropped unmute", mute === 1'b1);

        // Both values act in the datapath
        replica_clear();
        replica_shift = 12;
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after core_reset", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        noise_rms = 300.0;
        source_kind = SOURCE_NOISE;
        wait_pairs(300);
        expect_true("open-loop output errors with DC_SHIFT 12 and GAIN_MIN 12", open_loop_errors == 0);
        open_loop_stop();
    endtask

    // Each reset alone in mid-traffic, with an access right after it
    task automatic test_resets();
        int gain;
        int latency;
        int value;
        int release_edge;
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
        wait_status('h700, PHASE_CAPTURE << 8, 20.0, "capture under way", value);
        wait_pairs(100);
        set_reg(REG_CTRL, CTRL_TRACK | CTRL_CORE_RESET);
        $display("INFO %t: core_reset asserted", $time);
        expect_true("mute pin not 1 at once in core_reset", mute === 1'b1);
        source_kind = SOURCE_ZERO;
        path_count = 0;
        wait_pairs(3);
        expect_zero_output = 1'b1;
        reg_expect(REG_SCRATCH, 'hA5A5, "SCRATCH in core_reset");
        reg_expect(REG_STATUS, ST_MUTED, "STATUS in core_reset");
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR in core_reset");
        reg_expect(REG_BLOCKS, 0, "BLOCKS in core_reset");
        reg_expect(REG_TAP_PEAK, 0, "TAP_PEAK in core_reset");
        reg_expect(REG_UPDATE_CYCLES, 0, "UPDATE_CYCLES in core_reset");
        reg_expect(REG_SLOT_MIN, 255, "SLOT_MIN in core_reset");
        set_reg(REG_CTRL, 0);
        set_reg(REG_GAIN_MIN, 16);
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after core_reset", value);
        expect_equal("STATUS after core_reset", value & ~ST_STANDBY, ST_MUTED);
        replica_clear();
        expect_zero_output = 1'b0;
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after core_reset", gain, latency);
        $display("FIGURE latency_samples %0d", latency);

        // Conversion reset with the output running
        source_kind = SOURCE_NOISE;
        noise_rms = 200.0;
        open_loop_tolerance = 1;
        wait_pairs(50);
        zero_allowed_from = adc_edges - LATENCY - 2;
        zero_allowed_to = 1 << 30;

        // The replica holds while the reset drops pairs, and is at most four pairs off after it
        set_reg(REG_CTRL, CTRL_CONV_RESET);
        replica_hold = 1'b1;
        $display("INFO %t: conv_reset asserted", $time);
        checks++;
        if (mute !== 1'b1 || irq !== 1'b0 || dac_data !== 12'd0) begin
            fail($sformatf("pins in conv_reset are mute=%b irq=%b dac_data=%h", mute, irq, dac_data));
        end
        wait_pairs(1);
        expect_zero_output = 1'b1;
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.muted in conv_reset", value & ST_MUTED, 0);
        reg_expect(REG_SCRATCH, 'hA5A5, "SCRATCH in conv_reset");
        wait_pairs(10);
        set_reg(REG_CTRL, 0);
        release_time = spi_edge24_time;
        release_edge = edge_after(release_time);
        replica_hold = 1'b0;
        expect_zero_output = 1'b0;
        zero_allowed_to = release_edge + 3;
        $display("INFO %t: conv_reset released before ADC edge %0d", $time, release_edge);
        wait_mute_pin(1'b0, 8, "mute after conv_reset");
        wait_pairs(40);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun after conv_reset", value & ST_UNDERRUN, 0);
        source_kind = SOURCE_ZERO;
        wait_pairs(10);
        measure_latency("after conv_reset", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        expect_true("open-loop output errors around conv_reset", open_loop_errors == 0);
        open_loop_stop();
        zero_allowed_from = -1;
        zero_allowed_to = -1;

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
        shadow_reset();
        $display("INFO %t: rst_n released", $time);
        wait_pairs(2);
        spi_dummy_byte();
        for (int a = 0; a < 24; a++) begin
            if (is_rw(a)) begin
                reg_expect(a, shadow[a], "register after rst_n in traffic");
            end
        end
        reg_expect(REG_ID, CHIP_ID, "ID after rst_n in traffic");
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after rst_n", value);
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n in traffic", gain, latency);
        $display("FIGURE latency_samples %0d", latency);
        open_loop_stop();

        // SPI frame cut by spi_cs_n before its last edge
        set_reg(REG_SCRATCH, 'h5555);
        spi_cut(24, {8'h00, 1'b0, 7'(REG_SCRATCH), 16'hAAAA}, 20);
        reg_expect(REG_SCRATCH, 'h5555, "SCRATCH after a write cut at edge 20");
    endtask

    // Register file, snapshots, unknown addresses and cut frames
    task automatic test_spi();
        int value;
        int want;
        int patterns [4];
        chip_start();
        patterns[0] = 'hFFFF;
        patterns[1] = 'h0000;
        patterns[2] = 'hA5A5;
        patterns[3] = 'h5A5A;

        // Reset values
        reg_expect(REG_CMD, 0, "CMD reads 0");
        for (int a = 0; a < 24; a++) begin
            if (is_rw(a)) begin
                reg_expect(a, shadow[a], "reset value");
            end
        end
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS reset value");
        reg_expect(REG_GAIN_CUR, 8, "GAIN_CUR reset value");
        reg_expect(REG_TAP_PEAK, 0, "TAP_PEAK reset value");
        reg_expect(REG_BLOCKS, 0, "BLOCKS reset value");
        reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL reset value");
        reg_expect(REG_UPDATE_CYCLES, 0, "UPDATE_CYCLES reset value");
        reg_read(REG_SLOT_MIN, value);
        expect_true($sformatf("SLOT_MIN %0d with slots running", value), value == 13 || value == 14);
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
        for (int a = 'h18; a < 'h80; a += 'h17) begin
            reg_write(a, 'hFFFF);
            reg_expect(a, 0, "unknown address");
        end
        reg_write('h7F, 'hFFFF);
        reg_expect('h7F, 0, "unknown address");
        for (int a = 0; a < 24; a++) begin
            if (is_rw(a)) begin
                reg_expect(a, shadow[a], "register after writes to unknown addresses");
            end
        end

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

        // Level detect over a completed group of 1024 pairs
        impulse_i = -2048;
        impulse_q = 100;
        impulse_edge = adc_edges + 3;
        wait_level(2047, 250.0);
        wait_level(0, 250.0);

        // Underrun sets STATUS and IRQ_STATUS, each cleared by its own write
        stall_core(3);
        wait_pairs(8);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun after a stall", value & ST_UNDERRUN, ST_UNDERRUN);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after a stall");
        reg_write(REG_IRQ_STATUS, IRQ_CHECK_FAIL | IRQ_MUTE_EVENT | IRQ_BIST_DONE);
        reg_expect(REG_IRQ_STATUS, IRQ_UNDERRUN, "IRQ_STATUS after writing 1 to other bits");
        reg_write(REG_CMD, CMD_CLEAR_UNDERRUN);
        reg_write(REG_IRQ_STATUS, IRQ_UNDERRUN);
        reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after write 1 to clear");
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.underrun after clear_underrun", value & ST_UNDERRUN, 0);
        reg_read(REG_SLOT_MIN, value);
        expect_true($sformatf("SLOT_MIN %0d after a stall", value), value == SLOT_CYCLES);
    endtask

    // Value a read returns after a write
    function automatic int stored_value(input int address, input int value);
        case (address)
            REG_IRQ_ENABLE: return value & 'hF;
            REG_DELAY: return ((value & 'h1F) < 2) ? 2 : (((value & 'h1F) > 17) ? 17 : (value & 'h1F));
            REG_DC_SHIFT: return ((value & 'hF) < 4) ? 4 : (value & 'hF);
            REG_AVG_SHIFT: return value & 'h7;
            REG_GAIN_TARGET, REG_GAIN_MIN, REG_GAIN_STEP, REG_GAIN_BACKOFF: return value & 'hFF;
            default: return value & 'hFFFF;
        endcase
    endfunction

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

    // One memory test, with a stuck bit in one macro of a kind or none
    task automatic run_bist(input string kind);
        int value;
        int first_bit;
        int last_bit;
        sram_fault::kind = kind;
        sram_fault::claimed = 1'b0;
        reg_write(REG_CMD, CMD_BIST_START);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.bist_busy after bist_start", value & (ST_BIST_BUSY | ST_BIST_DONE), ST_BIST_BUSY);
        wait_status(ST_BIST_DONE, ST_BIST_DONE, 800.0, "memory test end", value);
        wait_irq_pin(1'b1, 8, "bist_done interrupt");
        reg_read(REG_BIST_FAIL, value);
        $display("INFO %t: BIST_FAIL 0x%04h with a fault in '%s'", $time, value, kind);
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
        reg_expect(REG_IRQ_STATUS, IRQ_BIST_DONE, "IRQ_STATUS after the memory test");
        reg_write(REG_IRQ_STATUS, IRQ_BIST_DONE);
        wait_irq_pin(1'b0, 8, "bist_done interrupt cleared");
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after the test", value);
        expect_equal("STATUS after the test", value & ~(ST_STANDBY | ST_BIST_FAIL), ST_MUTED | ST_BIST_DONE);
        sram_fault::kind = "";
    endtask

    // Memory test on a clean chip, with one stuck bit of each macro kind, and during tracking
    task automatic test_bist();
        int value;
        int gain;
        int blocks;
        chip_start();
        set_reg(REG_IRQ_ENABLE, IRQ_BIST_DONE);
        run_bist("");
        run_bist("cap");
        run_bist("xspec");
        run_bist("spectrum");
        run_bist("tap");
        run_bist("");

        // Memory test started while tracking and unmuted
        reflector_registers();
        unmute(gain);
        set_path(0, 10, 8192, 0);
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_blocks(1, 1200.0, blocks);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS.taps_valid after a block", value & (ST_TAPS_VALID | ST_MUTED), ST_TAPS_VALID);
        reg_write(REG_CMD, CMD_BIST_START);
        wait_mute_pin(1'b1, 6, "mute at bist_start while tracking");
        reg_expect(REG_GAIN_CUR, shadow[REG_GAIN_MIN], "GAIN_CUR after bist_start");
        reg_write(REG_CMD, CMD_UNMUTE);
        wait_status(ST_BIST_BUSY, ST_BIST_BUSY, 200.0, "memory test start while tracking", value);
        expect_equal("STATUS.taps_valid in the memory test", value & ST_TAPS_VALID, 0);
        wait_status(ST_BIST_DONE | ST_CLEAR_BUSY, ST_BIST_DONE, 800.0, "memory test and clear while tracking", value);
        expect_equal("STATUS after the test while tracking", value & (ST_MUTED | ST_TAPS_VALID | ST_BIST_FAIL), ST_MUTED);
        expect_true("mute pin fell after an unmute sent during the test", mute === 1'b1);

        // Unmute gives the open-loop output again
        unmute(gain);
        open_loop_start(gain, 0);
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
                last_bit = 6 + lanes;
            end
            default: fail($sformatf("unknown fault kind %s", kind));
        endcase
    endtask

    // Mute by a check during tracking, then unmute without a stale estimate
    task automatic test_mute();
        int gain;
        int latency;
        int value;
        int blocks;
        int blocks_at_mute;
        int peak;
        chip_start();
        unmute(gain);
        open_loop_start(gain, 0);
        measure_latency("after rst_n", gain, latency);
        open_loop_stop();
        $display("FIGURE latency_samples %0d", latency);
        set_reg(REG_IRQ_ENABLE, IRQ_MUTE_EVENT);
        reflector_registers();
        set_reg(REG_AVG_SHIFT, 0);
        set_path(0, 10, 9830, 0);
        source_kind = SOURCE_NOISE;
        set_reg(REG_CTRL, CTRL_TRACK);
        wait_blocks(2, 1200.0, blocks);
        reg_read(REG_TAP_PEAK, peak);
        $display("INFO %t: TAP_PEAK 0x%04h before the mute", $time, peak);
        expect_equal("TAP_PEAK index of a reflector at lag 10", peak & 'h3F, 10 - shadow[REG_DELAY]);

        // A large step of the coupling makes the next check mute
        set_reg(REG_MUTE_TH, 'h0800);
        set_path(0, 10, 19661, 0);
        wait_mute_pin(1'b1, 4000, "mute by a check");
        reg_read(REG_BLOCKS, blocks_at_mute);
        wait_irq_pin(1'b1, 8, "mute_event interrupt");
        reg_expect(REG_IRQ_STATUS, IRQ_MUTE_EVENT | IRQ_CHECK_FAIL, "IRQ_STATUS after a mute by a check");
        wait_pairs(2000);
        reg_read(REG_BLOCKS, blocks);
        expect_equal("BLOCKS after a mute by the check (the block past averaging must still load its taps)", blocks, blocks_at_mute + 1);
        reg_read(REG_TAP_PEAK, peak);
        $display("INFO %t: TAP_PEAK 0x%04h after the mute", $time, peak);
        expect_true($sformatf("TAP_PEAK magnitude %0d does not show the load of the muting block", peak >> 8), (peak >> 8) >= 110);
        reg_read(REG_STATUS, value);
        expect_equal("STATUS muted with the last taps kept, in standby", value, ST_MUTED | ST_TAPS_VALID | ST_STANDBY);

        // First outputs after unmute carry no estimate from before the mute
        set_reg(REG_MUTE_TH, 'h6000);
        reg_write(REG_IRQ_STATUS, 'hF);
        fresh_gain = shadow[REG_GAIN_MIN];
        fresh_compared = 0;
        fresh_pairs = shadow[REG_DELAY] - 1;
        unmute(gain);
        wait_pairs(20);
        expect_equal("pairs compared after the unmute", fresh_compared, shadow[REG_DELAY] - 1);
        fresh_pairs = 0;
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

    // Wait until BLOCKS moves on, for at most eight blocks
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
        if (blocks == start) begin
            fail($sformatf("no tap load within 1.2 ms after BLOCKS %0d", start));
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
        load_stimulus("tests/cases/reflector_stimulus.hex", REFLECTOR_PERIOD);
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
        case_registers(GUARD_DELAY, GUARD_DC_SHIFT, GUARD_AVG_SHIFT, GUARD_FLOOR, GUARD_GAIN_TARGET,
                       GUARD_GAIN_MIN, GUARD_GAIN_STEP, GUARD_GAIN_BACKOFF, GUARD_MARGIN, GUARD_MUTE_TH);
        load_stimulus("tests/cases/guard_stimulus.hex", GUARD_PERIOD);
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
        $display("INFO %t: reading tests/cases/dcgain_in.hex and dcgain_out.hex", $time);
        $readmemh("tests/cases/dcgain_in.hex", dcgain_in);
        $readmemh("tests/cases/dcgain_out.hex", dcgain_out);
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
