// DAC side of the converter interface

module conv_dac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        conv_quiet,
    input  wire        scan_en,
    input  wire        dac_we,
    input  wire [3:0]  dac_widx,
    input  wire [23:0] dac_wdata,
    input  wire        clk_s,
    input  wire        rst_sample_n,
    input  wire        rst_fifo_sample_n,
    input  wire [3:0]  adc_wptr_gray_s,
    input  wire        mute_core,
    input  wire        irq_core,
    input  wire        underrun_clear_tgl,
    output wire        dac_clk,
    output wire [11:0] dac_data,
    output wire        mute_out,
    output wire        irq_out,
    output reg         underrun_s
);

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    // DAC FIFO write side
    // The pointer moves by one entry a cycle, so the sample domain never sees a multi-bit
    // change, except for the return to 0 under conv_quiet, which holds that side in reset.
    // Entries that the core skipped are passed over from the slot's first cycle, each written
    // as zero and marked as not stored. Up to eight of them are passed before the slot's own
    // write at the end of cycle 8.
    reg  [3:0] write_gray;
    wire [3:0] write_count;
    wire [3:0] write_next;
    wire [3:0] write_ahead;
    wire       store;
    wire       pass_over;
    wire       advance;

    assign write_count = gray_to_binary(write_gray);
    assign write_next = write_count + 4'd1;
    assign write_ahead = dac_widx - write_count;

    // Store the slot's word at its entry, or pass over an entry short of it
    // A distance of 15 means that the slot's entry has just been written. A word that
    // arrives before the pointer has reached its entry is lost and passed over later.
    assign store = dac_we && (write_ahead == 4'd0);
    assign pass_over = (write_ahead != 4'd0) && (write_ahead != 4'd15);
    assign advance = store | pass_over;

    // Return to entry 0 with the converter side, which conv_quiet holds in reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray <= 4'd0;
        end else if (conv_quiet) begin
            write_gray <= 4'd0;
        end else if (advance) begin
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    wire [8*24-1:0] fifo_words;
    wire [7:0]      fifo_stored;

    // The entries load about once a slot, on a clock gate that passes only the edges that
    // advance the write pointer; scan opens it
    wire gclk_write;

    cell_icg u_icg_write (
        .CLK(clk),
        .EN(advance),
        .SE(scan_en),
        .GCLK(gclk_write)
    );

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_fifo
            reg [23:0] word;
            reg        stored;

            always @(posedge gclk_write) begin
                if (write_count[2:0] == entry) begin
                    word <= store ? dac_wdata : 24'd0;
                    stored <= store;
                end
            end

            assign fifo_words[entry*24 +: 24] = word;
            assign fifo_stored[entry] = stored;
        end
    endgenerate

    // Core write pointer into the sample domain
    wire [3:0] written_gray;
    wire [3:0] written;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_wptr_sync
            cell_sync u_sync (
                .clk(clk_s),
                .rst_n(rst_fifo_sample_n),
                .d(write_gray[bit_index]),
                .q(written_gray[bit_index])
            );
        end
    endgenerate

    assign written = gray_to_binary(written_gray);

    // Read four entries behind the ADC write pointer
    wire [3:0] adc_written;
    wire [3:0] read_index;
    wire [3:0] lead;
    wire       in_window;
    wire [3:0] moved_by;
    wire       moved;
    reg  [2:0] still_now;
    wire       alive;
    wire [4:0] passed_sum;
    reg  [2:0] passed_now;
    wire       fresh;
    wire       epoch;
    wire       entry_ready;
    reg  [3:0] written_last;
    reg  [2:0] still_count;
    reg  [2:0] passed;
    reg        primed;

    assign adc_written = gray_to_binary(adc_wptr_gray_s);
    assign read_index = adc_written - 4'd4;

    // Accept the entry when the core pointer is one to three entries past it
    assign lead = written - read_index;
    assign in_window = (lead != 4'd0) && (lead[3:2] == 2'd0);

    // Count the samples in a row in which the core pointer stood still, up to seven
    assign moved_by = written - written_last;
    assign moved = (moved_by != 4'd0);

    always @(*) begin
        if (moved) begin
            still_now = 3'd0;
        end else if (still_count == 3'd7) begin
            still_now = 3'd7;
        end else begin
            still_now = still_count + 3'd1;
        end
    end

    // Ignore a pointer that has stood still for two samples, because a stopped core clock
    // would otherwise look up to date again each time the ADC pointer wraps around
    assign alive = (still_now[2:1] == 2'd0);

    // Trust only the entries passed since the pointer moved again
    // The count holds those entries plus two, up to five. After seven still samples it
    // restarts from zero instead, which also leaves out the first two entries passed: the
    // slot that was under way when the core clock stopped, or one started from the
    // synchronizer's value from before the stop, may finish under an index that the
    // pointer reuses every 16 samples.
    assign passed_sum = {2'd0, passed} + {1'b0, moved_by};

    always @(*) begin
        if (!epoch) begin
            passed_now = 3'd5;
        end else if (!alive) begin
            passed_now = (still_now == 3'd7) ? 3'd0 : 3'd2;
        end else if (passed_sum > 5'd5) begin
            passed_now = 3'd5;
        end else begin
            passed_now = passed_sum[2:0];
        end
    end

    assign fresh = ({1'b0, lead[1:0]} + 3'd2) <= passed_now;

    // Skip the four entries that precede the first write after a reset
    assign epoch = primed | adc_written[2];

    assign entry_ready = epoch & in_window & fresh;

    always @(posedge clk_s or negedge rst_fifo_sample_n) begin
        if (!rst_fifo_sample_n) begin
            written_last <= 4'd0;
            still_count <= 3'd0;
            passed <= 3'd5;
            primed <= 1'b0;
        end else begin
            written_last <= written;
            still_count <= still_now;
            passed <= passed_now;
            primed <= epoch;
        end
    end

    // Output stages, reset at once by conv_reset as well as with the FIFO
    wire output_reset_n;

    assign output_reset_n = rst_sample_n & rst_fifo_sample_n;

    // Output register, zero on a miss
    reg [23:0] read_word;

    always @(posedge clk_s or negedge output_reset_n) begin
        if (!output_reset_n) begin
            read_word <= 24'd0;
        end else if (entry_ready) begin
            read_word <= fifo_words[read_index[2:0]*24 +: 24];
        end else begin
            read_word <= 24'd0;
        end
    end

    // Underrun flag, set by a miss or a skipped entry and cleared by a toggle from the core
    // Every reset of either FIFO side clears the flag. The clear receiver restarts from 0
    // with conv_reset and may then see one clear while the sender holds 1, which finds the
    // flag still clear, because no read counts before the fifth sample.
    wire missed;
    wire clear_sync;
    wire clear_pulse;
    reg  clear_last;

    assign missed = epoch & ~(entry_ready & fifo_stored[read_index[2:0]]);

    cell_sync u_sync_clear (
        .clk(clk_s),
        .rst_n(rst_sample_n),
        .d(underrun_clear_tgl),
        .q(clear_sync)
    );

    assign clear_pulse = clear_sync ^ clear_last;

    always @(posedge clk_s or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            clear_last <= 1'b0;
        end else begin
            clear_last <= clear_sync;
        end
    end

    always @(posedge clk_s or negedge output_reset_n) begin
        if (!output_reset_n) begin
            underrun_s <= 1'b0;
        end else if (missed) begin
            underrun_s <= 1'b1;
        end else if (clear_pulse) begin
            underrun_s <= 1'b0;
        end
    end

    // DDR output
    // Each pin is the XOR of a rising-edge and a falling-edge register, so only one register
    // moves at each edge and no clock enters the data path. I shows after the rising edge
    // and Q after the falling edge.
    reg [11:0] rise_bits;
    reg [11:0] fall_bits;
    reg [11:0] held_q;

    always @(posedge clk_s or negedge output_reset_n) begin
        if (!output_reset_n) begin
            rise_bits <= 12'd0;
            held_q <= 12'd0;
        end else begin
            rise_bits <= read_word[23:12] ^ fall_bits;
            held_q <= read_word[11:0];
        end
    end

    always @(negedge clk_s or negedge output_reset_n) begin
        if (!output_reset_n) begin
            fall_bits <= 12'd0;
        end else begin
            fall_bits <= held_q ^ rise_bits;
        end
    end

    assign dac_data = rise_bits ^ fall_bits;

    // Forwarded clock
    assign dac_clk = clk_s;

    // Mute and interrupt levels, registered before they cross
    // The unmuted state crosses, so that every reset value on its way means muted.
    reg unmuted_core;
    reg irq_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unmuted_core <= 1'b0;
        end else begin
            unmuted_core <= ~mute_core;
        end
    end

    always @(posedge clk) begin
        irq_hold <= irq_core;
    end

    // Mute and interrupt pins
    // Each pin comes straight from the last stage of its synchronizer, so that a change
    // in the core shows within three rising edges of the sample clock.
    wire unmuted_sync;
    wire irq_sync;

    cell_sync u_sync_unmute (
        .clk(clk_s),
        .rst_n(output_reset_n),
        .d(unmuted_core),
        .q(unmuted_sync)
    );

    assign mute_out = ~unmuted_sync;

    cell_sync u_sync_irq (
        .clk(clk_s),
        .rst_n(rst_sample_n),
        .d(irq_hold),
        .q(irq_sync)
    );

    assign irq_out = irq_sync;

endmodule
