// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    // Shift clock of 20 MHz, and the stop at each hold
    localparam real PERIOD = 50.0;
    localparam int PAUSE_CYCLES = 20;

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
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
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

    // Chains traced from the netlist
    `include "scan_chains.vh"

    int seed = 1;
    int errors = 0;
    int checks = 0;
    bit shifting = 1'b0;
    int longest = 0;
    int total = 0;
    int hold_first = 0;
    int hold_second = 0;
    bit stream [CHAINS][];
    int compared [CHAINS];
    int mismatches [CHAINS];

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %t: %s", $time, message);
        end
    endtask

    // Watch every flop's reset while shifting
    always @(reset_nets) begin
        if (shifting && reset_nets !== {RESETS{1'b1}}) begin
            for (int index = 0; index < RESETS; index++) begin
                if (reset_nets[index] !== 1'b1) begin
                    fail($sformatf("reset net %s is %b during the shift", RESET_NAME[index], reset_nets[index]));
                end
            end
        end
    end

    // Value a held flop must show: synchronizer stages 0 and soft-reset bits 1 at the first
    // hold, the reverse at the second
    function automatic bit held_value(input int index, input bit second);
        return HELD_SOFT_RESET[index] ^ second;
    endfunction

    // Fill every chain with random bits, and set the bits that reach each held flop at the holds
    task automatic make_streams();
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
        end
        hold_first = longest;
        hold_second = 2 * longest;
        total = 3 * longest + 8;
        for (int chain = 0; chain < CHAINS; chain++) begin
            stream[chain] = new[total];
            for (int index = 0; index < total; index++) begin
                stream[chain][index] = $urandom_range(0, 1);
            end
        end
        for (int index = 0; index < HELD; index++) begin
            stream[HELD_CHAIN[index]][hold_first - 1 - HELD_POSITION[index]] = held_value(index, 1'b0) ^ HELD_INVERTED[index];
            stream[HELD_CHAIN[index]][hold_second - 1 - HELD_POSITION[index]] = held_value(index, 1'b1) ^ HELD_INVERTED[index];
        end
    endtask

    // Check the held flops, stop the clock, and check them again
    task automatic hold(input bit second);
        int wrong;
        for (int pass = 0; pass < 2; pass++) begin
            wrong = 0;
            for (int index = 0; index < HELD; index++) begin
                checks++;
                if (held_q[index] !== held_value(index, second)) begin
                    wrong++;
                    fail($sformatf("%s holds %b, expected %b", HELD_NAME[index], held_q[index], held_value(index, second)));
                end
            end
            $display("INFO %t: hold %0d %s the clock stop, %0d of %0d held flops wrong", $time, second + 1,
                     pass ? "after" : "before", wrong, HELD);
            if (pass == 0) begin
                #(PAUSE_CYCLES * PERIOD);
            end
        end
    endtask

    // Shift once, with the input applied after the falling edge and the outputs compared just
    // before the rising edge. A chain then delays its input by exactly its length while its
    // falling-edge flops lead it, and by less where one follows a rising-edge flop.
    task automatic shift(input int cycle);
        bit want;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = stream[chain][cycle];
        end
        #(PERIOD / 2.0 - 2.0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (cycle >= LENGTH[chain]) begin
                want = stream[chain][cycle - LENGTH[chain]] ^ OUTPUT_INVERTED[chain];
                compared[chain]++;
                checks++;
                if (scan_out[chain] !== want) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 5) begin
                        fail($sformatf("scan_out[%0d] is %b in cycle %0d, expected %b", chain, scan_out[chain], cycle, want));
                    end else begin
                        errors++;
                    end
                end
            end
        end
        #(2.0);
        clk = 1'b1;
        #(PERIOD / 2.0);
        clk = 1'b0;
        #(1.0);
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 12);
        make_streams();
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("INFO chain %0d: %0d flops", chain, LENGTH[chain]);
        end
        $display("INFO %0d synchronizer and soft-reset flops held, %0d reset nets watched, %0d shift cycles",
                 HELD, RESETS, total);

        // Reset in shift mode with the clock running
        #(1.0);
        rst_n = 1'b0;
        for (int cycle = 0; cycle < 4; cycle++) begin
            #(PERIOD / 2.0);
            clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
        end
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        #(PERIOD / 4.0);
        shifting = 1'b1;
        $display("INFO %t: reset released, shifting", $time);

        for (int cycle = 0; cycle < total; cycle++) begin
            if (cycle == hold_first || cycle == hold_second) begin
                hold(cycle == hold_second);
            end
            if (cycle % 1000 == 0) begin
                $display("INFO %t: cycle %0d of %0d, %0d errors", $time, cycle, total, errors);
            end
            shift(cycle);
        end
        shifting = 1'b0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("INFO chain %0d: %0d flops, %0d outputs compared, %0d wrong", chain, LENGTH[chain],
                     compared[chain], mismatches[chain]);
        end
        $display("INFO %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
