// Loop-gain monitor

module lgm (
    input wire clk,
    input wire gclk,
    input wire rst_n,
    input wire h_valid,
    input wire [8:0] h_idx,
    input wire [31:0] h_data,
    input wire div_start,
    input wire check_en,
    input wire power_fail,
    input wire mem_clear,
    input wire [8:0] clear_addr,
    output wire pv_rd_en,
    output wire pv_wr_en,
    output wire [8:0] pv_addr,
    output wire [31:0] pv_wdata,
    input wire [31:0] pv_rdata,
    input wire [15:0] margin,
    input wire [15:0] mute_th,
    input wire [7:0] gain_target,
    input wire [7:0] gain_min,
    input wire [7:0] gain_step,
    input wire [7:0] gain_backoff,
    input wire unmute,
    input wire force_mute,
    output reg muted,
    output wire [7:0] gain,
    output reg check_done,
    output reg check_fail,
    output reg mute_event
);

    // Previous estimate, read then written two cycles a bin

    reg prev_read;
    reg prev_write;
    reg [8:0] prev_address;
    reg [31:0] estimate;
    reg [31:0] estimate_held;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            prev_read <= 1'b0;
            prev_write <= 1'b0;
            prev_address <= 9'd0;
        end else begin
            prev_read <= h_valid;
            prev_write <= prev_read;
            if (h_valid) begin
                prev_address <= h_idx;
            end
        end
    end

    always @(posedge gclk) begin
        if (h_valid) begin
            estimate <= h_data;
        end
        if (prev_write) begin
            estimate_held <= estimate;
        end
    end

    // Memory clear overrides the bin traffic
    assign pv_rd_en = prev_read & ~mem_clear;
    assign pv_wr_en = prev_write | mem_clear;
    assign pv_addr = mem_clear ? clear_addr : prev_address;
    assign pv_wdata = mem_clear ? 32'd0 : estimate;

    // Largest change of estimate in the block

    reg [4:0] bin_pipe;
    reg [8:0] bins_seen;
    reg [6:0] last_pipe;
    reg [15:0] change_i;
    reg [15:0] change_q;
    reg [31:0] square_first;
    reg [31:0] square_second;
    reg [32:0] change_power;
    reg [32:0] change_max;

    wire bin_last = h_valid & (bins_seen == 9'd511);
    wire [16:0] rise_i = {estimate_held[31], estimate_held[31:16]} - {pv_rdata[31], pv_rdata[31:16]};
    wire [16:0] fall_i = {pv_rdata[31], pv_rdata[31:16]} - {estimate_held[31], estimate_held[31:16]};
    wire [16:0] rise_q = {estimate_held[15], estimate_held[15:0]} - {pv_rdata[15], pv_rdata[15:0]};
    wire [16:0] fall_q = {pv_rdata[15], pv_rdata[15:0]} - {estimate_held[15], estimate_held[15:0]};
    wire [15:0] square_input = bin_pipe[2] ? change_q : change_i;
    wire [31:0] square = square_input * square_input;

    // Stage markers, bin_pipe[n] set when a bin's difference is n cycles old
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bin_pipe <= 5'd0;
            last_pipe <= 7'd0;
            bins_seen <= 9'd0;
        end else begin
            bin_pipe <= {bin_pipe[3:0], prev_write};
            last_pipe <= {last_pipe[5:0], bin_last};
            if (div_start) begin
                bins_seen <= 9'd0;
            end else if (h_valid) begin
                bins_seen <= bins_seen + 9'd1;
            end
        end
    end

    // |H - PREV| per component, at most 65535
    always @(posedge gclk) begin
        if (bin_pipe[0]) begin
            change_i <= rise_i[16] ? fall_i[15:0] : rise_i[15:0];
            change_q <= rise_q[16] ? fall_q[15:0] : rise_q[15:0];
        end
    end

    // m2 = dHi^2 + dHq^2, one square a cycle
    always @(posedge gclk) begin
        if (bin_pipe[1]) begin
            square_first <= square;
        end
        if (bin_pipe[2]) begin
            square_second <= square;
        end
        if (bin_pipe[3]) begin
            change_power <= {1'b0, square_first} + {1'b0, square_second};
        end
    end

    // The gain is constant over a block, so the largest m2 * G^2 is G^2 times the largest m2.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            change_max <= 33'd0;
        end else if (div_start) begin
            change_max <= 33'd0;
        end else if (bin_pipe[4] & (change_power > change_max)) begin
            change_max <= change_power;
        end
    end

    // Products by shift and add, 16 cycles each

    localparam [1:0] JOB_GAIN = 2'd0;
    localparam [1:0] JOB_MARGIN = 2'd1;
    localparam [1:0] JOB_MUTE = 2'd2;
    localparam [1:0] JOB_CHECK = 2'd3;

    reg [1:0] job;
    reg multiply_load;
    reg multiply_busy;
    reg multiply_finish;
    reg [3:0] multiply_count;
    reg [32:0] multiplicand;
    reg [32:0] product_high;
    reg [15:0] product_low;
    reg [15:0] gain_square;
    reg [31:0] margin_square;
    reg [31:0] mute_square;
    reg [32:0] operand_a;
    reg [15:0] operand_b;

    wire [33:0] product_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 34'd0);
    wire [48:0] product = {product_high, product_low};
    wire job_chains = (job == JOB_GAIN) | (job == JOB_MARGIN);

    // Operands of each job
    always @(*) begin
        case (job)
            JOB_GAIN: operand_a = {25'd0, gain};
            JOB_MARGIN: operand_a = {17'd0, margin};
            JOB_MUTE: operand_a = {17'd0, mute_th};
            default: operand_a = change_max;
        endcase
        case (job)
            JOB_GAIN: operand_b = {8'd0, gain};
            JOB_MARGIN: operand_b = margin;
            JOB_MUTE: operand_b = mute_th;
            default: operand_b = gain_square;
        endcase
    end

    // Square the gain and both limits at the start of the phase, and weigh the largest m2 at its end
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            job <= JOB_GAIN;
            multiply_load <= 1'b0;
            multiply_busy <= 1'b0;
            multiply_finish <= 1'b0;
            multiply_count <= 4'd0;
        end else begin
            multiply_load <= div_start | last_pipe[6] | (multiply_finish & job_chains);
            multiply_finish <= multiply_busy & (multiply_count == 4'd15);
            if (div_start) begin
                job <= JOB_GAIN;
            end else if (last_pipe[6]) begin
                job <= JOB_CHECK;
            end else if (multiply_finish & job_chains) begin
                job <= job + 2'd1;
            end
            if (multiply_load) begin
                multiply_busy <= 1'b1;
                multiply_count <= 4'd0;
            end else if (multiply_busy) begin
                multiply_count <= multiply_count + 4'd1;
                if (multiply_count == 4'd15) begin
                    multiply_busy <= 1'b0;
                end
            end
        end
    end

    always @(posedge gclk) begin
        if (multiply_load) begin
            multiplicand <= operand_a;
            product_high <= 33'd0;
            product_low <= operand_b;
        end else if (multiply_busy) begin
            product_high <= product_sum[33:1];
            product_low <= {product_sum[0], product_low[15:1]};
        end
    end

    always @(posedge gclk) begin
        if (multiply_finish & (job == JOB_GAIN)) begin
            gain_square <= product[15:0];
        end
        if (multiply_finish & (job == JOB_MARGIN)) begin
            margin_square <= product[31:0];
        end
        if (multiply_finish & (job == JOB_MUTE)) begin
            mute_square <= product[31:0];
        end
    end

    // Check against the limits

    reg check_toggle;
    reg fail_level;
    reg mute_level;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_toggle <= 1'b0;
            fail_level <= 1'b0;
            mute_level <= 1'b0;
        end else if (multiply_finish & (job == JOB_CHECK)) begin
            check_toggle <= ~check_toggle;
            fail_level <= (product > {7'd0, margin_square, 10'd0}) | power_fail;
            mute_level <= product > {7'd0, mute_square, 10'd0};
        end
    end

    // Gain and mute state on the free-running clock

    reg check_seen;
    reg gain_at_min;
    reg [7:0] gain_value;

    // A toggle, unlike a pulse, is not repeated when the datapath clock stops after it.
    wire check_ready = check_toggle ^ check_seen;
    wire [8:0] gain_raised = {1'b0, gain} + {1'b0, gain_step};
    wire [8:0] gain_lowered = {1'b0, gain} - {1'b0, gain_backoff};
    wire raise_limited = gain_raised > {1'b0, gain_target};
    wire below_min = gain_lowered[8] | (gain_lowered[7:0] < gain_min);
    wire check_mutes = mute_level | (fail_level & below_min);
    wire decide = check_ready & check_en & ~force_mute;
    wire check_mute = decide & check_mutes;

    assign gain = gain_at_min ? gain_min : gain_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_seen <= 1'b0;
        end else begin
            check_seen <= check_toggle;
        end
    end

    // A check that mutes wins over an unmute in the same cycle. A check that finds the
    // transmitter muted leaves the gain at its minimum.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            muted <= 1'b1;
            gain_at_min <= 1'b1;
            gain_value <= 8'd0;
        end else if (force_mute | check_mute) begin
            muted <= 1'b1;
            gain_at_min <= 1'b1;
        end else if (unmute & muted) begin
            muted <= 1'b0;
            gain_at_min <= 1'b1;
        end else if (decide & ~muted) begin
            if (fail_level) begin
                gain_at_min <= 1'b0;
                gain_value <= gain_lowered[7:0];
            end else begin
                gain_at_min <= 1'b0;
                gain_value <= raise_limited ? gain_target : gain_raised[7:0];
            end
        end
    end

    // Check pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_done <= 1'b0;
            check_fail <= 1'b0;
            mute_event <= 1'b0;
        end else begin
            check_done <= check_ready;
            check_fail <= check_ready & check_en & (fail_level | mute_level);
            mute_event <= check_mute & (~muted | unmute);
        end
    end

endmodule
