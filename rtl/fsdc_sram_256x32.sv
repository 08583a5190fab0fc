// ----------------------------------------------------------------------
// fsdc_sram_256x32.sv
// Single-port 256x32 SRAM macro wrapper
// ----------------------------------------------------------------------

module fsdc_sram_256x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        select,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic enable;
    logic write_enable;
    logic read;

    // A test's scan loads never reach the array
    assign enable = select & ~test_mode;
    assign write_enable = write & ~test_mode;
    assign read = enable & ~write;

    // BIST port held inactive, every bit written
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000)
    );

endmodule
