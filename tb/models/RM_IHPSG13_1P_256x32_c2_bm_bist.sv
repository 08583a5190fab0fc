// ----------------------------------------------------------------------
// RM_IHPSG13_1P_256x32_c2_bm_bist.sv
// Simulation model of the 256x32 single-port SRAM
// ----------------------------------------------------------------------

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic         A_CLK,
    input  logic         A_MEN,
    input  logic         A_WEN,
    input  logic         A_REN,
    input  logic [7:0]   A_ADDR,
    input  logic [31:0]  A_DIN,
    input  logic         A_DLY,
    output logic [31:0]  A_DOUT,
    input  logic [31:0]  A_BM,
    input  logic         A_BIST_CLK,
    input  logic         A_BIST_EN,
    input  logic         A_BIST_MEN,
    input  logic         A_BIST_WEN,
    input  logic         A_BIST_REN,
    input  logic [7:0]   A_BIST_ADDR,
    input  logic [31:0]  A_BIST_DIN,
    input  logic [31:0]  A_BIST_BM
);

    logic [31:0] memory [0:255];
    logic [31:0] port_dout;
    logic [31:0] bist_dout;

    // one operation of the data sheet's table: read, write under the bit
    // mask, or write-through, which reads the word as written
    task automatic operate(input logic enable, input logic write, input logic read,
                           input logic [7:0] address, input logic [31:0] data,
                           input logic [31:0] mask, output logic read_done,
                           output logic [31:0] word);
        read_done = 1'b0;
        word = memory[address];
        if (enable) begin
            if (write) begin
                word = (word & ~mask) | (data & mask);
                memory[address] = word;
            end
            read_done = read;
        end
    endtask

    // functional port
    always @(posedge A_CLK) begin
        logic        done;
        logic [31:0] word;
        if (!A_BIST_EN) begin
            operate(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, done, word);
            if (done) port_dout <= word;
        end
    end

    // BIST port
    always @(posedge A_BIST_CLK) begin
        logic        done;
        logic [31:0] word;
        if (A_BIST_EN) begin
            operate(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, done, word);
            if (done) bist_dout <= word;
        end
    end

    assign A_DOUT = A_BIST_EN ? bist_dout : port_dout;

    // Edges with A_MEN low but A_WEN or A_REN high count as well, because
    // the Liberty gives them clock power.
    always @(posedge A_CLK) begin
        if (A_MEN | A_WEN | A_REN | (A_BIST_EN & (A_BIST_MEN | A_BIST_WEN | A_BIST_REN)))
            fsdc_macro_activity::count();
        if (A_MEN & A_WEN & A_REN)
            fsdc_macro_activity::count_write_through();
    end

endmodule
