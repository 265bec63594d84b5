// Spectral estimator

module spec #(
    parameter N_LANES = 3
) (
    input wire clk,
    input wire rst_n,
    input wire slot_start,
    input wire [31:0] d_lag,
    input wire [2:0] avg_shift,
    input wire [3:0] floor,
    input wire [7:0] gain,
    input wire mem_clear,
    input wire [8:0] clear_addr,
    input wire cap_start,
    input wire avg_start,
    input wire div_start,
    input wire load_start,
    input wire [6:0] avg_block,
    output reg cap_done,
    output reg avg_done,
    output reg div_done,
    output reg load_done,
    output reg div_counted,
    output reg power_fail,
    output reg corr_run,
    output reg corr_first,
    output reg [3:0] corr_idx,
    input wire [N_LANES*32-1:0] corr_data,
    output reg rx_host_rd,
    output reg rx_host_wr,
    output reg [8:0] rx_host_idx,
    output reg [31:0] rx_host_wdata,
    input wire [31:0] rx_host_rdata,
    output reg tx_host_rd,
    output reg tx_host_wr,
    output reg [8:0] tx_host_idx,
    output reg [31:0] tx_host_wdata,
    input wire [31:0] tx_host_rdata,
    output wire xs_rd_en,
    output wire xs_wr_en,
    output wire [8:0] xs_addr,
    output wire [63:0] xs_wdata,
    input wire [63:0] xs_rdata,
    output wire as_rd_en,
    output wire as_wr_en,
    output wire [8:0] as_addr,
    output wire [31:0] as_wdata,
    input wire [31:0] as_rdata,
    output reg h_valid,
    output reg [8:0] h_idx,
    output wire [31:0] h_data,
    output wire [N_LANES-1:0] tap_wr_en,
    output wire [7:0] tap_wr_addr,
    output wire [31:0] tap_wr_data,
    input wire tap_page,
    output reg tap_swap,
    output reg [15:0] tap_peak
);

    localparam [31:0] TAPS = 13 * N_LANES;
    localparam [31:0] LANES_BELOW = N_LANES - 1;
    localparam [5:0] LAST_TAP = TAPS[5:0] - 6'd1;
    localparam [1:0] LAST_LANE = LANES_BELOW[1:0];

    // Take d_lag mid-slot, away from the slot boundary where it changes.
    localparam [4:0] SAMPLE_CYCLE = 5'd5;

    // The lanes add the last lag of a slot 16 cycles after its slot_start, through the same
    // port that the readout uses, so the readout starts at cycle 20.
    localparam [4:0] READ_CYCLE = 5'd18;

    // Bit reversal of a bin index
    function [8:0] bit_reverse;
        input [8:0] value;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
                bit_reverse[bit_index] = value[8 - bit_index];
            end
        end
    endfunction

    // Averaging shift of a block, min(avg_shift, floor(log2(block + 1)))
    function [2:0] block_shift;
        input [6:0] block;
        input [2:0] limit;
        reg [7:0] count;
        reg [2:0] depth;
        integer bit_index;
        begin
            count = {1'b0, block} + 8'd1;
            depth = 3'd0;
            for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin
                if (count[bit_index]) begin
                    depth = bit_index[2:0];
                end
            end
            if (depth < limit) begin
                block_shift = depth;
            end else begin
                block_shift = limit;
            end
        end
    endfunction

    // One restoring division step, {quotient bit, remainder}
    function [32:0] restoring_step;
        input [31:0] remainder;
        input next_bit;
        input [31:0] divisor;
        reg [32:0] trial;
        reg [33:0] difference;
        begin
            trial = {remainder, next_bit};
            difference = {1'b0, trial} - {2'd0, divisor};
            if (difference[33]) begin
                restoring_step = {1'b0, trial[31:0]};
            end else begin
                restoring_step = {1'b1, difference[31:0]};
            end
        end
    endfunction

    // Magnitude of a component, 32768 for -32768
    function [15:0] component_magnitude;
        input [15:0] value;
        reg [15:0] negated;
        begin
            negated = -value;
            if (value[15]) begin
                component_magnitude = negated;
            end else begin
                component_magnitude = value;
            end
        end
    endfunction

    // Capture

    reg capture_busy;
    reg [8:0] capture_slot;
    reg last_slot;
    reg timer_run;
    reg [4:0] slot_timer;
    reg [8:0] capture_index;
    reg readout_valid;
    reg [1:0] readout_lane;
    reg [5:0] readout_index;

    wire slot_taken = slot_start & corr_run;
    wire take_sample = timer_run & (slot_timer == SAMPLE_CYCLE);
    wire readout_go = timer_run & last_slot & (slot_timer == READ_CYCLE);
    wire readout_last = (readout_lane == LAST_LANE) & (corr_idx == 4'd12);
    wire capture_quiet = ~corr_run & ~timer_run & ~readout_valid & ~rx_host_wr & ~tx_host_wr;

    // Block of 512 slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_run <= 1'b0;
            corr_first <= 1'b0;
            capture_slot <= 9'd0;
            last_slot <= 1'b0;
        end else if (cap_start) begin
            corr_run <= 1'b1;
            corr_first <= 1'b1;
            capture_slot <= 9'd0;
            last_slot <= 1'b0;
        end else if (slot_taken) begin
            corr_first <= 1'b0;
            capture_slot <= capture_slot + 9'd1;
            if (capture_slot == 9'd511) begin
                corr_run <= 1'b0;
                last_slot <= 1'b1;
            end
        end else if (readout_go) begin
            last_slot <= 1'b0;
        end
    end

    // Cycle within the slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_run <= 1'b0;
            slot_timer <= 5'd0;
        end else if (slot_taken) begin
            timer_run <= 1'b1;
            slot_timer <= 5'd0;
        end else if ((take_sample & ~last_slot) | readout_go) begin
            timer_run <= 1'b0;
        end else if (timer_run) begin
            slot_timer <= slot_timer + 5'd1;
        end
    end

    // Output sample index
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_index <= 9'd0;
        end else if (cap_start) begin
            capture_index <= 9'd0;
        end else if (take_sample) begin
            capture_index <= capture_index + 9'd1;
        end
    end

    // Correlator readout, lane by lane
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_valid <= 1'b0;
            readout_lane <= 2'd0;
            readout_index <= 6'd0;
            corr_idx <= 4'd0;
        end else if (readout_go) begin
            readout_valid <= 1'b1;
            readout_lane <= 2'd0;
            readout_index <= 6'd0;
            corr_idx <= 4'd0;
        end else if (readout_valid) begin
            readout_index <= readout_index + 6'd1;
            if (readout_last) begin
                readout_valid <= 1'b0;
            end
            if (corr_idx == 4'd12) begin
                corr_idx <= 4'd0;
                readout_lane <= readout_lane + 2'd1;
            end else begin
                corr_idx <= corr_idx + 4'd1;
            end
        end
    end

    // Select the addressed lane's correlation
    reg [31:0] corr_selected;
    integer lane;
    always @(*) begin
        corr_selected = 32'd0;
        for (lane = 0; lane < N_LANES; lane = lane + 1) begin
            if (readout_lane == lane[1:0]) begin
                corr_selected = corr_data[lane*32 +: 32];
            end
        end
    end

    // Capture phase end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_busy <= 1'b0;
            cap_done <= 1'b0;
        end else begin
            cap_done <= capture_busy & capture_quiet & ~cap_start;
            if (cap_start) begin
                capture_busy <= 1'b1;
            end else if (capture_quiet) begin
                capture_busy <= 1'b0;
            end
        end
    end

    // Bin sequencing for averaging and divide

    reg average_busy;
    reg bin_reading;
    reg bin_odd;
    reg [8:0] bin;
    reg average_mode;
    reg [6:0] bin_pipe;
    reg [2:0] shift;
    reg [3:0] floor_level;
    reg cross_read_request;
    reg cross_write_request;
    reg [8:0] cross_address;
    reg auto_read_request;
    reg auto_write_request;
    reg [8:0] auto_address;

    wire bin_read = bin_reading & ~bin_odd;
    wire window_read = bin_reading & bin_odd & ~average_mode;

    // Request one bin every two cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_reading <= 1'b0;
            bin_odd <= 1'b0;
            bin <= 9'd0;
        end else if (avg_start | div_start) begin
            bin_reading <= 1'b1;
            bin_odd <= 1'b0;
            bin <= 9'd0;
        end else if (bin_reading) begin
            bin_odd <= ~bin_odd;
            if (bin_odd) begin
                bin <= bin + 9'd1;
                if (bin == 9'd511) begin
                    bin_reading <= 1'b0;
                end
            end
        end
    end

    // Stage markers, bin_pipe[n] set n cycles after a bin's read request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_pipe <= 7'd0;
        end else begin
            bin_pipe <= {bin_pipe[5:0], bin_read};
        end
    end

    // Phase settings, held for the whole phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_mode <= 1'b0;
            shift <= 3'd0;
            floor_level <= 4'd0;
        end else begin
            // The level and the divide of a block use one floor, taken as the averaging starts.
            if (avg_start) begin
                average_mode <= 1'b1;
                shift <= block_shift(avg_block, avg_shift);
                floor_level <= floor;
            end
            if (div_start) begin
                average_mode <= 1'b0;
            end
        end
    end

    // Read data, held two cycles per bin where a later stage needs it
    reg [63:0] cross_read;
    reg [31:0] auto_read;
    reg [31:0] rx_read;
    reg [31:0] tx_read;
    reg [4:0] load_pipe;

    always @(posedge clk) begin
        if (bin_pipe[2]) begin
            cross_read <= xs_rdata;
            auto_read <= as_rdata;
        end
        rx_read <= rx_host_rdata;
        if (bin_pipe[2] | load_pipe[2]) begin
            tx_read <= tx_host_rdata;
        end
    end

    // Averaging

    reg [30:0] square_i;
    reg [30:0] square_q;
    reg [32:0] cross_step_i;
    reg [32:0] cross_step_q;
    reg [33:0] auto_step;
    reg [31:0] auto_old;
    reg [63:0] cross_new;
    reg [31:0] auto_new;
    reg [8:0] cross_write_bin;
    reg [8:0] auto_write_bin;

    wire [15:0] power_input = bin_pipe[4] ? tx_read[15:0] : tx_read[31:16];
    wire [31:0] power = $signed(power_input) * $signed(power_input);
    wire [32:0] cross_shifted_i = $signed(cross_step_i) >>> shift;
    wire [32:0] cross_shifted_q = $signed(cross_step_q) >>> shift;
    wire [33:0] auto_shifted = $signed(auto_step) >>> shift;

    // Output power, one square a cycle, and the cross-spectrum step P - Sxd
    always @(posedge clk) begin
        if (bin_pipe[3]) begin
            square_i <= power[30:0];
            cross_step_i <= {rx_read[31], rx_read[31:16], 16'd0} - {cross_read[63], cross_read[63:32]};
            cross_step_q <= {rx_read[15], rx_read[15:0], 16'd0} - {cross_read[31], cross_read[31:0]};
        end
    end

    // New cross-spectrum
    always @(posedge clk) begin
        if (bin_pipe[4]) begin
            square_q <= power[30:0];
            cross_new[63:32] <= cross_read[63:32] + cross_shifted_i[31:0];
            cross_new[31:0] <= cross_read[31:0] + cross_shifted_q[31:0];
            auto_old <= auto_read;
        end
    end

    // Auto-spectrum step A - Sdd
    always @(posedge clk) begin
        if (bin_pipe[5]) begin
            auto_step <= {3'd0, square_i} + {3'd0, square_q} - {2'd0, auto_old};
        end
    end

    // New auto-spectrum
    always @(posedge clk) begin
        if (bin_pipe[6]) begin
            auto_new <= auto_old + auto_shifted[31:0];
        end
    end

    // Sum of the new auto-spectrum

    reg term_valid;
    reg term_edge;
    reg [31:0] term;
    reg [40:0] auto_sum;

    // Take each new Sdd as it is written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= auto_write_request;
        end
    end

    always @(posedge clk) begin
        if (auto_write_request) begin
            term <= auto_new;
            term_edge <= (auto_address[8:4] == 5'd0) | (auto_address[8:4] == 5'd31);
        end
    end

    // Sum over the pass, complete when avg_done rises
    always @(posedge clk) begin
        if (avg_start) begin
            auto_sum <= 41'd0;
        end else if (term_valid) begin
            auto_sum <= auto_sum + {9'd0, term};
        end
    end

    // Output power of the block against the previous block's

    reg [40:0] power_sum;
    reg [40:0] power_prev;

    wire [30:0] power_term = bin_pipe[4] ? square_i : square_q;

    // Sum the block's own Pdd, one square a cycle
    always @(posedge clk) begin
        if (avg_start) begin
            power_sum <= 41'd0;
        end else if (average_mode & (bin_pipe[4] | bin_pipe[5])) begin
            power_sum <= power_sum + {10'd0, power_term};
        end
    end

    reg [7:0] gain_prev;

    wire gain_same = gain_prev == gain;
    wire power_rise = {2'd0, power_sum} > {power_prev, 2'd0};

    // Compare with four times the previous power as the pass ends, then keep this power
    // and its gain. A gain step alone can raise the power more than four times, so only
    // blocks at the same gain compare. Every memory clear zeroes both.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_prev <= 41'd0;
            gain_prev <= 8'd0;
            power_fail <= 1'b0;
        end else if (mem_clear) begin
            power_prev <= 41'd0;
            gain_prev <= 8'd0;
            power_fail <= 1'b0;
        end else if (avg_done) begin
            power_prev <= power_sum;
            gain_prev <= gain;
            power_fail <= (power_prev != 41'd0) & gain_same & power_rise;
        end
    end

    // Smoothed auto-spectrum and level

    // The window sum of bin 0 takes bins 496 to 511 and 0 to 15 as the averaging writes them.
    // In the divide it then slides one bin per bin, adding Sdd(k + 16) and taking off
    // Sdd(k - 16), so it reads W(k) in the cycle that it adds Sdd(k + 16). Every W fits
    // 37 bits, so the sum between the add and the subtract may wrap.
    reg [36:0] window_sum;
    reg [31:0] bin_mean;
    reg [31:0] level;
    reg [31:0] level_divisor;

    wire [31:0] window_operand = average_mode ? term : as_rdata;
    wire window_add = average_mode ? (term_valid & term_edge) : bin_pipe[2];
    wire window_subtract = ~average_mode & bin_pipe[3];
    wire [31:0] mean_all = auto_sum[40:9];

    always @(posedge clk) begin
        if (avg_start) begin
            window_sum <= 37'd0;
        end else if (window_add) begin
            window_sum <= window_sum + {5'd0, window_operand};
        end else if (window_subtract) begin
            window_sum <= window_sum - {5'd0, window_operand};
        end
    end

    // M(k) = W(k) >>> 5, held for the I and Q entries of the bin
    always @(posedge clk) begin
        if (~average_mode & bin_pipe[2]) begin
            bin_mean <= window_sum[36:5];
        end
    end

    // L = total >>> (9 + FLOOR), complete when avg_done rises, and max(L, 1)
    wire [31:0] level_next = mean_all >> floor_level;

    always @(posedge clk) begin
        if (avg_done) begin
            level <= level_next;
            level_divisor <= (level_next == 32'd0) ? 32'd1 : level_next;
        end
    end

    // Divide by the smoothed auto-spectrum held at the level, I and Q through one restoring
    // array on alternate cycles, each entry with its bin's divisor

    reg entry_marker;
    reg entry_negative;
    reg entry_counts;
    reg [31:0] entry_magnitude;
    reg [31:0] entry_divisor;

    wire [31:0] dividend = bin_pipe[4] ? cross_read[31:0] : cross_read[63:32];
    wire [31:0] dividend_negated = -dividend;

    // Mark the I entry of each bin
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_marker <= 1'b0;
        end else begin
            entry_marker <= ~average_mode & bin_pipe[3];
        end
    end

    // Magnitude, and the divisor max(M(k), L, 1). A bin counts where M(k) > L.
    wire bin_counts = bin_mean > level;

    always @(posedge clk) begin
        entry_negative <= dividend[31];
        entry_magnitude <= dividend[31] ? dividend_negated : dividend;
        entry_counts <= bin_counts;
        entry_divisor <= bin_counts ? bin_mean : level_divisor;
    end

    // Note whether any bin of the divide counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_counted <= 1'b0;
        end else if (div_start) begin
            div_counted <= 1'b0;
        end else if (entry_marker & entry_counts) begin
            div_counted <= 1'b1;
        end
    end

    // Step chains, stage 0 holds the overflow test and quotient bit 14
    reg [7:0] step_marker;
    wire [7*32-1:0] remainder_chain;
    wire [7*32-1:0] divisor_chain;
    wire [8*15-1:0] numerator_chain;
    wire [7:0] negative_chain;
    wire [7:0] overflow_chain;

    // Overflow when |Sxd| * 8 >= divisor * 32768
    reg [31:0] start_remainder;
    reg [31:0] start_divisor;
    reg [14:0] start_numerator;
    reg start_negative;
    reg start_overflow;

    wire [32:0] start_step = restoring_step({12'd0, entry_magnitude[31:12]}, entry_magnitude[11], entry_divisor);

    always @(posedge clk) begin
        start_remainder <= start_step[31:0];
        start_divisor <= entry_divisor;
        start_numerator <= {entry_magnitude[10:0], 3'd0, start_step[32]};
        start_negative <= entry_negative;
        start_overflow <= {12'd0, entry_magnitude[31:12]} >= entry_divisor;
    end

    assign remainder_chain[31:0] = start_remainder;
    assign divisor_chain[31:0] = start_divisor;
    assign numerator_chain[14:0] = start_numerator;
    assign negative_chain[0] = start_negative;
    assign overflow_chain[0] = start_overflow;

    // Two quotient bits per stage, the last stage keeps only the quotient
    genvar stage;
    generate
        for (stage = 1; stage < 8; stage = stage + 1) begin : division
            reg [14:0] numerator;
            reg negative;
            reg overflow;

            wire [31:0] remainder_in = remainder_chain[(stage-1)*32 +: 32];
            wire [31:0] divisor_in = divisor_chain[(stage-1)*32 +: 32];
            wire [14:0] numerator_in = numerator_chain[(stage-1)*15 +: 15];
            wire [32:0] first_step = restoring_step(remainder_in, numerator_in[14], divisor_in);
            wire [32:0] second_step = restoring_step(first_step[31:0], numerator_in[13], divisor_in);

            always @(posedge clk) begin
                numerator <= {numerator_in[12:0], first_step[32], second_step[32]};
                negative <= negative_chain[stage-1];
                overflow <= overflow_chain[stage-1];
            end

            assign numerator_chain[stage*15 +: 15] = numerator;
            assign negative_chain[stage] = negative;
            assign overflow_chain[stage] = overflow;

            if (stage < 7) begin : carry
                reg [31:0] remainder;
                reg [31:0] divisor;

                always @(posedge clk) begin
                    remainder <= second_step[31:0];
                    divisor <= divisor_in;
                end

                assign remainder_chain[stage*32 +: 32] = remainder;
                assign divisor_chain[stage*32 +: 32] = divisor;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_marker <= 8'd0;
        end else begin
            step_marker <= {step_marker[6:0], entry_marker};
        end
    end

    // Sign and saturation
    reg [15:0] quotient_out;
    reg quotient_marker;
    reg quotient_second;
    reg [15:0] quotient_first;

    wire [15:0] quotient = {1'b0, numerator_chain[7*15 +: 15]};
    wire [15:0] quotient_negated = -quotient;

    always @(posedge clk) begin
        if (overflow_chain[7]) begin
            quotient_out <= negative_chain[7] ? 16'h8000 : 16'h7fff;
        end else begin
            quotient_out <= negative_chain[7] ? quotient_negated : quotient;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient_marker <= 1'b0;
            quotient_second <= 1'b0;
        end else begin
            quotient_marker <= step_marker[7];
            quotient_second <= quotient_marker;
        end
    end

    always @(posedge clk) begin
        if (quotient_marker) begin
            quotient_first <= quotient_out;
        end
    end

    // Estimate out, to the monitor and to the capture banks
    reg [8:0] estimate_bin;

    wire estimate_write = quotient_second;
    wire [31:0] estimate = {quotient_first, quotient_out};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_valid <= 1'b0;
            h_idx <= 9'd0;
            estimate_bin <= 9'd0;
        end else begin
            h_valid <= estimate_write;
            if (div_start) begin
                estimate_bin <= 9'd0;
            end else if (estimate_write) begin
                h_idx <= estimate_bin;
                estimate_bin <= estimate_bin + 9'd1;
            end
        end
    end

    // Divide phase end, after the write of the last estimate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_done <= 1'b0;
        end else begin
            div_done <= h_valid & (h_idx == 9'd511);
        end
    end

    // Tap load

    reg load_busy;
    reg load_reading;
    reg [5:0] load_index;
    reg [1:0] write_lane;
    reg [3:0] write_tap;
    reg [5:0] write_index;
    reg [N_LANES-1:0] tap_write;
    reg [7:0] tap_address;
    reg [31:0] tap_value;
    reg [5:0] tap_value_index;
    reg [16:0] peak_candidate;
    reg [5:0] peak_candidate_index;
    reg peak_valid;
    reg [16:0] peak_magnitude;
    reg [5:0] peak_index;

    wire [8:0] load_position = bit_reverse({3'd0, load_index});
    wire [31:0] tap_sample = write_index[0] ? tx_read : rx_read;
    wire load_quiet = ~load_reading & (load_pipe == 5'd0) & ~peak_valid;

    // Read h(k) at its bit-reversed position, one tap a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_reading <= 1'b0;
            load_index <= 6'd0;
        end else if (load_start) begin
            load_reading <= 1'b1;
            load_index <= 6'd0;
        end else if (load_reading) begin
            load_index <= load_index + 6'd1;
            if (load_index == LAST_TAP) begin
                load_reading <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pipe <= 5'd0;
        end else begin
            load_pipe <= {load_pipe[3:0], load_reading};
        end
    end

    // Tap position of the sample in the write stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lane <= 2'd0;
            write_tap <= 4'd0;
            write_index <= 6'd0;
        end else if (load_start) begin
            write_lane <= 2'd0;
            write_tap <= 4'd0;
            write_index <= 6'd0;
        end else if (load_pipe[3]) begin
            write_index <= write_index + 6'd1;
            if (write_tap == 4'd12) begin
                write_tap <= 4'd0;
                write_lane <= write_lane + 2'd1;
            end else begin
                write_tap <= write_tap + 4'd1;
            end
        end
    end

    // Write into the shadow page of the tap's lane
    wire [N_LANES-1:0] lane_select;

    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < N_LANES; lane_number = lane_number + 1) begin : lane_decode
            assign lane_select[lane_number] = (write_lane == lane_number);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_write <= {N_LANES{1'b0}};
            tap_address <= 8'd0;
        end else begin
            tap_write <= lane_select & {N_LANES{load_pipe[3]}};
            if (load_pipe[3]) begin
                tap_address <= {3'b000, ~tap_page, write_tap};
            end
        end
    end

    always @(posedge clk) begin
        if (load_pipe[3]) begin
            tap_value <= tap_sample;
            tap_value_index <= write_index;
        end
    end

    // Peak tap by |Ti| + |Tq|, the lowest index wins a tie
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= load_pipe[4];
        end
    end

    always @(posedge clk) begin
        if (load_pipe[4]) begin
            peak_candidate <= {1'b0, component_magnitude(tap_value[31:16])} + {1'b0, component_magnitude(tap_value[15:0])};
            peak_candidate_index <= tap_value_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_magnitude <= 17'd0;
            peak_index <= 6'd0;
        end else if (load_start) begin
            peak_magnitude <= 17'd0;
            peak_index <= 6'd0;
        end else if (peak_valid & (peak_candidate > peak_magnitude)) begin
            peak_magnitude <= peak_candidate;
            peak_index <= peak_candidate_index;
        end
    end

    // Load phase end, page swap and peak report
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_busy <= 1'b0;
            load_done <= 1'b0;
            tap_swap <= 1'b0;
            tap_peak <= 16'd0;
        end else begin
            load_done <= load_busy & load_quiet & ~load_start;
            tap_swap <= load_busy & load_quiet & ~load_start;
            if (load_start) begin
                load_busy <= 1'b1;
            end else if (load_quiet) begin
                load_busy <= 1'b0;
            end
            if (load_busy & load_quiet & ~load_start) begin
                tap_peak[15:8] <= (peak_magnitude[16:15] != 2'd0) ? 8'hff : peak_magnitude[14:7];
                tap_peak[7:6] <= 2'b00;
                tap_peak[5:0] <= peak_index;
            end
        end
    end

    // Capture bank host ports

    wire average_read = bin_read & average_mode;
    wire estimate_rx = estimate_write & ~estimate_bin[8];
    wire estimate_tx = estimate_write & estimate_bin[8];
    wire load_rx = load_reading & ~load_position[8];
    wire load_tx = load_reading & load_position[8];
    wire [8:0] average_position = bit_reverse(bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_host_rd <= 1'b0;
            rx_host_wr <= 1'b0;
            rx_host_idx <= 9'd0;
            tx_host_rd <= 1'b0;
            tx_host_wr <= 1'b0;
            tx_host_idx <= 9'd0;
        end else begin
            rx_host_rd <= average_read | load_rx;
            rx_host_wr <= take_sample | readout_valid | estimate_rx;
            tx_host_rd <= average_read | load_tx;
            tx_host_wr <= take_sample | estimate_tx;

            // Receive pair index
            if (take_sample) begin
                rx_host_idx <= capture_index;
            end else if (readout_valid) begin
                rx_host_idx <= {3'd0, readout_index};
            end else if (average_read) begin
                rx_host_idx <= average_position;
            end else if (estimate_rx) begin
                rx_host_idx <= {1'b0, estimate_bin[7:0]};
            end else if (load_rx) begin
                rx_host_idx <= {1'b0, load_position[7:0]};
            end

            // Output pair index
            if (take_sample) begin
                tx_host_idx <= capture_index;
            end else if (average_read) begin
                tx_host_idx <= average_position;
            end else if (estimate_tx) begin
                tx_host_idx <= {1'b0, estimate_bin[7:0]};
            end else if (load_tx) begin
                tx_host_idx <= {1'b0, load_position[7:0]};
            end
        end
    end

    // Zero-fill the receive pair while the output block is written
    always @(posedge clk) begin
        if (take_sample) begin
            rx_host_wdata <= 32'd0;
        end else if (readout_valid) begin
            rx_host_wdata <= corr_selected;
        end else if (estimate_write) begin
            rx_host_wdata <= estimate;
        end
        if (take_sample) begin
            tx_host_wdata <= d_lag;
        end else if (estimate_write) begin
            tx_host_wdata <= estimate;
        end
    end

    // Both write data registers hold every estimate, so the monitor takes one of them.
    assign h_data = tx_host_wdata;

    // Spectrum memories

    wire cross_write = average_mode & bin_pipe[4];
    wire auto_write = average_mode & bin_pipe[6];

    // Reads on even cycles and writes on odd cycles of an averaged bin. The divide reads
    // Sxd(k) and Sdd(k + 16) on the even cycle and Sdd(k - 16) on the odd one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_read_request <= 1'b0;
            cross_write_request <= 1'b0;
            cross_address <= 9'd0;
            auto_read_request <= 1'b0;
            auto_write_request <= 1'b0;
            auto_address <= 9'd0;
            cross_write_bin <= 9'd0;
            auto_write_bin <= 9'd0;
        end else begin
            cross_read_request <= bin_read;
            cross_write_request <= cross_write;
            auto_read_request <= bin_read | window_read;
            auto_write_request <= auto_write;
            if (bin_read) begin
                cross_address <= bin;
                auto_address <= average_mode ? bin : bin + 9'd16;
            end
            if (window_read) begin
                auto_address <= bin - 9'd16;
            end
            if (cross_write) begin
                cross_address <= cross_write_bin;
            end
            if (auto_write) begin
                auto_address <= auto_write_bin;
            end
            if (avg_start) begin
                cross_write_bin <= 9'd0;
                auto_write_bin <= 9'd0;
            end else begin
                if (cross_write) begin
                    cross_write_bin <= cross_write_bin + 9'd1;
                end
                if (auto_write) begin
                    auto_write_bin <= auto_write_bin + 9'd1;
                end
            end
        end
    end

    // Memory clear overrides the phase logic
    assign xs_rd_en = cross_read_request & ~mem_clear;
    assign xs_wr_en = cross_write_request | mem_clear;
    assign xs_addr = mem_clear ? clear_addr : cross_address;
    assign xs_wdata = mem_clear ? 64'd0 : cross_new;
    assign as_rd_en = auto_read_request & ~mem_clear;
    assign as_wr_en = auto_write_request | mem_clear;
    assign as_addr = mem_clear ? clear_addr : auto_address;
    assign as_wdata = mem_clear ? 32'd0 : auto_new;

    // Both pages of every tap bank lie in addresses 0 to 31
    wire tap_clear = mem_clear & (clear_addr[8:5] == 4'd0);
    assign tap_wr_en = tap_clear ? {N_LANES{1'b1}} : tap_write;
    assign tap_wr_addr = mem_clear ? {3'b000, clear_addr[4:0]} : tap_address;
    assign tap_wr_data = mem_clear ? 32'd0 : tap_value;

    // Averaging phase end

    wire bin_quiet = ~bin_reading & (bin_pipe == 7'd0) & ~cross_write_request & ~auto_write_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_busy <= 1'b0;
            avg_done <= 1'b0;
        end else begin
            avg_done <= average_busy & average_mode & bin_quiet & ~avg_start & ~div_start;
            if (avg_start) begin
                average_busy <= 1'b1;
            end else if (div_start) begin
                average_busy <= 1'b0;
            end else if (bin_quiet & average_mode) begin
                average_busy <= 1'b0;
            end
        end
    end

endmodule
