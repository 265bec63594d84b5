// Two-port 256x32 SRAM model
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_REN,
    input wire [7:0] A_ADDR,
    input wire [31:0] A_DIN,
    input wire A_DLY,
    output wire [31:0] A_DOUT,
    input wire [31:0] A_BM,
    input wire A_BIST_CLK,
    input wire A_BIST_EN,
    input wire A_BIST_MEN,
    input wire A_BIST_WEN,
    input wire A_BIST_REN,
    input wire [7:0] A_BIST_ADDR,
    input wire [31:0] A_BIST_DIN,
    input wire [31:0] A_BIST_BM,
    input wire B_CLK,
    input wire B_MEN,
    input wire B_WEN,
    input wire B_REN,
    input wire [7:0] B_ADDR,
    input wire [31:0] B_DIN,
    input wire B_DLY,
    output wire [31:0] B_DOUT,
    input wire [31:0] B_BM,
    input wire B_BIST_CLK,
    input wire B_BIST_EN,
    input wire B_BIST_MEN,
    input wire B_BIST_WEN,
    input wire B_BIST_REN,
    input wire [7:0] B_BIST_ADDR,
    input wire [31:0] B_BIST_DIN,
    input wire [31:0] B_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] read_data_a;
    reg [31:0] read_data_b;
    reg [31:0] written_a;
    reg [31:0] written_b;
    reg fault_owned = 1'b0;

    // Port A selection
    wire clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire read_a = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;

    // Port B selection
    wire clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire read_b = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0] address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;

    // Port A access
    // While the fault kind is tap, the first instance of this macro that takes a test write to
    // the fault address on either port, after sram_fault::skip others have passed it on, owns
    // the stuck bit. An owner from an earlier test lets go at its first edge before the new
    // fault is taken.
    always @(posedge clock_a) begin
        if (sram_fault::kind != "tap" || !sram_fault::claimed) begin
            fault_owned = 1'b0;
        end
        if (sram_fault::kind == "tap" && !sram_fault::claimed
            && A_BIST_EN && enable_a && write_a && address_a == sram_fault::ADDRESS) begin
            if (sram_fault::skip > 0) begin
                sram_fault::skip = sram_fault::skip - 1;
            end else begin
                sram_fault::claimed = 1'b1;
                fault_owned = 1'b1;
            end
        end
        if (enable_a && write_a) begin
            written_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);
            memory[address_a] <= written_a;
            if (read_a) begin
                read_data_a <= stuck(written_a, address_a);
            end
        end else if (enable_a && read_a) begin
            read_data_a <= stuck(memory[address_a], address_a);
        end
    end

    // Port B access
    always @(posedge clock_b) begin
        if (sram_fault::kind != "tap" || !sram_fault::claimed) begin
            fault_owned = 1'b0;
        end
        if (sram_fault::kind == "tap" && !sram_fault::claimed
            && B_BIST_EN && enable_b && write_b && address_b == sram_fault::ADDRESS) begin
            if (sram_fault::skip > 0) begin
                sram_fault::skip = sram_fault::skip - 1;
            end else begin
                sram_fault::claimed = 1'b1;
                fault_owned = 1'b1;
            end
        end
        if (enable_b && write_b) begin
            written_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);
            memory[address_b] <= written_b;
            if (read_b) begin
                read_data_b <= stuck(written_b, address_b);
            end
        end else if (enable_b && read_b) begin
            read_data_b <= stuck(memory[address_b], address_b);
        end
    end

    // Force the owned cell to 1
    function [31:0] stuck;
        input [31:0] word;
        input [7:0] word_address;
        begin
            stuck = word;
            if (fault_owned && word_address == sram_fault::ADDRESS) begin
                stuck[sram_fault::BIT] = 1'b1;
            end
        end
    endfunction

    assign A_DOUT = read_data_a;
    assign B_DOUT = read_data_b;

endmodule
