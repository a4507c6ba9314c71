// Calibration bank SRAM

module sram_1p_64x64 (
    input  wire        clk,
    input  wire        cs,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // Tie the unused macro pins through shared constant nets
    wire logic_one;
    wire logic_zero;

    assign logic_one = 1'b1;
    assign logic_zero = 1'b0;

    // Read when selected without write, so a write never drives the outputs
    wire read_enable = ~we;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK      (clk),
        .A_MEN      (cs),
        .A_WEN      (we),
        .A_REN      (read_enable),
        .A_ADDR     (addr),
        .A_DIN      (wdata),
        .A_DLY      (logic_one),
        .A_DOUT     (rdata),
        .A_BM       ({64{logic_one}}),
        .A_BIST_CLK (logic_zero),
        .A_BIST_EN  (logic_zero),
        .A_BIST_MEN (logic_zero),
        .A_BIST_WEN (logic_zero),
        .A_BIST_REN (logic_zero),
        .A_BIST_ADDR({6{logic_zero}}),
        .A_BIST_DIN ({64{logic_zero}}),
        .A_BIST_BM  ({64{logic_zero}})
    );

endmodule
