// ADC side of the converter interface

module conv_adc #(
    parameter N_LANES = 3
) (
    input  wire                  adc_clk_s,
    input  wire                  rst_fifo_sample_n,
    input  wire [11:0]           adc_data,
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  conv_hold,
    input  wire                  scan_en,
    input  wire [3:0]            dc_shift,
    input  wire [4:0]            delay,
    input  wire [7:0]            gain,
    input  wire                  muted,
    input  wire                  taps_valid,
    input  wire [N_LANES*38-1:0] lane_sum_i,
    input  wire [N_LANES*38-1:0] lane_sum_q,
    output reg                   slot_start,
    output reg  [3:0]            slot_cycle,
    output reg                   conv_quiet,
    output wire [31:0]           hp,
    output wire [31:0]           d_base,
    output wire [31:0]           d_lag,
    output reg  [3:0]            adc_wptr_gray_s,
    output reg                   dac_we,
    output reg  [3:0]            dac_widx,
    output reg  [23:0]           dac_wdata,
    output reg  [10:0]           level
);

    localparam IDLE_CYCLE = 4'd13;

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    function [15:0] saturate17;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate17 = value[16] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate17 = value[15:0];
            end
        end
    endfunction

    // Scale a lane total by 2^-15 and clamp it to 16 bits
    function [15:0] saturate_estimate;
        input [37:0] total;
        begin
            if ((total[37:30] != 8'h00) && (total[37:30] != 8'hff)) begin
                saturate_estimate = total[37] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate_estimate = total[30:15];
            end
        end
    endfunction

    // Scale a gain product by 2^-5 and clamp it to 16 bits
    function [15:0] saturate_output;
        input [24:0] product;
        begin
            if ((product[24:20] != 5'h00) && (product[24:20] != 5'h1f)) begin
                saturate_output = product[24] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate_output = product[20:5];
            end
        end
    endfunction

    // Take the magnitude of a 12-bit sample, 2047 at most
    function [10:0] magnitude;
        input [11:0] value;
        begin
            if (value == 12'h800) begin
                magnitude = 11'h7ff;
            end else if (value[11]) begin
                magnitude = ~value[10:0] + 11'd1;
            end else begin
                magnitude = value[10:0];
            end
        end
    endfunction

    // DDR capture
    // These registers have no reset, so the first entry after any reset is a whole sample.
    reg [11:0] capture_i;
    reg [11:0] capture_q;

    always @(posedge adc_clk_s) begin
        capture_i <= adc_data;
    end

    always @(negedge adc_clk_s) begin
        capture_q <= adc_data;
    end

    // ADC FIFO write side
    wire [3:0] write_index;
    wire [3:0] write_next;

    assign write_index = gray_to_binary(adc_wptr_gray_s);
    assign write_next = write_index + 4'd1;

    always @(posedge adc_clk_s or negedge rst_fifo_sample_n) begin
        if (!rst_fifo_sample_n) begin
            adc_wptr_gray_s <= 4'd0;
        end else begin
            adc_wptr_gray_s <= write_next ^ (write_next >> 1);
        end
    end

    wire [8*24-1:0] fifo_words;

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_fifo
            reg [23:0] word;

            always @(posedge adc_clk_s) begin
                if (write_index[2:0] == entry) begin
                    word <= {capture_i, capture_q};
                end
            end

            assign fifo_words[entry*24 +: 24] = word;
        end
    endgenerate

    // Write pointer into the core domain
    wire [3:0] write_gray_core;
    wire [3:0] write_core;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_wptr_sync
            cell_sync u_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(adc_wptr_gray_s[bit_index]),
                .q(write_gray_core[bit_index])
            );
        end
    endgenerate

    assign write_core = gray_to_binary(write_gray_core);

    // Slot timer
    reg  [3:0] read_pointer;
    wire [3:0] pending;
    wire       lagging;
    wire [3:0] read_index;
    wire       start_now;

    assign pending = write_core - read_pointer;
    assign start_now = (pending != 4'd0) && (slot_cycle >= 4'd12) && !conv_hold;

    // Jump to the newest sample when more than one waits, because the older ones
    // would reach the DAC FIFO after their read
    assign lagging = pending[3] | pending[2] | pending[1];
    assign read_index = lagging ? write_core - 4'd1 : read_pointer;

    // Choose the sample in the cycle that starts its slot
    // For two cycles after the core clock restarts, the synchronizer still shows the pointer
    // from before the stop, so a second look one cycle later could name another entry.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_start <= 1'b0;
            slot_cycle <= IDLE_CYCLE;
            read_pointer <= 4'd0;
        end else begin
            slot_start <= start_now;
            if (start_now) begin
                slot_cycle <= 4'd0;
                read_pointer <= read_index + 4'd1;
            end else if (slot_cycle != IDLE_CYCLE) begin
                slot_cycle <= slot_cycle + 4'd1;
            end else if (conv_hold) begin
                read_pointer <= write_core;
            end
        end
    end

    // Let conv_reset reach the FIFOs once the slot in progress has ended
    // While held, the read pointer follows the write pointer, so pairs that arrive meanwhile
    // and the pointer's return to zero are passed over without a slot.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            conv_quiet <= 1'b0;
        end else begin
            conv_quiet <= conv_hold && (slot_cycle == IDLE_CYCLE);
        end
    end

    // Slot clocks
    // Each stage of the slot's pipeline loads once a slot, in its own cycle, so it runs on a
    // clock gate that passes that cycle's edge alone: gclk_start as a slot starts, gclk_stage[N]
    // at the end of cycle N. Scan opens every gate.
    wire       gclk_start;
    wire [7:0] gclk_stage;

    cell_icg u_icg_start (
        .CLK(clk),
        .EN(start_now),
        .SE(scan_en),
        .GCLK(gclk_start)
    );

    genvar stage_index;

    generate
        for (stage_index = 0; stage_index < 8; stage_index = stage_index + 1) begin : g_stage
            cell_icg u_icg (
                .CLK(clk),
                .EN(stage_index == 0 ? slot_start : (slot_cycle == stage_index)),
                .SE(scan_en),
                .GCLK(gclk_stage[stage_index])
            );
        end
    endgenerate

    // Take the sample as its slot starts
    reg [23:0] sample_word;

    always @(posedge gclk_start) begin
        sample_word <= fifo_words[read_index[2:0]*24 +: 24];
    end

    // Name the DAC FIFO entry of this slot from its first cycle, so that the DAC side
    // can pass over skipped entries before the write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_widx <= 4'd0;
        end else if (start_now) begin
            dac_widx <= read_index;
        end else if (conv_quiet) begin
            dac_widx <= 4'd0;
        end
    end

    // DC removal
    wire [15:0] x_i;
    wire [15:0] x_q;
    reg  [31:0] dc_acc_i;
    reg  [31:0] dc_acc_q;
    reg  [15:0] hp_i;
    reg  [15:0] hp_q;
    reg  [32:0] dc_diff_i;
    reg  [32:0] dc_diff_q;
    wire [32:0] dc_shifted_i;
    wire [32:0] dc_shifted_q;
    reg  [28:0] dc_step_i;
    reg  [28:0] dc_step_q;

    assign x_i = {sample_word[23:12], 4'd0};
    assign x_q = {sample_word[11:0], 4'd0};

    always @(posedge gclk_stage[1] or negedge rst_n) begin
        if (!rst_n) begin
            hp_i <= 16'd0;
            hp_q <= 16'd0;
        end else begin
            hp_i <= saturate17({x_i[15], x_i} - {dc_acc_i[31], dc_acc_i[31:16]});
            hp_q <= saturate17({x_q[15], x_q} - {dc_acc_q[31], dc_acc_q[31:16]});
        end
    end

    assign hp = {hp_i, hp_q};

    // Keep 29 bits of the step, enough for the smallest shift of 4
    assign dc_shifted_i = $signed(dc_diff_i) >>> dc_shift;
    assign dc_shifted_q = $signed(dc_diff_q) >>> dc_shift;

    always @(posedge gclk_stage[1]) begin
        dc_diff_i <= {x_i[15], x_i, 16'd0} - {dc_acc_i[31], dc_acc_i};
        dc_diff_q <= {x_q[15], x_q, 16'd0} - {dc_acc_q[31], dc_acc_q};
    end

    always @(posedge gclk_stage[2]) begin
        dc_step_i <= dc_shifted_i[28:0];
        dc_step_q <= dc_shifted_q[28:0];
    end

    // Update the accumulator, which stays between the old value and the new sample
    always @(posedge gclk_stage[3] or negedge rst_n) begin
        if (!rst_n) begin
            dc_acc_i <= 32'd0;
            dc_acc_q <= 32'd0;
        end else begin
            dc_acc_i <= dc_acc_i + {{3{dc_step_i[28]}}, dc_step_i};
            dc_acc_q <= dc_acc_q + {{3{dc_step_q[28]}}, dc_step_q};
        end
    end

    // Level detect
    wire [10:0] magnitude_i;
    wire [10:0] magnitude_q;
    wire [10:0] sample_peak;
    wire [10:0] block_peak;
    reg  [10:0] running_peak;
    reg  [9:0]  level_count;

    assign magnitude_i = magnitude(sample_word[23:12]);
    assign magnitude_q = magnitude(sample_word[11:0]);
    assign sample_peak = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    assign block_peak = (sample_peak > running_peak) ? sample_peak : running_peak;

    always @(posedge gclk_stage[1] or negedge rst_n) begin
        if (!rst_n) begin
            running_peak <= 11'd0;
            level_count <= 10'd0;
            level <= 11'd0;
        end else begin
            level_count <= level_count + 10'd1;
            if (level_count == 10'd1023) begin
                level <= block_peak;
                running_peak <= 11'd0;
            end else begin
                running_peak <= block_peak;
            end
        end
    end

    // Estimate from the lanes
    reg [37:0] lane_total_i;
    reg [37:0] lane_total_q;
    reg [37:0] estimate_i;
    reg [37:0] estimate_q;

    integer lane;

    always @(*) begin
        lane_total_i = 38'd0;
        lane_total_q = 38'd0;
        for (lane = 0; lane < N_LANES; lane = lane + 1) begin
            lane_total_i = lane_total_i + lane_sum_i[lane*38 +: 38];
            lane_total_q = lane_total_q + lane_sum_q[lane*38 +: 38];
        end
    end

    // Take the lane sums in cycle 4, before the lanes load the first term of the next estimate
    always @(posedge gclk_stage[4]) begin
        estimate_i <= lane_total_i;
        estimate_q <= lane_total_q;
    end

    // Subtraction of the estimate
    wire [15:0] e16_i;
    wire [15:0] e16_q;
    reg  [15:0] residual_i;
    reg  [15:0] residual_q;

    assign e16_i = taps_valid ? saturate_estimate(estimate_i) : 16'd0;
    assign e16_q = taps_valid ? saturate_estimate(estimate_q) : 16'd0;

    always @(posedge gclk_stage[5]) begin
        residual_i <= saturate17({hp_i[15], hp_i} - {e16_i[15], e16_i});
        residual_q <= saturate17({hp_q[15], hp_q} - {e16_q[15], e16_q});
    end

    // Output gain
    reg  [24:0] product_i;
    reg  [24:0] product_q;
    wire [15:0] y_i;
    wire [15:0] y_q;

    always @(posedge gclk_stage[6]) begin
        product_i <= $signed(residual_i) * $signed({1'b0, gain});
        product_q <= $signed(residual_q) * $signed({1'b0, gain});
    end

    assign y_i = saturate_output(product_i);
    assign y_q = saturate_output(product_q);

    // DAC FIFO write, one entry every slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_we <= 1'b0;
        end else begin
            dac_we <= (slot_cycle == 4'd7);
        end
    end

    // Output history, newest first, for the bulk delay
    reg  [15*24-1:0] history;
    wire [16*24-1:0] history_all;

    always @(posedge gclk_stage[7] or negedge rst_n) begin
        if (!rst_n) begin
            dac_wdata <= 24'd0;
            history <= {15*24{1'b0}};
        end else begin
            if (muted) begin
                dac_wdata <= 24'd0;
            end else begin
                dac_wdata <= {y_i[15:4], y_q[15:4]};
            end
            history <= {history[14*24-1:0], dac_wdata};
        end
    end

    assign history_all = {history, dac_wdata};

    // Bulk delay
    wire [3:0]  base_select;
    reg  [23:0] base_word;
    reg  [23:0] lag_word;

    assign base_select = delay[3:0] - 4'd2;

    // Hand the lanes d(n+1-D) from the second cycle of slot n, when entry n-1 is the newest
    always @(posedge gclk_stage[0] or negedge rst_n) begin
        if (!rst_n) begin
            base_word <= 24'd0;
        end else begin
            base_word <= history_all[base_select*24 +: 24];
        end
    end

    always @(posedge gclk_start or negedge rst_n) begin
        if (!rst_n) begin
            lag_word <= 24'd0;
        end else begin
            lag_word <= base_word;
        end
    end

    assign d_base = {base_word[23:12], 4'd0, base_word[11:0], 4'd0};
    assign d_lag = {lag_word[23:12], 4'd0, lag_word[11:0], 4'd0};

endmodule
