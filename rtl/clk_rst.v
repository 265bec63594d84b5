// Clocks, resets and root clock gates

module clk_rst #(
    parameter N_LANES = 3
) (
    input  wire               clk,
    input  wire               adc_clk,
    input  wire               spi_sclk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               scan_en,
    input  wire               core_reset,
    input  wire               conv_reset,
    input  wire               conv_quiet,
    output wire               clk_core,
    output wire               clk_sample,
    output wire               clk_spi,
    output wire               rst_cfg_n,
    output wire               rst_core_n,
    output wire               conv_hold,
    output wire               rst_sample_n,
    output wire               rst_fifo_sample_n,
    output wire               rst_spi_n,
    input  wire               en_lane,
    input  wire               en_xform,
    input  wire               en_spec,
    input  wire               en_lgm,
    input  wire               en_mbist,
    input  wire [N_LANES+6:0] en_sram,
    output wire [N_LANES-1:0] gclk_lane,
    output wire               gclk_xform,
    output wire               gclk_spec,
    output wire               gclk_lgm,
    output wire               gclk_mbist,
    output wire [N_LANES+6:0] gclk_sram
);

    wire core_request;
    wire conv_request;
    wire quiet_request;
    wire core_assert_n;
    wire fifo_assert_n;
    wire sample_assert_n;
    wire cfg_sync_n;
    wire core_sync_n;
    wire sample_sync_n;
    wire fifo_sample_sync_n;
    wire spi_sync_n;

    // Clock sources
    assign clk_core = clk;

    cell_clkmux u_mux_sample (
        .A0(adc_clk),
        .A1(clk),
        .S(test_mode),
        .X(clk_sample)
    );

    cell_clkmux u_mux_spi (
        .A0(spi_sclk),
        .A1(clk),
        .S(test_mode),
        .X(clk_spi)
    );

    // Block the register resets in test mode
    assign core_request = core_reset & ~test_mode;
    assign conv_request = conv_reset & ~test_mode;
    assign quiet_request = conv_quiet & ~test_mode;

    // Combine the sources of each reset
    // conv_reset reaches the converter sides of both FIFOs through the core, which raises
    // conv_quiet once it has stopped taking slots and clears its own FIFO pointers meanwhile.
    // So the pointers are only reset while no slot can start.
    assign core_assert_n = rst_n & ~core_request;
    assign fifo_assert_n = rst_n & ~core_request & ~quiet_request;
    assign sample_assert_n = rst_n & ~conv_request;

    // Reset synchronizers
    cell_sync u_sync_cfg (
        .clk(clk_core),
        .rst_n(rst_n),
        .d(1'b1),
        .q(cfg_sync_n)
    );

    cell_sync u_sync_core (
        .clk(clk_core),
        .rst_n(core_assert_n),
        .d(1'b1),
        .q(core_sync_n)
    );

    // Bring conv_reset into the core as a level, which holds off slot starts
    cell_sync u_sync_conv (
        .clk(clk_core),
        .rst_n(rst_cfg_n),
        .d(conv_request),
        .q(conv_hold)
    );

    cell_sync u_sync_sample (
        .clk(clk_sample),
        .rst_n(sample_assert_n),
        .d(1'b1),
        .q(sample_sync_n)
    );

    cell_sync u_sync_fifo_sample (
        .clk(clk_sample),
        .rst_n(fifo_assert_n),
        .d(1'b1),
        .q(fifo_sample_sync_n)
    );

    // Release the SPI domain after two edges of its own clock
    cell_sync u_sync_spi (
        .clk(clk_spi),
        .rst_n(rst_n),
        .d(1'b1),
        .q(spi_sync_n)
    );

    // Take every reset straight from the pin in test mode. A kit mux keeps synthesis from merging
    // rst_n into the functional reset trees, which must see only the synchronized release.
    cell_clkmux u_bypass_cfg (
        .A0(cfg_sync_n),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_cfg_n)
    );

    cell_clkmux u_bypass_core (
        .A0(core_sync_n),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_core_n)
    );

    cell_clkmux u_bypass_sample (
        .A0(sample_sync_n),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_sample_n)
    );

    cell_clkmux u_bypass_fifo_sample (
        .A0(fifo_sample_sync_n),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_fifo_sample_n)
    );

    cell_clkmux u_bypass_spi (
        .A0(spi_sync_n),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_spi_n)
    );

    // Root clock gates
    genvar index;

    generate
        for (index = 0; index < N_LANES; index = index + 1) begin : g_lane
            cell_icg u_icg (
                .CLK(clk_core),
                .EN(en_lane),
                .SE(scan_en),
                .GCLK(gclk_lane[index])
            );
        end
    endgenerate

    cell_icg u_icg_xform (
        .CLK(clk_core),
        .EN(en_xform),
        .SE(scan_en),
        .GCLK(gclk_xform)
    );

    cell_icg u_icg_spec (
        .CLK(clk_core),
        .EN(en_spec),
        .SE(scan_en),
        .GCLK(gclk_spec)
    );

    cell_icg u_icg_lgm (
        .CLK(clk_core),
        .EN(en_lgm),
        .SE(scan_en),
        .GCLK(gclk_lgm)
    );

    cell_icg u_icg_mbist (
        .CLK(clk_core),
        .EN(en_mbist),
        .SE(scan_en),
        .GCLK(gclk_mbist)
    );

    generate
        for (index = 0; index < N_LANES + 7; index = index + 1) begin : g_sram
            cell_icg u_icg (
                .CLK(clk_core),
                .EN(en_sram[index]),
                .SE(scan_en),
                .GCLK(gclk_sram[index])
            );
        end
    endgenerate

endmodule
