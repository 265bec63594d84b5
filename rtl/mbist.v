// Memory BIST controller

module mbist #(
    parameter N_LANES = 3
) (
    input wire clk,
    input wire rst_n,
    input wire start,
    output reg busy,
    output reg done,
    output reg bist_en_cap,
    output reg bist_en_spec,
    output reg bist_en_tap,
    output reg [8:0] bist_addr,
    output reg bist_we,
    output reg bist_re,
    output reg bist_value,
    output wire bist_cmp,
    output reg bist_clear,
    input wire [N_LANES+6:0] fail,
    output reg [N_LANES+6:0] fail_flags
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_OPEN = 3'd1;
    localparam STATE_MARCH = 3'd2;
    localparam STATE_CLOSE = 3'd3;
    localparam STATE_DRAIN = 3'd4;

    localparam GROUP_CAP = 2'd0;
    localparam GROUP_SPEC = 2'd1;
    localparam GROUP_TAP = 2'd2;

    localparam LAST_ELEMENT = 3'd5;

    reg [2:0] state;
    reg [1:0] group;
    reg [2:0] element;
    reg step;
    reg [8:0] address;
    reg [2:0] wait_count;

    wire descending;
    wire two_steps;
    wire last_step;
    wire [8:0] top_address;
    wire last_address;
    wire op_read;
    wire op_write;
    wire op_value;
    wire [8:0] next_first_address;

    // March C- elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    assign descending = element >= 3'd3;
    assign two_steps = (element != 3'd0) && (element != LAST_ELEMENT);
    assign last_step = !two_steps || step;
    assign top_address = (group == GROUP_SPEC) ? 9'd511 : 9'd255;
    assign last_address = descending ? (address == 9'd0) : (address == top_address);

    // Element 0 writes only, element 5 reads only, the others read then write
    assign op_read = (element != 3'd0) && !step;
    assign op_write = !op_read;

    // Reads expect the inverse of the element's parity, writes store it
    assign op_value = op_read ? !element[0] : element[0];

    // Next element counts down from the top from element 3 on
    assign next_first_address = (element >= 3'd2) ? top_address : 9'd0;

    // Sequence the groups and the march
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            group <= GROUP_CAP;
            element <= 3'd0;
            step <= 1'b0;
            address <= 9'd0;
            wait_count <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_OPEN;
                        group <= GROUP_CAP;
                        wait_count <= 3'd0;
                    end
                end

                STATE_OPEN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        state <= STATE_MARCH;
                        element <= 3'd0;
                        step <= 1'b0;
                        address <= 9'd0;
                    end
                end

                STATE_MARCH: begin
                    if (!last_step) begin
                        step <= 1'b1;
                    end else if (!last_address) begin
                        step <= 1'b0;
                        if (descending) begin
                            address <= address - 9'd1;
                        end else begin
                            address <= address + 9'd1;
                        end
                    end else if (element != LAST_ELEMENT) begin
                        step <= 1'b0;
                        element <= element + 3'd1;
                        address <= next_first_address;
                    end else begin
                        state <= STATE_CLOSE;
                        wait_count <= 3'd0;
                    end
                end

                STATE_CLOSE: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        wait_count <= 3'd0;
                        if (group == GROUP_TAP) begin
                            state <= STATE_DRAIN;
                        end else begin
                            state <= STATE_OPEN;
                            group <= group + 2'd1;
                        end
                    end
                end

                STATE_DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd3) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Register the broadcast one cycle behind the sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_cap <= 1'b0;
            bist_en_spec <= 1'b0;
            bist_en_tap <= 1'b0;
            bist_addr <= 9'd0;
            bist_we <= 1'b0;
            bist_re <= 1'b0;
            bist_value <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_en_cap <= (state == STATE_OPEN || state == STATE_MARCH || state == STATE_CLOSE) && group == GROUP_CAP;
            bist_en_spec <= (state == STATE_OPEN || state == STATE_MARCH || state == STATE_CLOSE) && group == GROUP_SPEC;
            bist_en_tap <= (state == STATE_OPEN || state == STATE_MARCH || state == STATE_CLOSE) && group == GROUP_TAP;
            bist_addr <= address;
            bist_we <= (state == STATE_MARCH) && op_write;
            bist_re <= (state == STATE_MARCH) && op_read;
            bist_value <= op_value;
            bist_clear <= (state == STATE_IDLE) && start;
        end
    end

    // Every read of March C- is compared
    assign bist_cmp = bist_re;

    // Report the run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail_flags <= {(N_LANES + 7){1'b0}};
        end else begin
            done <= 1'b0;
            if (state == STATE_IDLE && start) begin
                busy <= 1'b1;
                fail_flags <= {(N_LANES + 7){1'b0}};
            end
            if (state == STATE_DRAIN && wait_count == 3'd3) begin
                busy <= 1'b0;
                done <= 1'b1;
                fail_flags <= fail;
            end
        end
    end

endmodule
