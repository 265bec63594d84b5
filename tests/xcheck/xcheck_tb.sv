// Unknown-output check after reset

// Lane count of the level, two unless the build defines another
`ifndef PETUNIA_LANES
`define PETUNIA_LANES 2
`endif
`timescale 1ns/1ps

module xcheck_tb;

    // Register map and fields in use
    localparam int REG_ID = 'h00;
    localparam int REG_CTRL = 'h01;
    localparam int REG_CMD = 'h02;
    localparam int REG_STATUS = 'h03;
    localparam int REG_IRQ_ENABLE = 'h05;
    localparam int CTRL_TRACK = 1;
    localparam int CTRL_CORE_RESET = 2;
    localparam int CTRL_CONV_RESET = 4;
    localparam int CMD_UNMUTE = 1;
    localparam int CMD_BIST_START = 2;
    localparam int CHIP_ID = 'h5040 + `PETUNIA_LANES;

    // Clocks
    localparam real CORE_PERIOD = 8.333;
    localparam real SAMPLE_PERIOD = 109.409;
    localparam real SPI_HALF = 50.0;

    // Pins
    logic adc_clk = 1'b0;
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

    int seed = 1;
    int errors = 0;
    int samples = 0;
    int unknown = 0;
    bit armed = 1'b0;
    string phase = "start";

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %t: %s", $time, message);
        end
    endtask

    // Clocks, free running from time 0
    always #(CORE_PERIOD / 2.0) clk = ~clk;
    always #(SAMPLE_PERIOD / 2.0) adc_clk = ~adc_clk;

    // ADC noise, I after the rising edge and Q after the falling edge
    always @(adc_clk) begin
        #(10.0);
        adc_data = 12'($urandom_range(0, 4095));
    end

    // Check the outputs at every change of an output and every core clock edge, from the first
    // assertion of rst_n on
    always @(mute or irq or spi_miso or dac_clk or dac_data or clk) begin
        if (armed) begin
            #(0.5);
            samples++;
            if ($isunknown({mute, irq, spi_miso, dac_clk, dac_data})) begin
                unknown++;
                fail($sformatf("in %s: mute %b irq %b spi_miso %b dac_clk %b dac_data %b", phase, mute, irq,
                               spi_miso, dac_clk, dac_data));
            end
        end
    end

    // SPI mode 0 frame: MOSI moves at the falling edge, MISO is sampled at the rising edge
    task automatic spi_frame(input int bits, input logic [31:0] word, output logic [31:0] received);
        received = 32'd0;
        spi_cs_n = 1'b0;
        for (int index = 0; index < bits; index++) begin
            spi_mosi = word[bits - 1 - index];
            #(SPI_HALF);
            received = {received[30:0], spi_miso};
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(200.0);
    endtask

    task automatic reg_write(input int address, input int value);
        logic [31:0] received;
        spi_frame(24, {8'h00, 1'b0, 7'(address), 16'(value)}, received);
    endtask

    task automatic reg_read(input int address, output int value);
        logic [31:0] received;
        spi_frame(32, {1'b1, 7'(address), 24'h000000}, received);
        value = int'(received[15:0]);
    endtask

    // Apply rst_n, release it, and wake the SPI logic with a dummy byte
    task automatic chip_reset(input real low_ns);
        logic [31:0] received;
        int value;
        phase = "rst_n";
        rst_n = 1'b0;
        armed = 1'b1;
        #(low_ns);
        rst_n = 1'b1;
        phase = "after rst_n";
        #(500.0);
        spi_frame(8, 32'd0, received);
        reg_read(REG_ID, value);
        if (value != CHIP_ID) begin
            fail($sformatf("ID reads 0x%04h, expected 0x%04h", value, CHIP_ID));
        end
    endtask

    task automatic run_for(input string name, input real microseconds);
        phase = name;
        $display("INFO %t: %s for %.0f us", $time, name, microseconds);
        #(microseconds * 1000.0);
    endtask

    initial begin
        int value;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 12);

        // Power-up reset, checked from its assertion on
        #(3.0);
        chip_reset(1000.0);
        $display("INFO %t: rst_n released, ID read", $time);
        reg_write(REG_IRQ_ENABLE, 'hF);
        run_for("memory clear", 10.0);

        // Unmuted tracking
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_write(REG_CTRL, CTRL_TRACK);
        run_for("tracking", 80.0);
        reg_read(REG_STATUS, value);
        $display("INFO %t: STATUS 0x%04h while tracking, mute %b", $time, value, mute);

        // Each soft reset alone, in mid-traffic
        reg_write(REG_CTRL, CTRL_TRACK | CTRL_CORE_RESET);
        run_for("core_reset", 5.0);
        reg_write(REG_CTRL, CTRL_TRACK);
        run_for("after core_reset", 15.0);
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_write(REG_CTRL, CTRL_TRACK | CTRL_CONV_RESET);
        run_for("conv_reset", 5.0);
        reg_write(REG_CTRL, CTRL_TRACK);
        run_for("after conv_reset", 15.0);

        // Memory test, which ends with the bist_done interrupt
        reg_write(REG_CTRL, 0);
        reg_write(REG_CMD, CMD_BIST_START);
        run_for("memory test", 150.0);
        $display("INFO %t: irq %b after the memory test", $time, irq);

        // rst_n in mid-traffic
        reg_write(REG_CMD, CMD_UNMUTE);
        reg_write(REG_CTRL, CTRL_TRACK);
        run_for("tracking again", 20.0);
        chip_reset(300.0);
        run_for("after the second rst_n", 10.0);

        $display("INFO %t: %0d output samples, %0d with an unknown bit, %0d errors", $time, samples, unknown, errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
