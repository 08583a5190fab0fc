// ----------------------------------------------------------------------
// fsdc_sram_512x64.sv
// Single-port 512x64 SRAM macro wrapper
// ----------------------------------------------------------------------

module fsdc_sram_512x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        select,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    logic enable;
    logic write_enable;
    logic read;

    // A test's scan loads never reach the array
    assign enable = select & ~test_mode;
    assign write_enable = write & ~test_mode;
    assign read = enable & ~write;

    // BIST port held inactive, writes masked per bit
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (64'h0000_0000_0000_0000),
        .A_BIST_BM   (64'h0000_0000_0000_0000)
    );

endmodule
