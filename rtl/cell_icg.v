// Clock gate cell

module cell_icg (
    input  wire CLK,
    input  wire EN,
    input  wire SE,
    output wire GCLK
);

    sg13g2_slgcp_1 u_cell (
        .CLK(CLK),
        .GATE(EN),
        .SCE(SE),
        .GCLK(GCLK)
    );

endmodule
