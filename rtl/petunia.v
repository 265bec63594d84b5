// Petunia-ICS chip top

// Lane count of the level, two unless the build defines another
`ifndef PETUNIA_LANES
`define PETUNIA_LANES 2
`endif

module petunia (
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

    // Core side of the pads
    wire core_adc_clk;
    wire [11:0] core_adc_data;
    wire core_dac_clk;
    wire [11:0] core_dac_data;
    wire core_clk;
    wire core_rst_n;
    wire core_spi_sclk;
    wire core_spi_cs_n;
    wire core_spi_mosi;
    wire core_spi_miso;
    wire [3:0] core_scan_in;
    wire [3:0] core_scan_out;
    wire core_scan_en;
    wire core_test_mode;
    wire core_mute;
    wire core_irq;

    // West pads, ADC
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(core_adc_clk));
    sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(core_adc_data[0]));
    sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(core_adc_data[1]));
    sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(core_adc_data[2]));
    sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(core_adc_data[3]));
    sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(core_adc_data[4]));
    sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(core_adc_data[5]));
    sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(core_adc_data[6]));
    sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(core_adc_data[7]));
    sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(core_adc_data[8]));
    sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(core_adc_data[9]));
    sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(core_adc_data[10]));
    sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(core_adc_data[11]));

    // East pads, DAC
    sg13g2_IOPadOut16mA u_pad_dac_clk (.pad(dac_clk), .c2p(core_dac_clk));
    sg13g2_IOPadOut16mA u_pad_dac_data_0 (.pad(dac_data[0]), .c2p(core_dac_data[0]));
    sg13g2_IOPadOut16mA u_pad_dac_data_1 (.pad(dac_data[1]), .c2p(core_dac_data[1]));
    sg13g2_IOPadOut16mA u_pad_dac_data_2 (.pad(dac_data[2]), .c2p(core_dac_data[2]));
    sg13g2_IOPadOut16mA u_pad_dac_data_3 (.pad(dac_data[3]), .c2p(core_dac_data[3]));
    sg13g2_IOPadOut16mA u_pad_dac_data_4 (.pad(dac_data[4]), .c2p(core_dac_data[4]));
    sg13g2_IOPadOut16mA u_pad_dac_data_5 (.pad(dac_data[5]), .c2p(core_dac_data[5]));
    sg13g2_IOPadOut16mA u_pad_dac_data_6 (.pad(dac_data[6]), .c2p(core_dac_data[6]));
    sg13g2_IOPadOut16mA u_pad_dac_data_7 (.pad(dac_data[7]), .c2p(core_dac_data[7]));
    sg13g2_IOPadOut16mA u_pad_dac_data_8 (.pad(dac_data[8]), .c2p(core_dac_data[8]));
    sg13g2_IOPadOut16mA u_pad_dac_data_9 (.pad(dac_data[9]), .c2p(core_dac_data[9]));
    sg13g2_IOPadOut16mA u_pad_dac_data_10 (.pad(dac_data[10]), .c2p(core_dac_data[10]));
    sg13g2_IOPadOut16mA u_pad_dac_data_11 (.pad(dac_data[11]), .c2p(core_dac_data[11]));

    // North pads, clock, reset and SPI
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));

    // South pads, scan and status
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
    sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadOut16mA u_pad_mute (.pad(mute), .c2p(core_mute));
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));

    // Core supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

    // Pad ring supply pads
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    petunia_core #(
        .N_LANES(`PETUNIA_LANES)
    ) u_core (
        .adc_clk(core_adc_clk),
        .adc_data(core_adc_data),
        .dac_clk(core_dac_clk),
        .dac_data(core_dac_data),
        .clk(core_clk),
        .rst_n(core_rst_n),
        .spi_sclk(core_spi_sclk),
        .spi_cs_n(core_spi_cs_n),
        .spi_mosi(core_spi_mosi),
        .spi_miso(core_spi_miso),
        .scan_in(core_scan_in),
        .scan_out(core_scan_out),
        .scan_en(core_scan_en),
        .test_mode(core_test_mode),
        .mute(core_mute),
        .irq(core_irq)
    );

endmodule
