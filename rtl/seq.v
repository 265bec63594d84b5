// Block sequencer

module seq #(
    parameter N_LANES = 3
) (
    input wire clk,
    input wire rst_n,
    input wire slot_start,
    input wire track_en,
    input wire bist_req,
    input wire delay_req,
    input wire muted,
    input wire [4:0] delay,
    input wire [2:0] avg_shift,
    output reg mem_clear,
    output reg [8:0] clear_addr,
    output reg [6:0] avg_block,
    output wire check_en,
    output reg cap_start,
    input wire cap_done,
    output reg avg_start,
    input wire avg_done,
    output reg div_start,
    input wire div_done,
    input wire div_counted,
    input wire check_done,
    output reg load_start,
    input wire load_done,
    input wire tap_swap,
    output reg xf_start,
    output reg xf_inverse,
    input wire xf_done,
    output reg bist_start,
    input wire bist_done,
    output reg force_mute,
    output reg [2:0] phase,
    output reg taps_valid,
    output reg standby,
    output reg [15:0] blocks,
    output reg [15:0] update_cycles,
    output reg [7:0] slot_min,
    input wire slot_min_clear,
    output reg en_lane,
    output reg en_xform,
    output reg en_spec,
    output reg en_lgm,
    output reg en_mbist,
    output reg [N_LANES+6:0] en_sram
);

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_CLEAR = 3'd1;
    localparam PHASE_CAPTURE = 3'd2;
    localparam PHASE_FWD = 3'd3;
    localparam PHASE_AVG = 3'd4;
    localparam PHASE_DIV = 3'd5;
    localparam PHASE_INV = 3'd6;
    localparam PHASE_LOAD = 3'd7;

    // Clear 512 words, then leave the units 4 cycles for their last writes
    localparam CLEAR_WORDS = 10'd512;
    localparam CLEAR_END = 10'd516;

    localparam TAPS = 13 * N_LANES;

    reg bist_run;
    reg bist_pending;
    reg clear_pending;
    reg entered;
    reg [9:0] clear_count;
    reg div_seen;
    reg check_seen;
    reg swap_pending;
    reg update_run;
    reg [15:0] update_count;
    reg [7:0] slot_interval;
    reg [6:0] mute_slots;
    reg block_warm;
    reg block_empty;
    wire warmup;

    reg [2:0] phase_next;
    reg bist_next;
    reg standby_next;
    reg phase_end;
    reg block_abort;
    wire block_ready;
    wire flush_slots_reached;
    wire [6:0] flush_slots;

    // Slots that push zeros through the bulk delay and every lane
    assign flush_slots = {2'b00, delay} + TAPS + 7'd2;
    assign flush_slots_reached = mute_slots >= flush_slots;

    assign block_ready = track_en && !muted && !bist_pending && !bist_req && !delay_req;

    // Warm-up blocks, and blocks in which no bin counts, average but neither check nor load.
    // Only blocks without valid taps warm up, so a later raise of AVG_SHIFT stops no load.
    assign warmup = (({1'b0, avg_block} + 8'd1) < (8'd1 << avg_shift)) && !taps_valid;
    assign check_en = !block_warm && !block_empty;

    // Decide when the running phase ends
    always @(*) begin
        case (phase)
            PHASE_CLEAR: phase_end = clear_count == CLEAR_END;
            PHASE_CAPTURE: phase_end = cap_done;
            PHASE_FWD: phase_end = xf_done;
            PHASE_AVG: phase_end = avg_done;
            PHASE_DIV: phase_end = (div_seen || div_done) && (check_seen || check_done);
            PHASE_INV: phase_end = xf_done;
            PHASE_LOAD: phase_end = load_done;
            default: phase_end = 1'b0;
        endcase
    end

    // End the block after the running phase on a BIST request or a DELAY write, or when muted
    // before the divide
    always @(*) begin
        block_abort = bist_pending || bist_req || clear_pending || delay_req;
        if (phase == PHASE_CAPTURE || phase == PHASE_FWD || phase == PHASE_AVG) begin
            block_abort = block_abort || muted;
        end
    end

    // Choose the next phase
    always @(*) begin
        phase_next = phase;
        bist_next = bist_run;
        if (bist_run) begin
            if (bist_done) begin
                bist_next = 1'b0;
                phase_next = PHASE_CLEAR;
            end
        end else if (phase == PHASE_IDLE) begin
            if (bist_pending) begin
                bist_next = 1'b1;
            end else if (clear_pending) begin
                phase_next = PHASE_CLEAR;
            end else if (block_ready) begin
                phase_next = PHASE_CAPTURE;
            end
        end else if (phase_end) begin
            if (phase == PHASE_CLEAR || phase == PHASE_LOAD || block_abort || (phase == PHASE_DIV && !check_en)) begin
                phase_next = PHASE_IDLE;
            end else begin
                phase_next = phase + 3'd1;
            end
        end
    end

    // Stand by once muted and the delay line holds zeros
    always @(*) begin
        standby_next = muted && flush_slots_reached && !bist_pending && !bist_req && !clear_pending && !delay_req;
        standby_next = standby_next && !bist_next && phase_next == PHASE_IDLE;

        // Keep the lanes clocked until a loaded page has been swapped in
        standby_next = standby_next && !swap_pending && !tap_swap;
    end

    // Phase state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            bist_run <= 1'b0;
            standby <= 1'b0;
            entered <= 1'b0;
        end else begin
            phase <= phase_next;
            bist_run <= bist_next;
            standby <= standby_next;
            entered <= (phase_next != phase) || (bist_next && !bist_run);
        end
    end

    // Start each unit one cycle after its clock gate opens
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_start <= 1'b0;
            avg_start <= 1'b0;
            div_start <= 1'b0;
            load_start <= 1'b0;
            xf_start <= 1'b0;
            xf_inverse <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            cap_start <= entered && phase == PHASE_CAPTURE;
            avg_start <= entered && phase == PHASE_AVG;
            div_start <= entered && phase == PHASE_DIV;
            load_start <= entered && phase == PHASE_LOAD;
            xf_start <= entered && (phase == PHASE_FWD || phase == PHASE_INV);
            xf_inverse <= phase == PHASE_INV;
            bist_start <= entered && bist_run;
        end
    end

    // Memory clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            clear_count <= 10'd0;
            mem_clear <= 1'b0;
            clear_addr <= 9'd0;
            avg_block <= 7'd0;
            block_warm <= 1'b1;
            block_empty <= 1'b0;
        end else begin
            // A DELAY write asks for a clear, also during one, and a clear takes the request
            // as it starts
            if (delay_req) begin
                clear_pending <= 1'b1;
            end else if (phase_next == PHASE_CLEAR && phase != PHASE_CLEAR) begin
                clear_pending <= 1'b0;
            end

            if (phase == PHASE_CLEAR && !entered) begin
                clear_count <= clear_count + 10'd1;
            end else begin
                clear_count <= 10'd0;
            end

            mem_clear <= phase == PHASE_CLEAR && !entered && clear_count < CLEAR_WORDS;
            clear_addr <= clear_count[8:0];

            // Count averaged blocks since the clear
            if (phase == PHASE_CLEAR) begin
                avg_block <= 7'd0;
            end else if (phase == PHASE_AVG && avg_done && avg_block != 7'd127) begin
                avg_block <= avg_block + 7'd1;
            end

            // Decide warm-up as the averaging starts
            if (phase == PHASE_CLEAR) begin
                block_warm <= 1'b1;
            end else if (phase == PHASE_AVG && entered) begin
                block_warm <= warmup;
            end

            // Take the divide's bin count at its end. The monitor's check needs the last
            // estimate and a 16-cycle product after that, so it always ends later.
            if (phase == PHASE_AVG && entered) begin
                block_empty <= 1'b0;
            end else if (phase == PHASE_DIV && div_done) begin
                block_empty <= !div_counted;
            end
        end
    end

    // Collect the two ends of the divide phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_seen <= 1'b0;
            check_seen <= 1'b0;
        end else if (phase != PHASE_DIV || phase_end) begin
            div_seen <= 1'b0;
            check_seen <= 1'b0;
        end else begin
            div_seen <= div_seen || div_done;
            check_seen <= check_seen || check_done;
        end
    end

    // BIST and clear requests, mute and tap validity
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_pending <= 1'b0;
            force_mute <= 1'b0;
            taps_valid <= 1'b0;
            swap_pending <= 1'b0;
        end else begin
            if (bist_req) begin
                bist_pending <= 1'b1;
            end else if (bist_next) begin
                bist_pending <= 1'b0;
            end

            // Hold mute as a level through BIST and every clear, and from a DELAY write to its
            // clear, so that no unmute can take
            force_mute <= bist_req || bist_pending || bist_next || delay_req || clear_pending || phase_next == PHASE_CLEAR;

            if (bist_req || bist_pending || bist_run || delay_req || clear_pending) begin
                swap_pending <= 1'b0;
            end else if (tap_swap) begin
                swap_pending <= 1'b1;
            end else if (slot_start) begin
                swap_pending <= 1'b0;
            end

            if (bist_req || delay_req) begin
                taps_valid <= 1'b0;
            end else if (swap_pending && slot_start) begin
                taps_valid <= 1'b1;
            end
        end
    end

    // Blocks and update latency
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks <= 16'd0;
            update_cycles <= 16'd0;
            update_count <= 16'd0;
            update_run <= 1'b0;
        end else begin
            if (phase == PHASE_LOAD && load_done) begin
                blocks <= blocks + 16'd1;
            end

            if (phase == PHASE_AVG && avg_done) begin
                update_run <= 1'b1;
                update_count <= 16'd1;
            end else if (update_run && swap_pending && slot_start) begin
                update_run <= 1'b0;
                update_cycles <= update_count;
            end else if (update_run) begin
                update_count <= update_count + {15'd0, update_count != 16'hffff};
            end
        end
    end

    // Shortest slot since the last read of SLOT_MIN
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_interval <= 8'd255;
            slot_min <= 8'd255;
        end else begin
            if (slot_start) begin
                slot_interval <= 8'd1;
            end else if (slot_interval != 8'd255) begin
                slot_interval <= slot_interval + 8'd1;
            end

            if (slot_min_clear) begin
                slot_min <= slot_start ? slot_interval : 8'd255;
            end else if (slot_start && slot_interval < slot_min) begin
                slot_min <= slot_interval;
            end
        end
    end

    // Count slots since mute
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mute_slots <= 7'd0;
        end else if (!muted) begin
            mute_slots <= 7'd0;
        end else if (slot_start && mute_slots != 7'd127) begin
            mute_slots <= mute_slots + 7'd1;
        end
    end

    // Root clock-gate enables, from the next state so each gate opens a cycle early
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_lane <= 1'b1;
            en_xform <= 1'b0;
            en_spec <= 1'b0;
            en_lgm <= 1'b0;
            en_mbist <= 1'b0;
            en_sram <= {{N_LANES{1'b1}}, 7'b0000000};
        end else begin
            en_lane <= !standby_next;
            en_mbist <= bist_next;
            en_xform <= !bist_next && phase_next >= PHASE_CAPTURE;
            en_spec <= !bist_next && (phase_next == PHASE_CLEAR || phase_next == PHASE_CAPTURE || phase_next == PHASE_AVG || phase_next == PHASE_DIV || phase_next == PHASE_LOAD);
            en_lgm <= !bist_next && (phase_next == PHASE_CLEAR || phase_next == PHASE_DIV);

            // Capture banks
            en_sram[3:0] <= {4{bist_next || phase_next >= PHASE_CAPTURE}};

            // Cross-spectrum and auto-spectrum
            en_sram[5:4] <= {2{bist_next || phase_next == PHASE_CLEAR || phase_next == PHASE_AVG || phase_next == PHASE_DIV}};

            // Previous estimate
            en_sram[6] <= bist_next || phase_next == PHASE_CLEAR || phase_next == PHASE_DIV;

            // Tap banks follow the lanes
            en_sram[N_LANES+6:7] <= {N_LANES{!standby_next}};
        end
    end

endmodule
