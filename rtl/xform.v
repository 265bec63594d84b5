// Transform engine

module xform (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        inverse,
    input  wire        scale_rx,
    input  wire        scale_tx,
    output reg         busy,
    output reg         done,

    // Bank RX_E
    output wire        rx_e_rd_en,
    output wire        rx_e_wr_en,
    output wire [7:0]  rx_e_addr,
    output wire [31:0] rx_e_wdata,
    input  wire [31:0] rx_e_rdata,
    // Bank RX_O
    output wire        rx_o_rd_en,
    output wire        rx_o_wr_en,
    output wire [7:0]  rx_o_addr,
    output wire [31:0] rx_o_wdata,
    input  wire [31:0] rx_o_rdata,
    // Bank TX_E
    output wire        tx_e_rd_en,
    output wire        tx_e_wr_en,
    output wire [7:0]  tx_e_addr,
    output wire [31:0] tx_e_wdata,
    input  wire [31:0] tx_e_rdata,
    // Bank TX_O
    output wire        tx_o_rd_en,
    output wire        tx_o_wr_en,
    output wire [7:0]  tx_o_addr,
    output wire [31:0] tx_o_wdata,
    input  wire [31:0] tx_o_rdata,
    // Host port RX
    input  wire        rx_host_rd,
    input  wire        rx_host_wr,
    input  wire [8:0]  rx_host_idx,
    input  wire [31:0] rx_host_wdata,
    output wire [31:0] rx_host_rdata,
    // Host port TX
    input  wire        tx_host_rd,
    input  wire        tx_host_wr,
    input  wire [8:0]  tx_host_idx,
    input  wire [31:0] tx_host_wdata,
    output wire [31:0] tx_host_rdata
);

    // Quarter-wave cosine table, round(32767 cos(2 pi a / 512)) for a = 0 to 128
    function [14:0] quarter_cosine;
        input [7:0] angle;
        begin
            case (angle)
            8'd0: quarter_cosine = 15'd32767;
            8'd1: quarter_cosine = 15'd32765;
            8'd2: quarter_cosine = 15'd32757;
            8'd3: quarter_cosine = 15'd32745;
            8'd4: quarter_cosine = 15'd32728;
            8'd5: quarter_cosine = 15'd32705;
            8'd6: quarter_cosine = 15'd32678;
            8'd7: quarter_cosine = 15'd32646;
            8'd8: quarter_cosine = 15'd32609;
            8'd9: quarter_cosine = 15'd32567;
            8'd10: quarter_cosine = 15'd32521;
            8'd11: quarter_cosine = 15'd32469;
            8'd12: quarter_cosine = 15'd32412;
            8'd13: quarter_cosine = 15'd32351;
            8'd14: quarter_cosine = 15'd32285;
            8'd15: quarter_cosine = 15'd32213;
            8'd16: quarter_cosine = 15'd32137;
            8'd17: quarter_cosine = 15'd32057;
            8'd18: quarter_cosine = 15'd31971;
            8'd19: quarter_cosine = 15'd31880;
            8'd20: quarter_cosine = 15'd31785;
            8'd21: quarter_cosine = 15'd31685;
            8'd22: quarter_cosine = 15'd31580;
            8'd23: quarter_cosine = 15'd31470;
            8'd24: quarter_cosine = 15'd31356;
            8'd25: quarter_cosine = 15'd31237;
            8'd26: quarter_cosine = 15'd31113;
            8'd27: quarter_cosine = 15'd30985;
            8'd28: quarter_cosine = 15'd30852;
            8'd29: quarter_cosine = 15'd30714;
            8'd30: quarter_cosine = 15'd30571;
            8'd31: quarter_cosine = 15'd30424;
            8'd32: quarter_cosine = 15'd30273;
            8'd33: quarter_cosine = 15'd30117;
            8'd34: quarter_cosine = 15'd29956;
            8'd35: quarter_cosine = 15'd29791;
            8'd36: quarter_cosine = 15'd29621;
            8'd37: quarter_cosine = 15'd29447;
            8'd38: quarter_cosine = 15'd29268;
            8'd39: quarter_cosine = 15'd29085;
            8'd40: quarter_cosine = 15'd28898;
            8'd41: quarter_cosine = 15'd28706;
            8'd42: quarter_cosine = 15'd28510;
            8'd43: quarter_cosine = 15'd28310;
            8'd44: quarter_cosine = 15'd28105;
            8'd45: quarter_cosine = 15'd27896;
            8'd46: quarter_cosine = 15'd27683;
            8'd47: quarter_cosine = 15'd27466;
            8'd48: quarter_cosine = 15'd27245;
            8'd49: quarter_cosine = 15'd27019;
            8'd50: quarter_cosine = 15'd26790;
            8'd51: quarter_cosine = 15'd26556;
            8'd52: quarter_cosine = 15'd26319;
            8'd53: quarter_cosine = 15'd26077;
            8'd54: quarter_cosine = 15'd25832;
            8'd55: quarter_cosine = 15'd25582;
            8'd56: quarter_cosine = 15'd25329;
            8'd57: quarter_cosine = 15'd25072;
            8'd58: quarter_cosine = 15'd24811;
            8'd59: quarter_cosine = 15'd24547;
            8'd60: quarter_cosine = 15'd24279;
            8'd61: quarter_cosine = 15'd24007;
            8'd62: quarter_cosine = 15'd23731;
            8'd63: quarter_cosine = 15'd23452;
            8'd64: quarter_cosine = 15'd23170;
            8'd65: quarter_cosine = 15'd22884;
            8'd66: quarter_cosine = 15'd22594;
            8'd67: quarter_cosine = 15'd22301;
            8'd68: quarter_cosine = 15'd22005;
            8'd69: quarter_cosine = 15'd21705;
            8'd70: quarter_cosine = 15'd21403;
            8'd71: quarter_cosine = 15'd21096;
            8'd72: quarter_cosine = 15'd20787;
            8'd73: quarter_cosine = 15'd20475;
            8'd74: quarter_cosine = 15'd20159;
            8'd75: quarter_cosine = 15'd19841;
            8'd76: quarter_cosine = 15'd19519;
            8'd77: quarter_cosine = 15'd19195;
            8'd78: quarter_cosine = 15'd18868;
            8'd79: quarter_cosine = 15'd18537;
            8'd80: quarter_cosine = 15'd18204;
            8'd81: quarter_cosine = 15'd17869;
            8'd82: quarter_cosine = 15'd17530;
            8'd83: quarter_cosine = 15'd17189;
            8'd84: quarter_cosine = 15'd16846;
            8'd85: quarter_cosine = 15'd16499;
            8'd86: quarter_cosine = 15'd16151;
            8'd87: quarter_cosine = 15'd15800;
            8'd88: quarter_cosine = 15'd15446;
            8'd89: quarter_cosine = 15'd15090;
            8'd90: quarter_cosine = 15'd14732;
            8'd91: quarter_cosine = 15'd14372;
            8'd92: quarter_cosine = 15'd14010;
            8'd93: quarter_cosine = 15'd13645;
            8'd94: quarter_cosine = 15'd13279;
            8'd95: quarter_cosine = 15'd12910;
            8'd96: quarter_cosine = 15'd12539;
            8'd97: quarter_cosine = 15'd12167;
            8'd98: quarter_cosine = 15'd11793;
            8'd99: quarter_cosine = 15'd11417;
            8'd100: quarter_cosine = 15'd11039;
            8'd101: quarter_cosine = 15'd10659;
            8'd102: quarter_cosine = 15'd10278;
            8'd103: quarter_cosine = 15'd9896;
            8'd104: quarter_cosine = 15'd9512;
            8'd105: quarter_cosine = 15'd9126;
            8'd106: quarter_cosine = 15'd8739;
            8'd107: quarter_cosine = 15'd8351;
            8'd108: quarter_cosine = 15'd7962;
            8'd109: quarter_cosine = 15'd7571;
            8'd110: quarter_cosine = 15'd7179;
            8'd111: quarter_cosine = 15'd6786;
            8'd112: quarter_cosine = 15'd6393;
            8'd113: quarter_cosine = 15'd5998;
            8'd114: quarter_cosine = 15'd5602;
            8'd115: quarter_cosine = 15'd5205;
            8'd116: quarter_cosine = 15'd4808;
            8'd117: quarter_cosine = 15'd4410;
            8'd118: quarter_cosine = 15'd4011;
            8'd119: quarter_cosine = 15'd3612;
            8'd120: quarter_cosine = 15'd3212;
            8'd121: quarter_cosine = 15'd2811;
            8'd122: quarter_cosine = 15'd2410;
            8'd123: quarter_cosine = 15'd2009;
            8'd124: quarter_cosine = 15'd1608;
            8'd125: quarter_cosine = 15'd1206;
            8'd126: quarter_cosine = 15'd804;
            8'd127: quarter_cosine = 15'd402;
            default: quarter_cosine = 15'd0;
            endcase
        end
    endfunction

    // Clamp a 19-bit value to 16 bits
    function [15:0] saturate;
        input [18:0] value;
        begin
            if (!value[18] && (value[17:15] != 3'b000))
                saturate = 16'h7fff;
            else if (value[18] && (value[17:15] != 3'b111))
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    // Run state
    reg        run;
    reg        mode_inverse;
    reg        mode_scale_rx;
    reg        mode_scale_tx;
    reg  [3:0] stage;
    reg  [9:0] step;
    reg  [5:0] last_line;

    // Stage geometry
    wire       cross_stage = mode_inverse & (stage == 4'd0);
    wire       final_stage = (stage == 4'd8);
    wire [9:0] step_count = mode_inverse ? 10'd256 : 10'd512;
    wire       issue = run & (step < step_count);
    wire       final_issue = final_stage & (step == step_count - 10'd1);

    // Start the next stage once the write pipeline has drained.
    // The cross stage writes both pairs until its last cycle, so it waits two cycles longer.
    wire [9:0] stage_last_step = cross_stage ? 10'd261 : (mode_inverse ? 10'd259 : 10'd515);
    wire       stage_end = (step == stage_last_step);

    // Sequence the stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            run <= 1'b0;
            mode_inverse <= 1'b0;
            mode_scale_rx <= 1'b0;
            mode_scale_tx <= 1'b0;
            stage <= 4'd0;
            step <= 10'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            run <= 1'b1;
            mode_inverse <= inverse;
            mode_scale_rx <= scale_rx;
            mode_scale_tx <= scale_tx;
            stage <= 4'd0;
            step <= 10'd0;
        end else begin
            if (last_line[5])
                busy <= 1'b0;
            if (run && final_issue) begin
                run <= 1'b0;
            end else if (run && stage_end) begin
                stage <= stage + 4'd1;
                step <= 10'd0;
            end else if (run) begin
                step <= step + 10'd1;
            end
        end
    end

    // Signal the end after the last write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= last_line[5];
    end

    // Butterfly order
    // The cross stage takes the butterfly whose bank parity matches the step parity,
    // so its reads and its writes five cycles later never meet in one bank.
    wire [7:0] cross_butterfly = {step[7:1], step[0] ^ (^step[7:1])};
    wire [7:0] half_butterfly = mode_inverse ? {1'b0, step[7:1]} : step[8:1];
    wire [7:0] butterfly = cross_stage ? cross_butterfly : half_butterfly;

    // Operand indices, span 256 >> stage
    wire [7:0] low_mask = 8'hff >> stage;
    wire [8:0] index_a = ({butterfly, 1'b0} & ~{low_mask, 1'b1}) | {1'b0, butterfly & low_mask};
    wire [7:0] address_span = low_mask & ~(low_mask >> 1);
    wire [7:0] twiddle_index = (butterfly & low_mask) << stage;

    // Operand banks, numbered {pair, parity}
    wire       pair = step[0];
    wire       parity_a = ^index_a;
    wire [1:0] bank_a = cross_stage ? {1'b0, parity_a} : {pair, parity_a};
    wire [1:0] bank_b = cross_stage ? {1'b1, parity_a} : {pair, ~parity_a};
    wire [7:0] address_a = index_a[8:1];
    wire [7:0] address_b = cross_stage ? address_a : (address_a | address_span);
    wire       scaled = mode_inverse | (pair ? mode_scale_tx : mode_scale_rx);

    // Butterfly control line, bit group k belongs to cycle k after the read request.
    // Writes follow their reads by five cycles, an odd number, so while the steps of one
    // pair read the other pair is written.
    reg  [4:0]  valid_line;
    reg  [4:0]  scaled_line;
    reg  [9:0]  bank_a_line;
    reg  [9:0]  bank_b_line;
    reg  [39:0] address_a_line;
    reg  [39:0] address_b_line;
    reg  [23:0] twiddle_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= 5'd0;
            last_line <= 6'd0;
            scaled_line <= 5'd0;
            bank_a_line <= 10'd0;
            bank_b_line <= 10'd0;
            address_a_line <= 40'd0;
            address_b_line <= 40'd0;
            twiddle_line <= 24'd0;
        end else begin
            valid_line <= {valid_line[3:0], issue};
            last_line <= {last_line[4:0], issue & final_issue};
            scaled_line <= {scaled_line[3:0], scaled};
            bank_a_line <= {bank_a_line[7:0], bank_a};
            bank_b_line <= {bank_b_line[7:0], bank_b};
            address_a_line <= {address_a_line[31:0], address_a};
            address_b_line <= {address_b_line[31:0], address_b};
            twiddle_line <= {twiddle_line[15:0], twiddle_index};
        end
    end

    // Twiddle lookup, folding the second quarter onto the table
    wire [7:0]  lookup_index = twiddle_line[23:16];
    wire [7:0]  near_angle = {1'b0, lookup_index[6:0]};
    wire [7:0]  far_angle = 8'd128 - near_angle;
    wire [14:0] near_value = quarter_cosine(near_angle);
    wire [14:0] far_value = quarter_cosine(far_angle);
    wire [15:0] cosine = lookup_index[7] ? -{1'b0, far_value} : {1'b0, near_value};
    wire [15:0] sine = lookup_index[7] ? {1'b0, near_value} : {1'b0, far_value};

    // Conjugate the twiddle for the inverse
    reg  signed [15:0] twiddle_real;
    reg  signed [15:0] twiddle_imag;

    always @(posedge clk) begin
        twiddle_real <= cosine;
        twiddle_imag <= mode_inverse ? sine : -sine;
    end

    // Operand select
    wire [127:0]       bank_rdata = {tx_o_rdata, tx_e_rdata, rx_o_rdata, rx_e_rdata};
    wire [1:0]         bank_a_read = bank_a_line[5:4];
    wire [1:0]         bank_b_read = bank_b_line[5:4];
    wire [31:0]        word_a = bank_rdata[32 * bank_a_read +: 32];
    wire [31:0]        word_b = bank_rdata[32 * bank_b_read +: 32];
    wire signed [15:0] a_real = word_a[31:16];
    wire signed [15:0] a_imag = word_a[15:0];
    wire signed [15:0] b_real = word_b[31:16];
    wire signed [15:0] b_imag = word_b[15:0];

    // Sum and difference
    reg  signed [16:0] sum_real;
    reg  signed [16:0] sum_imag;
    reg  signed [16:0] difference_real;
    reg  signed [16:0] difference_imag;

    always @(posedge clk) begin
        sum_real <= a_real + b_real;
        sum_imag <= a_imag + b_imag;
        difference_real <= a_real - b_real;
        difference_imag <= a_imag - b_imag;
    end

    // Split each twiddle into a signed high byte and an unsigned low byte
    wire signed [7:0] twiddle_real_high = twiddle_real[15:8];
    wire signed [8:0] twiddle_real_low = {1'b0, twiddle_real[7:0]};
    wire signed [7:0] twiddle_imag_high = twiddle_imag[15:8];
    wire signed [8:0] twiddle_imag_low = {1'b0, twiddle_imag[7:0]};

    // Complex product by twiddle byte
    reg  signed [25:0] real_high;
    reg  signed [25:0] real_low;
    reg  signed [25:0] imag_high;
    reg  signed [25:0] imag_low;

    always @(posedge clk) begin
        real_high <= difference_real * twiddle_real_high - difference_imag * twiddle_imag_high;
        real_low <= difference_real * twiddle_real_low - difference_imag * twiddle_imag_low;
        imag_high <= difference_real * twiddle_imag_high + difference_imag * twiddle_real_high;
        imag_low <= difference_real * twiddle_imag_low + difference_imag * twiddle_real_low;
    end

    // Scale the upper result
    reg  [31:0] upper;

    always @(posedge clk) begin
        if (scaled_line[3]) begin
            upper[31:16] <= sum_real[16:1];
            upper[15:0] <= sum_imag[16:1];
        end else begin
            upper[31:16] <= saturate({{2{sum_real[16]}}, sum_real});
            upper[15:0] <= saturate({{2{sum_imag[16]}}, sum_imag});
        end
    end

    // Join the bytes, keeping product bits 33 to 15
    wire signed [33:0] full_real = $signed({real_high, 8'd0}) + $signed({{8{real_low[25]}}, real_low});
    wire signed [33:0] full_imag = $signed({imag_high, 8'd0}) + $signed({{8{imag_low[25]}}, imag_low});
    wire        [18:0] product_real = full_real[33:15];
    wire        [18:0] product_imag = full_imag[33:15];

    // Scale the lower result
    wire [15:0] lower_real_scaled = saturate({product_real[18], product_real[18:1]});
    wire [15:0] lower_imag_scaled = saturate({product_imag[18], product_imag[18:1]});
    wire [15:0] lower_real_full = saturate(product_real);
    wire [15:0] lower_imag_full = saturate(product_imag);
    wire [31:0] lower = scaled_line[4] ? {lower_real_scaled, lower_imag_scaled} : {lower_real_full, lower_imag_full};

    // Bank request decode
    wire [1:0] bank_a_write = bank_a_line[9:8];
    wire [1:0] bank_b_write = bank_b_line[9:8];
    wire [7:0] address_a_write = address_a_line[39:32];
    wire [7:0] address_b_write = address_b_line[39:32];
    wire [3:0] read_hit = {4{issue}} & ((4'd1 << bank_a) | (4'd1 << bank_b));
    wire [3:0] write_hit = {4{valid_line[4]}} & ((4'd1 << bank_a_write) | (4'd1 << bank_b_write));

    // Bank requests, one per bank and cycle
    reg  [3:0]  engine_rd_en;
    reg  [3:0]  engine_wr_en;
    reg  [31:0] engine_address;
    reg  [1:0]  write_bank_a;
    integer     bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_rd_en <= 4'd0;
            engine_wr_en <= 4'd0;
            engine_address <= 32'd0;
            write_bank_a <= 2'd0;
        end else begin
            engine_rd_en <= read_hit;
            engine_wr_en <= write_hit;
            write_bank_a <= bank_a_write;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (write_hit[bank])
                    engine_address[8 * bank +: 8] <= (bank_a_write == bank[1:0]) ? address_a_write : address_b_write;
                else
                    engine_address[8 * bank +: 8] <= (bank_a == bank[1:0]) ? address_a : address_b;
            end
        end
    end

    // Write data, the upper result goes to operand A's bank
    reg  [31:0] write_upper;
    reg  [31:0] write_lower;

    always @(posedge clk) begin
        write_upper <= upper;
        write_lower <= lower;
    end

    wire [3:0] upper_select = 4'd1 << write_bank_a;

    // Host requests by bank parity
    wire       rx_host_parity = ^rx_host_idx;
    wire       tx_host_parity = ^tx_host_idx;
    wire [3:0] host_rd_en = {tx_host_rd & tx_host_parity, tx_host_rd & ~tx_host_parity, rx_host_rd & rx_host_parity, rx_host_rd & ~rx_host_parity};
    wire [3:0] host_wr_en = {tx_host_wr & tx_host_parity, tx_host_wr & ~tx_host_parity, rx_host_wr & rx_host_parity, rx_host_wr & ~rx_host_parity};

    // Bank ports, the host owns them while idle
    assign rx_e_rd_en = busy ? engine_rd_en[0] : host_rd_en[0];
    assign rx_e_wr_en = busy ? engine_wr_en[0] : host_wr_en[0];
    assign rx_e_addr = busy ? engine_address[7:0] : rx_host_idx[8:1];
    assign rx_e_wdata = busy ? (upper_select[0] ? write_upper : write_lower) : rx_host_wdata;

    assign rx_o_rd_en = busy ? engine_rd_en[1] : host_rd_en[1];
    assign rx_o_wr_en = busy ? engine_wr_en[1] : host_wr_en[1];
    assign rx_o_addr = busy ? engine_address[15:8] : rx_host_idx[8:1];
    assign rx_o_wdata = busy ? (upper_select[1] ? write_upper : write_lower) : rx_host_wdata;

    assign tx_e_rd_en = busy ? engine_rd_en[2] : host_rd_en[2];
    assign tx_e_wr_en = busy ? engine_wr_en[2] : host_wr_en[2];
    assign tx_e_addr = busy ? engine_address[23:16] : tx_host_idx[8:1];
    assign tx_e_wdata = busy ? (upper_select[2] ? write_upper : write_lower) : tx_host_wdata;

    assign tx_o_rd_en = busy ? engine_rd_en[3] : host_rd_en[3];
    assign tx_o_wr_en = busy ? engine_wr_en[3] : host_wr_en[3];
    assign tx_o_addr = busy ? engine_address[31:24] : tx_host_idx[8:1];
    assign tx_o_wdata = busy ? (upper_select[3] ? write_upper : write_lower) : tx_host_wdata;

    // Host read data, two cycles after the request
    reg [1:0] rx_parity_line;
    reg [1:0] tx_parity_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_parity_line <= 2'd0;
            tx_parity_line <= 2'd0;
        end else begin
            rx_parity_line <= {rx_parity_line[0], rx_host_parity};
            tx_parity_line <= {tx_parity_line[0], tx_host_parity};
        end
    end

    assign rx_host_rdata = rx_parity_line[1] ? rx_o_rdata : rx_e_rdata;
    assign tx_host_rdata = tx_parity_line[1] ? tx_o_rdata : tx_e_rdata;

    // Check that the host waits for the engine
    always @(posedge clk) begin
        if (busy)
            assert (!(rx_host_rd || rx_host_wr || tx_host_rd || tx_host_wr));
    end

endmodule
