// Muted standby testbench

// Lane count of the level, two unless the build defines another
`ifndef PETUNIA_LANES
`define PETUNIA_LANES 2
`endif
`timescale 1ns/1ps

module idle_tb;

    // Registers and fields
    localparam int REG_ID = 'h00;
    localparam int REG_CTRL = 'h01;
    localparam int REG_CMD = 'h02;
    localparam int REG_STATUS = 'h03;
    localparam int REG_AVG_SHIFT = 'h08;
    localparam int REG_MUTE_TH = 'h0F;
    localparam int CHIP_ID = 'h5040 + `PETUNIA_LANES;
    localparam int CTRL_TRACK = 1;
    localparam int CMD_UNMUTE = 1;
    localparam int ST_MUTED = 'h001;
    localparam int ST_TAPS_VALID = 'h002;
    localparam int ST_STANDBY = 'h080;
    localparam int ST_CLEAR_BUSY = 'h800;

    // Clocks
    localparam real SAMPLE_PERIOD = 109.409;
    localparam real SPI_HALF = 50.0;
    localparam real ADC_SKEW = 10.0;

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
    real core_period = 8.333;
    real idle_start = 200000.0;
    real idle_end = 250000.0;
    int seed = 1;
    int errors = 0;
    bit in_window = 1'b0;

    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) begin
            core_period = text.atoreal();
        end
        if ($value$plusargs("idle_start_ns=%s", text)) begin
            idle_start = text.atoreal();
        end
        if ($value$plusargs("idle_end_ns=%s", text)) begin
            idle_end = text.atoreal();
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        $timeformat(-9, 1, " ns", 12);
        void'($urandom(seed));
        $display("RUN idle core_period=%.3f ns window %.0f to %.0f ns", core_period, idle_start, idle_end);
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR %t: %s", $time, message);
    endtask

    // Core and sample clocks
    always begin
        #(core_period / 2.0);
        clk = ~clk;
    end

    always begin
        #(SAMPLE_PERIOD / 2.0);
        adc_clk = ~adc_clk;
    end

    // Full-scale random ADC words, I ahead of each rising edge and Q ahead of each falling edge
    always @(adc_clk) begin
        #(ADC_SKEW);
        adc_data <= 12'($urandom);
    end

    // SPI master, mode 0, 10 MHz
    task automatic spi_transfer(input int bits, input logic [31:0] word, output logic [31:0] received);
        received = 32'd0;
        spi_cs_n = 1'b0;
        for (int b = 0; b < bits; b++) begin
            spi_mosi = word[bits - 1 - b];
            #(SPI_HALF);
            received = {received[30:0], spi_miso};
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(150.0);
    endtask

    task automatic reg_write(input int address, input int value);
        logic [31:0] received;
        spi_transfer(24, {8'h00, 1'b0, 7'(address), 16'(value)}, received);
    endtask

    task automatic reg_read(input int address, output int value);
        logic [31:0] received;
        spi_transfer(32, {1'b1, 7'(address), 24'h000000}, received);
        value = int'(received[15:0]);
    endtask

    // Poll STATUS every 2 us until the masked bits match
    task automatic wait_status(input int mask, input int want, input real timeout_us, input string what, output int value);
        real limit;
        limit = $realtime + timeout_us * 1000.0;
        reg_read(REG_STATUS, value);
        while ((value & mask) != want && $realtime < limit) begin
            #(2000.0);
            reg_read(REG_STATUS, value);
        end
        if ((value & mask) != want) begin
            fail($sformatf("%s: STATUS 0x%03h after %.0f us", what, value, timeout_us));
        end
    endtask

    // Watch the status pins, which must hold still in standby
    always @(mute or irq or spi_miso) begin
        if (in_window) begin
            fail($sformatf("mute %b irq %b spi_miso %b changed in standby", mute, irq, spi_miso));
        end
    end

    // Reset, unmute, track one block, mute by its check, then hold standby over the window
    initial begin
        int value;
        logic [31:0] received;
        #(1.0);
        rst_n = 1'b0;
        repeat (4) @(posedge adc_clk);
        rst_n = 1'b1;
        repeat (3) @(posedge adc_clk);
        spi_transfer(8, 32'd0, received);
        reg_read(REG_ID, value);
        if (value != CHIP_ID) begin
            fail($sformatf("ID 0x%04h", value));
        end
        wait_status(ST_CLEAR_BUSY, 0, 50.0, "memory clear after rst_n", value);
        $display("INFO %t: memory clear done, STATUS 0x%03h", $time, value);

        // A check against a zero threshold mutes at the first block, which has no warm-up with
        // no averaging memory
        reg_write(REG_AVG_SHIFT, 0);
        reg_write(REG_MUTE_TH, 0);
        reg_write(REG_CMD, CMD_UNMUTE);
        wait_status(ST_MUTED, 0, 10.0, "unmute", value);
        reg_write(REG_CTRL, CTRL_TRACK);
        $display("INFO %t: unmuted and tracking", $time);
        wait_status(ST_MUTED, ST_MUTED, 300.0, "mute by the first check", value);
        $display("INFO %t: muted by the first check, STATUS 0x%03h", $time, value);
        wait_status(ST_STANDBY | ST_MUTED | ST_TAPS_VALID, ST_STANDBY | ST_MUTED | ST_TAPS_VALID, 100.0,
                    "standby with the taps of the muting block", value);
        $display("INFO %t: standby, STATUS 0x%03h", $time, value);
        if ($realtime > idle_start) begin
            fail($sformatf("standby reached at %.0f ns, after the window start %.0f ns", $realtime, idle_start));
        end
        if (mute !== 1'b1) begin
            fail("mute pin low in standby");
        end

        // Window with the converters running and no SPI frame
        if ($realtime < idle_start) begin
            #(idle_start - $realtime);
        end
        in_window = 1'b1;
        $display("FIGURE idle_start_ns %.0f", idle_start);
        #(idle_end - idle_start);
        in_window = 1'b0;
        $display("FIGURE idle_end_ns %.0f", idle_end);
        if (errors == 0) begin
            $display("IDLE PASS");
        end else begin
            $display("IDLE FAIL");
        end
        $finish;
    end

endmodule
