// Single-port 256x32 SRAM model
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
    input wire [31:0] A_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] read_data;
    reg [31:0] written;
    reg fault_owned = 1'b0;

    // Port selection
    wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // Access on the selected port
    // While the fault kind is cap, the first instance of this macro that takes a test write to
    // the fault address, after sram_fault::skip others have passed it on, owns the stuck bit,
    // so exactly one memory fails whatever the instance names are after synthesis. An owner
    // from an earlier test lets go at its first edge before the new fault is taken.
    always @(posedge clock) begin
        if (sram_fault::kind != "cap" || !sram_fault::claimed) begin
            fault_owned = 1'b0;
        end
        if (sram_fault::kind == "cap" && !sram_fault::claimed
            && A_BIST_EN && enable && write && address == sram_fault::ADDRESS) begin
            if (sram_fault::skip > 0) begin
                sram_fault::skip = sram_fault::skip - 1;
            end else begin
                sram_fault::claimed = 1'b1;
                fault_owned = 1'b1;
            end
        end
        if (enable && write) begin
            written = (memory[address] & ~mask) | (data & mask);
            memory[address] <= written;
            if (read) begin
                read_data <= stuck(written, address);
            end
        end else if (enable && read) begin
            read_data <= stuck(memory[address], address);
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

    assign A_DOUT = read_data;

endmodule
