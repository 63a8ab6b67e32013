// Single-port 2048x64 SRAM bank

module mvr_sram_1p_2048x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [10:0] addr,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // DLY is tied high as the datasheet asks, and the BIST inputs are off.
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_ram (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(addr),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(11'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
