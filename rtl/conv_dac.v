// DAC side of the converter interface

module conv_dac (
    input  wire        clk,
    input  wire        rst_fifo_n,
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
    output reg         mute_out,
    output reg         irq_out,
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
    wire [3:0] write_next;
    reg  [3:0] write_gray;

    assign write_next = dac_widx + 4'd1;

    always @(posedge clk or negedge rst_fifo_n) begin
        if (!rst_fifo_n) begin
            write_gray <= 4'd0;
        end else if (dac_we) begin
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    wire [8*24-1:0] fifo_words;

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_fifo
            reg [23:0] word;

            always @(posedge clk) begin
                if (dac_we && (dac_widx[2:0] == entry)) begin
                    word <= dac_wdata;
                end
            end

            assign fifo_words[entry*24 +: 24] = word;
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
    wire [3:0] distance;
    wire       in_window;
    wire       moved;
    wire       alive;
    wire       epoch;
    wire       entry_ready;
    reg  [3:0] written_last;
    reg        moved_last;
    reg        primed;

    assign adc_written = gray_to_binary(adc_wptr_gray_s);
    assign read_index = adc_written - 4'd4;

    // Accept the entry when the core pointer is one to three entries past it
    assign distance = written - adc_written;
    assign in_window = distance[3] & distance[2] & (distance[1] | distance[0]);

    // Ignore a pointer that has stood still for two samples, because a stopped core clock
    // would otherwise look up to date again each time the ADC pointer wraps around
    assign moved = (written != written_last);
    assign alive = moved | moved_last;

    // Skip the four entries that precede the first write after a reset
    assign epoch = primed | adc_written[2];

    assign entry_ready = epoch & in_window & alive;

    always @(posedge clk_s or negedge rst_fifo_sample_n) begin
        if (!rst_fifo_sample_n) begin
            written_last <= 4'd0;
            moved_last <= 1'b0;
            primed <= 1'b0;
        end else begin
            written_last <= written;
            moved_last <= moved;
            primed <= epoch;
        end
    end

    // Output register, zero on a miss
    reg [23:0] read_word;

    always @(posedge clk_s or negedge rst_fifo_sample_n) begin
        if (!rst_fifo_sample_n) begin
            read_word <= 24'd0;
        end else if (entry_ready) begin
            read_word <= fifo_words[read_index[2:0]*24 +: 24];
        end else begin
            read_word <= 24'd0;
        end
    end

    // Underrun flag, cleared by a toggle from the core
    wire clear_sync;
    wire clear_pulse;
    reg  clear_last;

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
            underrun_s <= 1'b0;
        end else begin
            clear_last <= clear_sync;
            if (epoch && !entry_ready) begin
                underrun_s <= 1'b1;
            end else if (clear_pulse) begin
                underrun_s <= 1'b0;
            end
        end
    end

    // DDR output
    // Each pin is the XOR of a rising-edge and a falling-edge register, so only one register
    // moves at each edge and no clock enters the data path. I shows after the rising edge
    // and Q after the falling edge.
    reg [11:0] rise_bits;
    reg [11:0] fall_bits;
    reg [11:0] held_q;

    always @(posedge clk_s or negedge rst_fifo_sample_n) begin
        if (!rst_fifo_sample_n) begin
            rise_bits <= 12'd0;
            held_q <= 12'd0;
        end else begin
            rise_bits <= read_word[23:12] ^ fall_bits;
            held_q <= read_word[11:0];
        end
    end

    always @(negedge clk_s or negedge rst_fifo_sample_n) begin
        if (!rst_fifo_sample_n) begin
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

    always @(posedge clk or negedge rst_fifo_n) begin
        if (!rst_fifo_n) begin
            unmuted_core <= 1'b0;
        end else begin
            unmuted_core <= ~mute_core;
        end
    end

    always @(posedge clk) begin
        irq_hold <= irq_core;
    end

    // Mute and interrupt pins
    wire mute_reset_n;
    wire unmuted_sync;
    wire irq_sync;

    assign mute_reset_n = rst_sample_n & rst_fifo_sample_n;

    cell_sync u_sync_unmute (
        .clk(clk_s),
        .rst_n(mute_reset_n),
        .d(unmuted_core),
        .q(unmuted_sync)
    );

    always @(posedge clk_s or negedge mute_reset_n) begin
        if (!mute_reset_n) begin
            mute_out <= 1'b1;
        end else begin
            mute_out <= ~unmuted_sync;
        end
    end

    cell_sync u_sync_irq (
        .clk(clk_s),
        .rst_n(rst_sample_n),
        .d(irq_hold),
        .q(irq_sync)
    );

    always @(posedge clk_s or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            irq_out <= 1'b0;
        end else begin
            irq_out <= irq_sync;
        end
    end

endmodule
