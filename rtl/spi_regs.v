// SPI register file

module spi_regs #(
    parameter N_LANES = 3
) (
    input wire clk_spi,
    input wire rst_spi_n,
    input wire test_mode,
    input wire spi_cs_n,
    input wire spi_mosi,
    output reg spi_miso,
    input wire clk,
    input wire rst_cfg_n,
    input wire rst_core_n,
    output reg core_reset,
    output reg conv_reset,
    output reg track_en,
    output reg [4:0] delay,
    output reg [3:0] dc_shift,
    output reg [2:0] avg_shift,
    output reg [3:0] floor,
    output reg [7:0] gain_target,
    output reg [7:0] gain_min,
    output reg [7:0] gain_step,
    output reg [7:0] gain_backoff,
    output reg [15:0] margin,
    output reg [15:0] mute_th,
    output reg unmute,
    output reg bist_req,
    output reg delay_req,
    output reg underrun_clear_tgl,
    output reg irq_level,
    input wire underrun_s,
    input wire muted,
    input wire taps_valid,
    input wire [2:0] phase,
    input wire standby,
    input wire clear_busy,
    input wire bist_busy,
    input wire bist_done,
    input wire [N_LANES+6:0] bist_fail_flags,
    input wire [7:0] gain,
    input wire [10:0] level,
    input wire [15:0] tap_peak,
    input wire [15:0] blocks,
    input wire [15:0] update_cycles,
    input wire [7:0] slot_min,
    output wire slot_min_clear,
    input wire check_fail,
    input wire mute_event
);

    localparam ADDR_ID = 7'h00;
    localparam ADDR_CTRL = 7'h01;
    localparam ADDR_CMD = 7'h02;
    localparam ADDR_STATUS = 7'h03;
    localparam ADDR_IRQ_STATUS = 7'h04;
    localparam ADDR_IRQ_ENABLE = 7'h05;
    localparam ADDR_DELAY = 7'h06;
    localparam ADDR_DC_SHIFT = 7'h07;
    localparam ADDR_AVG_SHIFT = 7'h08;
    localparam ADDR_FLOOR = 7'h09;
    localparam ADDR_GAIN_TARGET = 7'h0a;
    localparam ADDR_GAIN_MIN = 7'h0b;
    localparam ADDR_GAIN_STEP = 7'h0c;
    localparam ADDR_GAIN_BACKOFF = 7'h0d;
    localparam ADDR_MARGIN = 7'h0e;
    localparam ADDR_MUTE_TH = 7'h0f;
    localparam ADDR_GAIN_CUR = 7'h10;
    localparam ADDR_LEVEL = 7'h11;
    localparam ADDR_TAP_PEAK = 7'h12;
    localparam ADDR_BLOCKS = 7'h13;
    localparam ADDR_BIST_FAIL = 7'h14;
    localparam ADDR_UPDATE_CYCLES = 7'h15;
    localparam ADDR_SLOT_MIN = 7'h16;
    localparam ADDR_SCRATCH = 7'h17;

    // Identity: the low nibble gives the number of lanes
    localparam [15:0] CHIP_ID = 16'h5040 + N_LANES;

    // The change check sums the noise of every lag, so more lanes need a wider margin to
    // converge from reset
    localparam [15:0] MARGIN_RESET = N_LANES > 2 ? 16'h3000 : 16'h2000;

    localparam QUEUE_DEPTH = 16;

    function [4:0] gray_to_binary;
        input [4:0] gray;
        integer index;
        begin
            gray_to_binary[4] = gray[4];
            for (index = 3; index >= 0; index = index - 1) begin
                gray_to_binary[index] = gray_to_binary[index + 1] ^ gray[index];
            end
        end
    endfunction

    // Frame bit positions, counted in rising edges from the start of a frame
    localparam BIT_ADDRESS_DONE = 6'd7;
    localparam BIT_READ_LOAD = 6'd15;
    localparam BIT_WRITE_DONE = 6'd23;
    localparam BIT_READ_LAST = 6'd30;
    localparam BIT_FRAME_END = 6'd32;

    // SPI side
    wire frame_rst_n;
    reg [5:0] bit_count;
    reg [7:0] command;
    reg [15:0] data_shift;
    wire [7:0] command_next;
    wire [15:0] data_next;
    wire write_frame;
    wire read_frame;
    wire [6:0] frame_addr;

    reg spi_track_en;
    reg [3:0] spi_irq_enable;
    reg [4:0] spi_delay;
    reg [3:0] spi_dc_shift;
    reg [2:0] spi_avg_shift;
    reg [3:0] spi_floor;
    reg [7:0] spi_gain_target;
    reg [7:0] spi_gain_min;
    reg [7:0] spi_gain_step;
    reg [7:0] spi_gain_backoff;
    reg [15:0] spi_margin;
    reg [15:0] spi_mute_th;
    reg [15:0] scratch;

    reg [4:0] queue_write;
    reg [4:0] queue_write_gray;
    wire [4:0] queue_read_gray_spi;
    wire [4:0] queue_read_spi;
    wire [4:0] queue_used;
    wire queue_full;
    wire [4:0] queue_write_next;
    reg snapshot_req;
    reg [6:0] read_addr;
    reg snapshot_wait;
    reg snapshot_ack_last;
    wire snapshot_ack_spi;
    wire snapshot_ready;

    wire [4:0] delay_clamped;
    wire [3:0] dc_shift_clamped;
    reg [15:0] write_value;
    wire write_to_core;
    reg [15:0] read_value;

    // Core side
    wire [4:0] queue_write_gray_core;
    wire [4:0] queue_write_core;
    reg [4:0] queue_read;
    reg [4:0] queue_read_gray;
    wire [4:0] queue_read_next;
    wire [4:0] queue_head_index;
    reg [19:0] queue_head;
    wire [3:0] write_addr;
    wire [15:0] write_data;
    wire write_pulse;
    wire snapshot_req_core;
    reg snapshot_ack;
    wire snapshot_pulse;
    reg [15:0] snapshot;
    reg [15:0] status_value;
    wire underrun_core;
    reg underrun_last;
    reg [3:0] irq_enable;
    reg [3:0] irq_status;
    wire [3:0] irq_events;
    wire [3:0] irq_clear;
    reg bist_done_flag;
    wire tracking;
    wire command_write;

    // Raising spi_cs_n ends the frame, except in test mode where reset comes from rst_n alone
    assign frame_rst_n = rst_spi_n & (test_mode | ~spi_cs_n);

    assign command_next = {command[6:0], spi_mosi};
    assign data_next = {data_shift[14:0], spi_mosi};
    assign frame_addr = command[6:0];
    assign read_frame = command[7];
    assign write_frame = !command[7];

    // Clamp DELAY to 2..17 and DC_SHIFT to 4..15
    assign delay_clamped = (data_next[4:0] < 5'd2) ? 5'd2 : ((data_next[4:0] > 5'd17) ? 5'd17 : data_next[4:0]);
    assign dc_shift_clamped = (data_next[3:0] < 4'd4) ? 4'd4 : data_next[3:0];

    // Select the written value
    always @(*) begin
        case (frame_addr)
            ADDR_DELAY: write_value = {11'd0, delay_clamped};
            ADDR_DC_SHIFT: write_value = {12'd0, dc_shift_clamped};
            default: write_value = data_next;
        endcase
    end

    // The core takes CTRL, CMD, IRQ_STATUS and the settings up to MUTE_TH
    assign write_to_core = frame_addr >= ADDR_CTRL && frame_addr <= ADDR_MUTE_TH && frame_addr != ADDR_STATUS;

    // Frame state
    always @(posedge clk_spi or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            command <= 8'd0;
            data_shift <= 16'd0;
            spi_miso <= 1'b0;
        end else begin
            if (bit_count != BIT_FRAME_END) begin
                bit_count <= bit_count + 6'd1;
            end

            if (bit_count <= BIT_ADDRESS_DONE) begin
                command <= command_next;
            end

            spi_miso <= 1'b0;
            if (read_frame && bit_count == BIT_READ_LOAD) begin
                spi_miso <= read_value[15];
                data_shift <= {read_value[14:0], 1'b0};
            end else if (read_frame && bit_count > BIT_READ_LOAD && bit_count <= BIT_READ_LAST) begin
                spi_miso <= data_shift[15];
                data_shift <= {data_shift[14:0], 1'b0};
            end else if (write_frame && bit_count > BIT_ADDRESS_DONE && bit_count <= BIT_WRITE_DONE) begin
                data_shift <= data_next;
            end
        end
    end

    // Request a status snapshot as soon as a read address is complete
    // The request waits for a change of the acknowledge, because two requests made while clk
    // is stopped leave the toggles level again.
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            snapshot_req <= 1'b0;
            read_addr <= 7'd0;
            snapshot_wait <= 1'b0;
            snapshot_ack_last <= 1'b0;
        end else begin
            snapshot_ack_last <= snapshot_ack_spi;
            if (bit_count == BIT_ADDRESS_DONE && command_next[7]) begin
                snapshot_req <= ~snapshot_req;
                read_addr <= command_next[6:0];
                snapshot_wait <= 1'b1;
            end else if (snapshot_ack_spi != snapshot_ack_last) begin
                snapshot_wait <= 1'b0;
            end
        end
    end

    // Register writes on the last data bit
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            spi_track_en <= 1'b0;
            core_reset <= 1'b0;
            conv_reset <= 1'b0;
            spi_irq_enable <= 4'd0;
            spi_delay <= 5'd6;
            spi_dc_shift <= 4'd10;
            spi_avg_shift <= 3'd4;
            spi_floor <= 4'd0;
            spi_gain_target <= 8'd32;
            spi_gain_min <= 8'd8;
            spi_gain_step <= 8'd4;
            spi_gain_backoff <= 8'd8;
            spi_margin <= MARGIN_RESET;
            spi_mute_th <= 16'h6000;
            scratch <= 16'd0;
        end else if (write_frame && bit_count == BIT_WRITE_DONE) begin
            case (frame_addr)
                ADDR_CTRL: begin
                    spi_track_en <= data_next[0];
                    core_reset <= data_next[1];
                    conv_reset <= data_next[2];
                end
                ADDR_IRQ_ENABLE: spi_irq_enable <= data_next[3:0];
                ADDR_DELAY: spi_delay <= delay_clamped;
                ADDR_DC_SHIFT: spi_dc_shift <= dc_shift_clamped;
                ADDR_AVG_SHIFT: spi_avg_shift <= data_next[2:0];
                ADDR_FLOOR: spi_floor <= data_next[3:0];
                ADDR_GAIN_TARGET: spi_gain_target <= data_next[7:0];
                ADDR_GAIN_MIN: spi_gain_min <= data_next[7:0];
                ADDR_GAIN_STEP: spi_gain_step <= data_next[7:0];
                ADDR_GAIN_BACKOFF: spi_gain_backoff <= data_next[7:0];
                ADDR_MARGIN: spi_margin <= data_next;
                ADDR_MUTE_TH: spi_mute_th <= data_next;
                ADDR_SCRATCH: scratch <= data_next;
            endcase
        end
    end

    // Queue the write for the core
    // The core takes one entry a cycle. While clk is stopped the queue keeps up to 16 writes,
    // and a write that finds it full reaches only the SPI side's register.
    assign queue_write_next = queue_write + 5'd1;
    assign queue_read_spi = gray_to_binary(queue_read_gray_spi);
    assign queue_used = queue_write - queue_read_spi;
    assign queue_full = queue_used[4];

    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            queue_write <= 5'd0;
            queue_write_gray <= 5'd0;
        end else if (write_frame && bit_count == BIT_WRITE_DONE && write_to_core && !queue_full) begin
            queue_write <= queue_write_next;
            queue_write_gray <= queue_write_next ^ (queue_write_next >> 1);
        end
    end

    wire [QUEUE_DEPTH*20-1:0] queue_words;

    genvar entry;

    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_queue
            reg [19:0] word;

            always @(posedge clk_spi) begin
                if (write_frame && bit_count == BIT_WRITE_DONE && write_to_core && !queue_full
                    && queue_write[3:0] == entry) begin
                    word <= {frame_addr[3:0], write_value};
                end
            end

            assign queue_words[entry*20 +: 20] = word;
        end
    endgenerate

    // Bring the core's read pointer back for the full check
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_sync
            cell_sync u_sync (
                .clk(clk_spi),
                .rst_n(rst_spi_n),
                .d(queue_read_gray[bit_index]),
                .q(queue_read_gray_spi[bit_index])
            );
        end
    endgenerate

    // Synchronize the snapshot acknowledge
    cell_sync u_snapshot_ack_sync (
        .clk(clk_spi),
        .rst_n(rst_spi_n),
        .d(snapshot_ack),
        .q(snapshot_ack_spi)
    );

    assign snapshot_ready = (snapshot_ack_spi == snapshot_req)
                            && (!snapshot_wait || snapshot_ack_spi != snapshot_ack_last);

    // Select the read value, with status words only after the snapshot has returned
    always @(*) begin
        case (read_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_CTRL: read_value = {13'd0, conv_reset, core_reset, spi_track_en};
            ADDR_IRQ_ENABLE: read_value = {12'd0, spi_irq_enable};
            ADDR_DELAY: read_value = {11'd0, spi_delay};
            ADDR_DC_SHIFT: read_value = {12'd0, spi_dc_shift};
            ADDR_AVG_SHIFT: read_value = {13'd0, spi_avg_shift};
            ADDR_FLOOR: read_value = {12'd0, spi_floor};
            ADDR_GAIN_TARGET: read_value = {8'd0, spi_gain_target};
            ADDR_GAIN_MIN: read_value = {8'd0, spi_gain_min};
            ADDR_GAIN_STEP: read_value = {8'd0, spi_gain_step};
            ADDR_GAIN_BACKOFF: read_value = {8'd0, spi_gain_backoff};
            ADDR_MARGIN: read_value = spi_margin;
            ADDR_MUTE_TH: read_value = spi_mute_th;
            ADDR_SCRATCH: read_value = scratch;
            ADDR_STATUS,
            ADDR_IRQ_STATUS,
            ADDR_GAIN_CUR,
            ADDR_LEVEL,
            ADDR_TAP_PEAK,
            ADDR_BLOCKS,
            ADDR_BIST_FAIL,
            ADDR_UPDATE_CYCLES,
            ADDR_SLOT_MIN: read_value = snapshot & {16{snapshot_ready}};
            default: read_value = 16'd0;
        endcase
    end

    // Receive register writes in the core, one queue entry a cycle
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_sync
            cell_sync u_sync (
                .clk(clk),
                .rst_n(rst_cfg_n),
                .d(queue_write_gray[bit_index]),
                .q(queue_write_gray_core[bit_index])
            );
        end
    endgenerate

    assign queue_write_core = gray_to_binary(queue_write_gray_core);
    assign write_pulse = queue_write_core != queue_read;
    assign queue_read_next = queue_read + 5'd1;

    // Hold the entry that the core applies next
    // The register takes it in every cycle. An entry is applied only once the synchronized write
    // pointer shows it written, a cycle or more after it settled, so a word caught while the SPI
    // side writes it is replaced before use.
    assign queue_head_index = write_pulse ? queue_read_next : queue_read;

    always @(posedge clk) begin
        queue_head <= queue_words[queue_head_index[3:0]*20 +: 20];
    end

    assign write_addr = queue_head[19:16];
    assign write_data = queue_head[15:0];

    always @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            queue_read <= 5'd0;
            queue_read_gray <= 5'd0;
        end else if (write_pulse) begin
            queue_read <= queue_read_next;
            queue_read_gray <= queue_read_next ^ (queue_read_next >> 1);
        end
    end

    // Core copies, reset by rst_n alone so that writes during core_reset are kept
    always @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            track_en <= 1'b0;
            irq_enable <= 4'd0;
            delay <= 5'd6;
            dc_shift <= 4'd10;
            avg_shift <= 3'd4;
            floor <= 4'd0;
            gain_target <= 8'd32;
            gain_min <= 8'd8;
            gain_step <= 8'd4;
            gain_backoff <= 8'd8;
            margin <= MARGIN_RESET;
            mute_th <= 16'h6000;
        end else if (write_pulse) begin
            case ({3'd0, write_addr})
                ADDR_CTRL: track_en <= write_data[0];
                ADDR_IRQ_ENABLE: irq_enable <= write_data[3:0];
                ADDR_DELAY: delay <= write_data[4:0];
                ADDR_DC_SHIFT: dc_shift <= write_data[3:0];
                ADDR_AVG_SHIFT: avg_shift <= write_data[2:0];
                ADDR_FLOOR: floor <= write_data[3:0];
                ADDR_GAIN_TARGET: gain_target <= write_data[7:0];
                ADDR_GAIN_MIN: gain_min <= write_data[7:0];
                ADDR_GAIN_STEP: gain_step <= write_data[7:0];
                ADDR_GAIN_BACKOFF: gain_backoff <= write_data[7:0];
                ADDR_MARGIN: margin <= write_data;
                ADDR_MUTE_TH: mute_th <= write_data;
            endcase
        end
    end

    // Commands and the clear request of a DELAY write, dropped while the core is in reset,
    // which clears the memories anyway
    assign command_write = write_pulse && write_addr == ADDR_CMD[3:0] && rst_core_n;

    always @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            unmute <= 1'b0;
            bist_req <= 1'b0;
            delay_req <= 1'b0;
            underrun_clear_tgl <= 1'b0;
        end else begin
            // Unmute is ignored during BIST and the memory clear, and loses to bist_start
            unmute <= command_write && write_data[0] && !write_data[1] && !bist_busy && !clear_busy;
            bist_req <= command_write && write_data[1];
            delay_req <= write_pulse && write_addr == ADDR_DELAY[3:0] && rst_core_n;
            if (command_write && write_data[2]) begin
                underrun_clear_tgl <= ~underrun_clear_tgl;
            end
        end
    end

    // Underrun from the sample domain
    cell_sync u_underrun_sync (
        .clk(clk),
        .rst_n(rst_cfg_n),
        .d(underrun_s),
        .q(underrun_core)
    );

    always @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            underrun_last <= 1'b0;
        end else begin
            underrun_last <= underrun_core;
        end
    end

    // Interrupt status, set by events and cleared by writing ones, where a set wins
    assign irq_events = {bist_done, underrun_core & ~underrun_last, mute_event, check_fail};
    assign irq_clear = (write_pulse && write_addr == ADDR_IRQ_STATUS[3:0]) ? write_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            irq_status <= 4'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // BIST completion since the last start
    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bist_done_flag <= 1'b0;
        end else if (bist_done) begin
            bist_done_flag <= 1'b1;
        end else if (bist_busy) begin
            bist_done_flag <= 1'b0;
        end
    end

    // Status words
    assign tracking = phase >= 3'd2;

    always @(*) begin
        case (read_addr)
            ADDR_STATUS: status_value = {4'd0, clear_busy, phase, standby, underrun_core, |bist_fail_flags, bist_done_flag, bist_busy, tracking, taps_valid, muted};
            ADDR_IRQ_STATUS: status_value = {12'd0, irq_status};
            ADDR_GAIN_CUR: status_value = {8'd0, gain};
            ADDR_LEVEL: status_value = {5'd0, level};
            ADDR_TAP_PEAK: status_value = tap_peak;
            ADDR_BLOCKS: status_value = blocks;
            ADDR_BIST_FAIL: status_value = {{(9 - N_LANES){1'b0}}, bist_fail_flags};
            ADDR_UPDATE_CYCLES: status_value = update_cycles;
            ADDR_SLOT_MIN: status_value = {8'd0, slot_min};
            default: status_value = 16'd0;
        endcase
    end

    // Take the snapshot of the addressed status word and acknowledge it
    cell_sync u_snapshot_req_sync (
        .clk(clk),
        .rst_n(rst_cfg_n),
        .d(snapshot_req),
        .q(snapshot_req_core)
    );

    assign snapshot_pulse = snapshot_req_core ^ snapshot_ack;

    always @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            snapshot_ack <= 1'b0;
            snapshot <= 16'd0;
        end else if (snapshot_pulse) begin
            snapshot_ack <= snapshot_req_core;
            snapshot <= status_value;
        end
    end

    // Reading SLOT_MIN restarts its measurement in the same cycle
    assign slot_min_clear = snapshot_pulse && read_addr == ADDR_SLOT_MIN;

endmodule
