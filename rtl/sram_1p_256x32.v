// Single-port SRAM, 256 words of 32 bits

module sram_1p_256x32 (
    input wire clk,
    input wire rst_n,
    input wire rd_en,
    input wire wr_en,
    input wire [7:0] addr,
    input wire [31:0] wdata,
    output reg [31:0] rdata,
    input wire bist_en,
    input wire [8:0] bist_addr,
    input wire bist_we,
    input wire bist_re,
    input wire bist_value,
    input wire bist_cmp,
    input wire bist_clear,
    output reg fail
);

    wire [31:0] macro_dout;
    reg compare_stage1;
    reg compare_stage2;
    reg expected_stage1;
    reg expected_stage2;
    wire mismatch;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(rd_en | wr_en),
        .A_WEN(wr_en),
        .A_REN(rd_en),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_we | bist_re),
        .A_BIST_WEN(bist_we),
        .A_BIST_REN(bist_re),
        .A_BIST_ADDR(bist_addr[7:0]),
        .A_BIST_DIN({32{bist_value}}),
        .A_BIST_BM({32{1'b1}})
    );

    // Register read data at the macro pins
    always @(posedge clk) begin
        rdata <= macro_dout;
    end

    // Align the expected value with the registered read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage1 <= 1'b0;
            compare_stage2 <= 1'b0;
        end else begin
            compare_stage1 <= bist_en & bist_cmp;
            compare_stage2 <= compare_stage1;
        end
    end

    always @(posedge clk) begin
        expected_stage1 <= bist_value;
        expected_stage2 <= expected_stage1;
    end

    // Sticky fail flag
    assign mismatch = |(rdata ^ {32{expected_stage2}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (compare_stage2 && mismatch) begin
            fail <= 1'b1;
        end
    end

    // Never read and write the single port in one cycle
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(rd_en && wr_en));
        end
    end

endmodule
