// Petunia-ICS core

module petunia_core #(
    parameter N_LANES = 2
) (
    input wire adc_clk,
    input wire [11:0] adc_data,
    output wire dac_clk,
    output wire [11:0] dac_data,
    input wire clk,
    input wire rst_n,
    input wire spi_sclk,
    input wire spi_cs_n,
    input wire spi_mosi,
    output wire spi_miso,
    input wire [3:0] scan_in,
    output wire [3:0] scan_out,
    input wire scan_en,
    input wire test_mode,
    output wire mute,
    output wire irq
);

    localparam N_MEMORIES = N_LANES + 7;

    // Clocks and resets
    wire clk_core;
    wire clk_sample;
    wire clk_spi;
    wire rst_cfg_n;
    wire rst_core_n;
    wire conv_hold;
    wire conv_quiet;
    wire rst_sample_n;
    wire rst_fifo_sample_n;
    wire rst_spi_n;
    wire ctrl_core_reset;
    wire ctrl_conv_reset;

    // Root clock gates
    wire en_lane;
    wire en_xform;
    wire en_spec;
    wire en_lgm;
    wire en_mbist;
    wire [N_MEMORIES-1:0] en_sram;
    wire [N_LANES-1:0] gclk_lane;
    wire gclk_xform;
    wire gclk_spec;
    wire gclk_lgm;
    wire gclk_mbist;
    wire [N_MEMORIES-1:0] gclk_sram;

    // Configuration from the register file
    wire cfg_track_en;
    wire [4:0] cfg_delay;
    wire [3:0] cfg_dc_shift;
    wire [2:0] cfg_avg_shift;
    wire [3:0] cfg_floor;
    wire [7:0] cfg_gain_target;
    wire [7:0] cfg_gain_min;
    wire [7:0] cfg_gain_step;
    wire [7:0] cfg_gain_backoff;
    wire [15:0] cfg_margin;
    wire [15:0] cfg_mute_th;
    wire cmd_unmute;
    wire cmd_bist;
    wire delay_req;
    wire underrun_clear_tgl;
    wire irq_level;

    // Slot timing and datapath
    wire slot_start;
    wire [3:0] slot_cycle;
    wire [31:0] hp;
    wire [31:0] d_lag;
    wire [32*(N_LANES+1)-1:0] d_chain;
    wire [38*N_LANES-1:0] lane_sum_i;
    wire [38*N_LANES-1:0] lane_sum_q;
    wire [3:0] adc_wptr_gray;
    wire dac_we;
    wire [3:0] dac_widx;
    wire [23:0] dac_wdata;
    wire [10:0] level;
    wire underrun_s;

    // Status
    wire muted;
    wire [7:0] gain;
    wire taps_valid;
    wire standby;
    wire [2:0] phase;
    wire [15:0] blocks;
    wire [15:0] update_cycles;
    wire [7:0] slot_min;
    wire slot_min_clear;
    wire [15:0] tap_peak;
    wire check_done;
    wire check_fail;
    wire mute_event;
    wire force_mute;

    // Sequencer handshakes
    wire mem_clear;
    wire [8:0] clear_addr;
    wire [6:0] avg_block;
    wire check_en;
    wire cap_start;
    wire cap_done;
    wire avg_start;
    wire avg_done;
    wire div_start;
    wire div_done;
    wire div_counted;
    wire power_fail;
    wire load_start;
    wire load_done;
    wire xf_start;
    wire xf_inverse;
    wire xf_busy;
    wire xf_done;
    wire bist_start;
    wire bist_busy;
    wire bist_done;
    wire [N_MEMORIES-1:0] bist_fail_flags;

    // Memory BIST broadcast
    wire bist_en_cap;
    wire bist_en_spec;
    wire bist_en_tap;
    wire [8:0] bist_addr;
    wire bist_we;
    wire bist_re;
    wire bist_value;
    wire bist_cmp;
    wire bist_clear;
    wire [N_MEMORIES-1:0] bist_fail;

    // Lanes and tap banks
    wire corr_run;
    wire corr_first;
    wire [3:0] corr_idx;
    wire [32*N_LANES-1:0] corr_data;
    wire [N_LANES-1:0] tap_wr_en;
    wire [7:0] tap_wr_addr;
    wire [31:0] tap_wr_data;
    wire tap_swap;
    wire [N_LANES-1:0] tap_page;

    // Capture banks
    wire rx_e_rd_en;
    wire rx_e_wr_en;
    wire [7:0] rx_e_addr;
    wire [31:0] rx_e_wdata;
    wire [31:0] rx_e_rdata;
    wire rx_o_rd_en;
    wire rx_o_wr_en;
    wire [7:0] rx_o_addr;
    wire [31:0] rx_o_wdata;
    wire [31:0] rx_o_rdata;
    wire tx_e_rd_en;
    wire tx_e_wr_en;
    wire [7:0] tx_e_addr;
    wire [31:0] tx_e_wdata;
    wire [31:0] tx_e_rdata;
    wire tx_o_rd_en;
    wire tx_o_wr_en;
    wire [7:0] tx_o_addr;
    wire [31:0] tx_o_wdata;
    wire [31:0] tx_o_rdata;

    // Estimator access to the capture banks
    wire rx_host_rd;
    wire rx_host_wr;
    wire [8:0] rx_host_idx;
    wire [31:0] rx_host_wdata;
    wire [31:0] rx_host_rdata;
    wire tx_host_rd;
    wire tx_host_wr;
    wire [8:0] tx_host_idx;
    wire [31:0] tx_host_wdata;
    wire [31:0] tx_host_rdata;

    // Spectral memories
    wire xs_rd_en;
    wire xs_wr_en;
    wire [8:0] xs_addr;
    wire [63:0] xs_wdata;
    wire [63:0] xs_rdata;
    wire as_rd_en;
    wire as_wr_en;
    wire [8:0] as_addr;
    wire [31:0] as_wdata;
    wire [31:0] as_rdata;
    wire pv_rd_en;
    wire pv_wr_en;
    wire [8:0] pv_addr;
    wire [31:0] pv_wdata;
    wire [31:0] pv_rdata;

    // Estimate stream to the monitor
    wire h_valid;
    wire [8:0] h_idx;
    wire [31:0] h_data;

    // Scan chains are stitched after placement
    assign scan_out = 4'b0000;

    clk_rst #(
        .N_LANES(N_LANES)
    ) u_clk_rst (
        .clk(clk),
        .adc_clk(adc_clk),
        .spi_sclk(spi_sclk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .core_reset(ctrl_core_reset),
        .conv_reset(ctrl_conv_reset),
        .conv_quiet(conv_quiet),
        .clk_core(clk_core),
        .clk_sample(clk_sample),
        .clk_spi(clk_spi),
        .rst_cfg_n(rst_cfg_n),
        .rst_core_n(rst_core_n),
        .conv_hold(conv_hold),
        .rst_sample_n(rst_sample_n),
        .rst_fifo_sample_n(rst_fifo_sample_n),
        .rst_spi_n(rst_spi_n),
        .en_lane(en_lane),
        .en_xform(en_xform),
        .en_spec(en_spec),
        .en_lgm(en_lgm),
        .en_mbist(en_mbist),
        .en_sram(en_sram),
        .gclk_lane(gclk_lane),
        .gclk_xform(gclk_xform),
        .gclk_spec(gclk_spec),
        .gclk_lgm(gclk_lgm),
        .gclk_mbist(gclk_mbist),
        .gclk_sram(gclk_sram)
    );

    conv_adc #(
        .N_LANES(N_LANES)
    ) u_conv_adc (
        .adc_clk_s(clk_sample),
        .rst_fifo_sample_n(rst_fifo_sample_n),
        .adc_data(adc_data),
        .clk(clk_core),
        .rst_n(rst_core_n),
        .conv_hold(conv_hold),
        .scan_en(scan_en),
        .dc_shift(cfg_dc_shift),
        .delay(cfg_delay),
        .gain(gain),
        .muted(muted),
        .taps_valid(taps_valid),
        .lane_sum_i(lane_sum_i),
        .lane_sum_q(lane_sum_q),
        .slot_start(slot_start),
        .slot_cycle(slot_cycle),
        .conv_quiet(conv_quiet),
        .hp(hp),
        .d_base(d_chain[31:0]),
        .d_lag(d_lag),
        .adc_wptr_gray_s(adc_wptr_gray),
        .dac_we(dac_we),
        .dac_widx(dac_widx),
        .dac_wdata(dac_wdata),
        .level(level)
    );

    conv_dac u_conv_dac (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .conv_quiet(conv_quiet),
        .scan_en(scan_en),
        .dac_we(dac_we),
        .dac_widx(dac_widx),
        .dac_wdata(dac_wdata),
        .clk_s(clk_sample),
        .rst_sample_n(rst_sample_n),
        .rst_fifo_sample_n(rst_fifo_sample_n),
        .adc_wptr_gray_s(adc_wptr_gray),
        .mute_core(muted),
        .irq_core(irq_level),
        .underrun_clear_tgl(underrun_clear_tgl),
        .dac_clk(dac_clk),
        .dac_data(dac_data),
        .mute_out(mute),
        .irq_out(irq),
        .underrun_s(underrun_s)
    );

    // Cancellation lanes, each beside its tap bank
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < N_LANES; lane_index = lane_index + 1) begin : g_lane
            wire tap_rd_en;
            wire [7:0] tap_rd_addr;
            wire [31:0] tap_rd_data;

            lane u_lane (
                .clk(gclk_lane[lane_index]),
                .rst_n(rst_core_n),
                .slot_start(slot_start),
                .slot_cycle(slot_cycle),
                .d_base(d_chain[32*lane_index+31:32*lane_index]),
                .hp(hp),
                .d_tail(d_chain[32*lane_index+63:32*lane_index+32]),
                .sum_i(lane_sum_i[38*lane_index+37:38*lane_index]),
                .sum_q(lane_sum_q[38*lane_index+37:38*lane_index]),
                .tap_swap(tap_swap),
                .page(tap_page[lane_index]),
                .corr_run(corr_run),
                .corr_first(corr_first),
                .corr_idx(corr_idx),
                .corr_data(corr_data[32*lane_index+31:32*lane_index]),
                .tap_rd_en(tap_rd_en),
                .tap_rd_addr(tap_rd_addr),
                .tap_rd_data(tap_rd_data)
            );

            sram_2p_256x32 TAP (
                .clk(gclk_sram[7+lane_index]),
                .rst_n(rst_core_n),
                .rd_en(tap_rd_en),
                .rd_addr(tap_rd_addr),
                .rdata(tap_rd_data),
                .wr_en(tap_wr_en[lane_index]),
                .wr_addr(tap_wr_addr),
                .wdata(tap_wr_data),
                .bist_en(bist_en_tap),
                .bist_addr(bist_addr),
                .bist_we(bist_we),
                .bist_re(bist_re),
                .bist_value(bist_value),
                .bist_cmp(bist_cmp),
                .bist_clear(bist_clear),
                .fail(bist_fail[7+lane_index])
            );
        end
    endgenerate

    xform u_xform (
        .clk(gclk_xform),
        .rst_n(rst_core_n),
        .start(xf_start),
        .inverse(xf_inverse),
        .scale_rx(xf_inverse),
        .scale_tx(1'b1),
        .busy(xf_busy),
        .done(xf_done),
        .rx_e_rd_en(rx_e_rd_en),
        .rx_e_wr_en(rx_e_wr_en),
        .rx_e_addr(rx_e_addr),
        .rx_e_wdata(rx_e_wdata),
        .rx_e_rdata(rx_e_rdata),
        .rx_o_rd_en(rx_o_rd_en),
        .rx_o_wr_en(rx_o_wr_en),
        .rx_o_addr(rx_o_addr),
        .rx_o_wdata(rx_o_wdata),
        .rx_o_rdata(rx_o_rdata),
        .tx_e_rd_en(tx_e_rd_en),
        .tx_e_wr_en(tx_e_wr_en),
        .tx_e_addr(tx_e_addr),
        .tx_e_wdata(tx_e_wdata),
        .tx_e_rdata(tx_e_rdata),
        .tx_o_rd_en(tx_o_rd_en),
        .tx_o_wr_en(tx_o_wr_en),
        .tx_o_addr(tx_o_addr),
        .tx_o_wdata(tx_o_wdata),
        .tx_o_rdata(tx_o_rdata),
        .rx_host_rd(rx_host_rd),
        .rx_host_wr(rx_host_wr),
        .rx_host_idx(rx_host_idx),
        .rx_host_wdata(rx_host_wdata),
        .rx_host_rdata(rx_host_rdata),
        .tx_host_rd(tx_host_rd),
        .tx_host_wr(tx_host_wr),
        .tx_host_idx(tx_host_idx),
        .tx_host_wdata(tx_host_wdata),
        .tx_host_rdata(tx_host_rdata)
    );

    // Capture banks, the transform's working store
    sram_1p_256x32 CAP_RX_E (
        .clk(gclk_sram[0]),
        .rst_n(rst_core_n),
        .rd_en(rx_e_rd_en),
        .wr_en(rx_e_wr_en),
        .addr(rx_e_addr),
        .wdata(rx_e_wdata),
        .rdata(rx_e_rdata),
        .bist_en(bist_en_cap),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[0])
    );

    sram_1p_256x32 CAP_RX_O (
        .clk(gclk_sram[1]),
        .rst_n(rst_core_n),
        .rd_en(rx_o_rd_en),
        .wr_en(rx_o_wr_en),
        .addr(rx_o_addr),
        .wdata(rx_o_wdata),
        .rdata(rx_o_rdata),
        .bist_en(bist_en_cap),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[1])
    );

    sram_1p_256x32 CAP_TX_E (
        .clk(gclk_sram[2]),
        .rst_n(rst_core_n),
        .rd_en(tx_e_rd_en),
        .wr_en(tx_e_wr_en),
        .addr(tx_e_addr),
        .wdata(tx_e_wdata),
        .rdata(tx_e_rdata),
        .bist_en(bist_en_cap),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[2])
    );

    sram_1p_256x32 CAP_TX_O (
        .clk(gclk_sram[3]),
        .rst_n(rst_core_n),
        .rd_en(tx_o_rd_en),
        .wr_en(tx_o_wr_en),
        .addr(tx_o_addr),
        .wdata(tx_o_wdata),
        .rdata(tx_o_rdata),
        .bist_en(bist_en_cap),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[3])
    );

    spec #(
        .N_LANES(N_LANES)
    ) u_spec (
        .clk(gclk_spec),
        .rst_n(rst_core_n),
        .slot_start(slot_start),
        .d_lag(d_lag),
        .avg_shift(cfg_avg_shift),
        .floor(cfg_floor),
        .gain(gain),
        .mem_clear(mem_clear),
        .clear_addr(clear_addr),
        .cap_start(cap_start),
        .avg_start(avg_start),
        .div_start(div_start),
        .load_start(load_start),
        .avg_block(avg_block),
        .cap_done(cap_done),
        .avg_done(avg_done),
        .div_done(div_done),
        .load_done(load_done),
        .div_counted(div_counted),
        .power_fail(power_fail),
        .corr_run(corr_run),
        .corr_first(corr_first),
        .corr_idx(corr_idx),
        .corr_data(corr_data),
        .rx_host_rd(rx_host_rd),
        .rx_host_wr(rx_host_wr),
        .rx_host_idx(rx_host_idx),
        .rx_host_wdata(rx_host_wdata),
        .rx_host_rdata(rx_host_rdata),
        .tx_host_rd(tx_host_rd),
        .tx_host_wr(tx_host_wr),
        .tx_host_idx(tx_host_idx),
        .tx_host_wdata(tx_host_wdata),
        .tx_host_rdata(tx_host_rdata),
        .xs_rd_en(xs_rd_en),
        .xs_wr_en(xs_wr_en),
        .xs_addr(xs_addr),
        .xs_wdata(xs_wdata),
        .xs_rdata(xs_rdata),
        .as_rd_en(as_rd_en),
        .as_wr_en(as_wr_en),
        .as_addr(as_addr),
        .as_wdata(as_wdata),
        .as_rdata(as_rdata),
        .h_valid(h_valid),
        .h_idx(h_idx),
        .h_data(h_data),
        .tap_wr_en(tap_wr_en),
        .tap_wr_addr(tap_wr_addr),
        .tap_wr_data(tap_wr_data),
        .tap_page(tap_page[0]),
        .tap_swap(tap_swap),
        .tap_peak(tap_peak)
    );

    // Spectral memories
    sram_1p_512x64 XSPEC (
        .clk(gclk_sram[4]),
        .rst_n(rst_core_n),
        .rd_en(xs_rd_en),
        .wr_en(xs_wr_en),
        .addr(xs_addr),
        .wdata(xs_wdata),
        .rdata(xs_rdata),
        .bist_en(bist_en_spec),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[4])
    );

    sram_1p_512x32 ASPEC (
        .clk(gclk_sram[5]),
        .rst_n(rst_core_n),
        .rd_en(as_rd_en),
        .wr_en(as_wr_en),
        .addr(as_addr),
        .wdata(as_wdata),
        .rdata(as_rdata),
        .bist_en(bist_en_spec),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[5])
    );

    lgm u_lgm (
        .clk(clk_core),
        .gclk(gclk_lgm),
        .rst_n(rst_core_n),
        .h_valid(h_valid),
        .h_idx(h_idx),
        .h_data(h_data),
        .div_start(div_start),
        .check_en(check_en),
        .power_fail(power_fail),
        .mem_clear(mem_clear),
        .clear_addr(clear_addr),
        .pv_rd_en(pv_rd_en),
        .pv_wr_en(pv_wr_en),
        .pv_addr(pv_addr),
        .pv_wdata(pv_wdata),
        .pv_rdata(pv_rdata),
        .margin(cfg_margin),
        .mute_th(cfg_mute_th),
        .gain_target(cfg_gain_target),
        .gain_min(cfg_gain_min),
        .gain_step(cfg_gain_step),
        .gain_backoff(cfg_gain_backoff),
        .unmute(cmd_unmute),
        .force_mute(force_mute),
        .muted(muted),
        .gain(gain),
        .check_done(check_done),
        .check_fail(check_fail),
        .mute_event(mute_event)
    );

    // Previous estimate
    sram_1p_512x32 PREV (
        .clk(gclk_sram[6]),
        .rst_n(rst_core_n),
        .rd_en(pv_rd_en),
        .wr_en(pv_wr_en),
        .addr(pv_addr),
        .wdata(pv_wdata),
        .rdata(pv_rdata),
        .bist_en(bist_en_spec),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail[6])
    );

    seq #(
        .N_LANES(N_LANES)
    ) u_seq (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .slot_start(slot_start),
        .track_en(cfg_track_en),
        .bist_req(cmd_bist),
        .delay_req(delay_req),
        .muted(muted),
        .delay(cfg_delay),
        .avg_shift(cfg_avg_shift),
        .mem_clear(mem_clear),
        .clear_addr(clear_addr),
        .avg_block(avg_block),
        .check_en(check_en),
        .cap_start(cap_start),
        .cap_done(cap_done),
        .avg_start(avg_start),
        .avg_done(avg_done),
        .div_start(div_start),
        .div_done(div_done),
        .div_counted(div_counted),
        .check_done(check_done),
        .load_start(load_start),
        .load_done(load_done),
        .tap_swap(tap_swap),
        .xf_start(xf_start),
        .xf_inverse(xf_inverse),
        .xf_done(xf_done),
        .bist_start(bist_start),
        .bist_done(bist_done),
        .force_mute(force_mute),
        .phase(phase),
        .taps_valid(taps_valid),
        .standby(standby),
        .blocks(blocks),
        .update_cycles(update_cycles),
        .slot_min(slot_min),
        .slot_min_clear(slot_min_clear),
        .en_lane(en_lane),
        .en_xform(en_xform),
        .en_spec(en_spec),
        .en_lgm(en_lgm),
        .en_mbist(en_mbist),
        .en_sram(en_sram)
    );

    mbist #(
        .N_LANES(N_LANES)
    ) u_mbist (
        .clk(gclk_mbist),
        .rst_n(rst_core_n),
        .start(bist_start),
        .busy(bist_busy),
        .done(bist_done),
        .bist_en_cap(bist_en_cap),
        .bist_en_spec(bist_en_spec),
        .bist_en_tap(bist_en_tap),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_value(bist_value),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .fail(bist_fail),
        .fail_flags(bist_fail_flags)
    );

    spi_regs #(
        .N_LANES(N_LANES)
    ) u_spi_regs (
        .clk_spi(clk_spi),
        .rst_spi_n(rst_spi_n),
        .test_mode(test_mode),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .clk(clk_core),
        .rst_cfg_n(rst_cfg_n),
        .rst_core_n(rst_core_n),
        .core_reset(ctrl_core_reset),
        .conv_reset(ctrl_conv_reset),
        .track_en(cfg_track_en),
        .delay(cfg_delay),
        .dc_shift(cfg_dc_shift),
        .avg_shift(cfg_avg_shift),
        .floor(cfg_floor),
        .gain_target(cfg_gain_target),
        .gain_min(cfg_gain_min),
        .gain_step(cfg_gain_step),
        .gain_backoff(cfg_gain_backoff),
        .margin(cfg_margin),
        .mute_th(cfg_mute_th),
        .unmute(cmd_unmute),
        .bist_req(cmd_bist),
        .delay_req(delay_req),
        .underrun_clear_tgl(underrun_clear_tgl),
        .irq_level(irq_level),
        .underrun_s(underrun_s),
        .muted(muted),
        .taps_valid(taps_valid),
        .phase(phase),
        .standby(standby),
        .clear_busy(mem_clear),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail_flags(bist_fail_flags),
        .gain(gain),
        .level(level),
        .tap_peak(tap_peak),
        .blocks(blocks),
        .update_cycles(update_cycles),
        .slot_min(slot_min),
        .slot_min_clear(slot_min_clear),
        .check_fail(check_fail),
        .mute_event(mute_event)
    );

endmodule
