// Cancellation lane

module lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot_start,
    input  wire [3:0]  slot_cycle,
    input  wire [31:0] d_base,
    input  wire [31:0] hp,
    output wire [31:0] d_tail,
    output wire [37:0] sum_i,
    output wire [37:0] sum_q,
    input  wire        tap_swap,
    output reg         page,
    input  wire        corr_run,
    input  wire        corr_first,
    input  wire [3:0]  corr_idx,
    output wire [31:0] corr_data,
    output wire        tap_rd_en,
    output wire [7:0]  tap_rd_addr,
    input  wire [31:0] tap_rd_data
);

    // Scale an accumulator by 2^-14 and clamp it to 16 bits
    function [15:0] saturate_lag;
        input [33:0] value;
        begin
            if ((value[33:29] != 5'h00) && (value[33:29] != 5'h1f)) begin
                saturate_lag = value[33] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate_lag = value[29:14];
            end
        end
    endfunction

    // Delay line
    // Outputs are multiples of 16, so an entry keeps the 12 upper bits of each component.
    reg  [13*24-1:0] line;
    wire [16*24-1:0] entries;
    wire [23:0]      line_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line <= {13*24{1'b0}};
        end else if (slot_start) begin
            line <= {line[12*24-1:0], d_base[31:20], d_base[15:4]};
        end
    end

    assign entries = {72'd0, line[12*24-1:0], d_base[31:20], d_base[15:4]};
    assign line_tail = line[13*24-1:12*24];
    assign d_tail = {line_tail[23:12], 4'd0, line_tail[11:0], 4'd0};

    // Active page, switched at the slot boundary after a swap request
    reg  swap_pending;
    wire page_now;

    assign page_now = page ^ (slot_start & swap_pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page <= 1'b0;
            swap_pending <= 1'b0;
        end else begin
            page <= page_now;
            if (slot_start) begin
                swap_pending <= tap_swap;
            end else if (tap_swap) begin
                swap_pending <= 1'b1;
            end
        end
    end

    // Tap reads, one per cycle of the slot
    assign tap_rd_en = (slot_cycle < 4'd13);
    assign tap_rd_addr = {3'b000, page_now, slot_cycle};

    // Correlator enables for this slot
    reg corr_slot_run;
    reg corr_slot_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_slot_run <= 1'b0;
            corr_slot_first <= 1'b0;
        end else if (slot_start) begin
            corr_slot_run <= corr_run;
            corr_slot_first <= corr_first;
        end
    end

    // Pipeline control
    reg       issue_valid;
    reg [3:0] issue_index;
    reg       operand_valid;
    reg [3:0] operand_index;
    reg       operand_corr;
    reg       operand_load;
    reg       pre_valid;
    reg       pre_first;
    reg       product_valid;
    reg       product_first;
    reg       corr_pre_valid;
    reg       corr_pre_load;
    reg [3:0] corr_pre_lag;
    reg       corr_product_valid;
    reg       corr_product_load;
    reg [3:0] corr_product_lag;
    reg       corr_term_valid;
    reg       corr_term_load;
    reg [3:0] corr_term_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            operand_valid <= 1'b0;
            operand_corr <= 1'b0;
            pre_valid <= 1'b0;
            product_valid <= 1'b0;
            corr_pre_valid <= 1'b0;
            corr_product_valid <= 1'b0;
            corr_term_valid <= 1'b0;
        end else begin
            issue_valid <= tap_rd_en;
            operand_valid <= issue_valid;
            operand_corr <= issue_valid & corr_slot_run;
            pre_valid <= operand_valid;
            product_valid <= pre_valid;
            corr_pre_valid <= operand_corr;
            corr_product_valid <= corr_pre_valid;
            corr_term_valid <= corr_product_valid;
        end
    end

    // Take lag 12 with tap 0 and lag m with tap m+1, so both read the same entry except lag 12
    always @(posedge clk) begin
        issue_index <= slot_cycle;
        operand_index <= issue_index;
        operand_load <= corr_slot_first;
        pre_first <= (operand_index == 4'd0);
        product_first <= pre_first;
        corr_pre_load <= operand_load;
        corr_pre_lag <= (operand_index == 4'd0) ? 4'd12 : operand_index - 4'd1;
        corr_product_load <= corr_pre_load;
        corr_product_lag <= corr_pre_lag;
        corr_term_load <= corr_product_load;
        corr_term_lag <= corr_product_lag;
    end

    // Select the entry for tap k
    reg  [23:0] operand;
    wire [23:0] corr_operand;

    always @(posedge clk) begin
        if (issue_valid) begin
            operand <= entries[issue_index*24 +: 24];
        end
    end

    assign corr_operand = (operand_index == 4'd0) ? line_tail : operand;

    // Pre-add the operands of the three-product complex multiplications
    wire [15:0] tap_i;
    wire [15:0] tap_q;
    reg  [15:0] tap_re;
    reg  [16:0] tap_sum;
    reg  [16:0] tap_difference;
    reg  [11:0] mac_re;
    reg  [11:0] mac_im;
    reg  [12:0] mac_sum;

    assign tap_i = tap_rd_data[31:16];
    assign tap_q = tap_rd_data[15:0];

    always @(posedge clk) begin
        if (operand_valid) begin
            tap_re <= tap_i;
            tap_sum <= {tap_i[15], tap_i} + {tap_q[15], tap_q};
            tap_difference <= {tap_q[15], tap_q} - {tap_i[15], tap_i};
            mac_re <= operand[23:12];
            mac_im <= operand[11:0];
            mac_sum <= {operand[23], operand[23:12]} + {operand[11], operand[11:0]};
        end
    end

    wire [15:0] hp_i;
    wire [15:0] hp_q;
    reg  [15:0] corr_hp_re;
    reg  [15:0] corr_hp_im;
    reg  [16:0] corr_hp_sum;
    reg  [11:0] corr_re;
    reg  [12:0] corr_sum;
    reg  [12:0] corr_difference;

    assign hp_i = hp[31:16];
    assign hp_q = hp[15:0];

    always @(posedge clk) begin
        if (operand_corr) begin
            corr_hp_re <= hp_i;
            corr_hp_im <= hp_q;
            corr_hp_sum <= {hp_i[15], hp_i} + {hp_q[15], hp_q};
            corr_re <= corr_operand[23:12];
            corr_sum <= {corr_operand[23], corr_operand[23:12]} + {corr_operand[11], corr_operand[11:0]};
            corr_difference <= {corr_operand[23], corr_operand[23:12]} - {corr_operand[11], corr_operand[11:0]};
        end
    end

    // Tap products
    // With t = tr + j ti and d = dr + j di: re = tr (dr + di) - di (tr + ti), im = tr (dr + di) + dr (ti - tr).
    reg [28:0] mac_common;
    reg [28:0] mac_cross_re;
    reg [28:0] mac_cross_im;

    always @(posedge clk) begin
        if (pre_valid) begin
            mac_common <= $signed(tap_re) * $signed(mac_sum);
            mac_cross_re <= $signed(mac_im) * $signed(tap_sum);
            mac_cross_im <= $signed(mac_re) * $signed(tap_difference);
        end
    end

    // Accumulate the estimate, loading on the first tap
    // The reset gives the first sample after a reset an estimate of zero, as no output precedes it.
    wire [31:0] term_i;
    wire [31:0] term_q;
    reg  [31:0] mac_acc_i;
    reg  [31:0] mac_acc_q;

    assign term_i = {{3{mac_common[28]}}, mac_common} - {{3{mac_cross_re[28]}}, mac_cross_re};
    assign term_q = {{3{mac_common[28]}}, mac_common} + {{3{mac_cross_im[28]}}, mac_cross_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_acc_i <= 32'd0;
            mac_acc_q <= 32'd0;
        end else if (product_valid) begin
            if (product_first) begin
                mac_acc_i <= term_i;
                mac_acc_q <= term_q;
            end else begin
                mac_acc_i <= mac_acc_i + term_i;
                mac_acc_q <= mac_acc_q + term_q;
            end
        end
    end

    // Restore the factor of 16 dropped from the delay line
    assign sum_i = {{2{mac_acc_i[31]}}, mac_acc_i, 4'd0};
    assign sum_q = {{2{mac_acc_q[31]}}, mac_acc_q, 4'd0};

    // Correlator products, received sample against the conjugate output
    // With h = hr + j hi: re = dr (hr + hi) - hi (dr - di), im = dr (hr + hi) - hr (dr + di).
    reg [28:0] corr_common;
    reg [28:0] corr_cross_re;
    reg [28:0] corr_cross_im;

    always @(posedge clk) begin
        if (corr_pre_valid) begin
            corr_common <= $signed(corr_re) * $signed(corr_hp_sum);
            corr_cross_re <= $signed(corr_hp_im) * $signed(corr_difference);
            corr_cross_im <= $signed(corr_hp_re) * $signed(corr_sum);
        end
    end

    // Scale each component by 2^-8, which is 2^-4 on the 12-bit entries
    wire [28:0] corr_product_re;
    wire [28:0] corr_product_im;
    reg  [24:0] corr_term_i;
    reg  [24:0] corr_term_q;

    assign corr_product_re = corr_common - corr_cross_re;
    assign corr_product_im = corr_common - corr_cross_im;

    always @(posedge clk) begin
        if (corr_product_valid) begin
            corr_term_i <= corr_product_re[28:4];
            corr_term_q <= corr_product_im[28:4];
        end
    end

    // Correlator accumulators, one per lag
    // The read port serves the accumulation while a lag is being added and the readout otherwise.
    wire [16*68-1:0] corr_words;
    assign corr_words[16*68-1:13*68] = 204'd0;
    wire [3:0]       corr_select;
    wire [67:0]      corr_word;
    wire [33:0]      corr_next_i;
    wire [33:0]      corr_next_q;

    assign corr_select = corr_term_valid ? corr_term_lag : corr_idx;
    assign corr_word = corr_words[corr_select*68 +: 68];

    assign corr_next_i = corr_term_load ? {{9{corr_term_i[24]}}, corr_term_i} : corr_word[67:34] + {{9{corr_term_i[24]}}, corr_term_i};
    assign corr_next_q = corr_term_load ? {{9{corr_term_q[24]}}, corr_term_q} : corr_word[33:0] + {{9{corr_term_q[24]}}, corr_term_q};

    genvar lag;

    generate
        for (lag = 0; lag < 13; lag = lag + 1) begin : g_corr
            reg [67:0] accumulator;

            always @(posedge clk) begin
                if (corr_term_valid && (corr_term_lag == lag)) begin
                    accumulator <= {corr_next_i, corr_next_q};
                end
            end

            assign corr_words[lag*68 +: 68] = accumulator;
        end
    endgenerate

    assign corr_data = {saturate_lag(corr_word[67:34]), saturate_lag(corr_word[33:0])};

endmodule
