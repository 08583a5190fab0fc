// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int  Chains = 16;
    localparam time Period = 50ns;

    logic              scan_clock = 1'b0;
    logic [Chains-1:0] scan_in    = '0;
    logic [Chains-1:0] scan_out;
    logic              egress_valid;
    logic [31:0]       egress_data;
    logic              s_axi_awready;
    logic              s_axi_wready;
    logic [1:0]        s_axi_bresp;
    logic              s_axi_bvalid;
    logic              s_axi_arready;
    logic [31:0]       s_axi_rdata;
    logic [1:0]        s_axi_rresp;
    logic              s_axi_rvalid;
    logic              irq;

    // shift mode: both clock ports carry the scan clock
    fumaria_sdc dut (
        .clk           (scan_clock),
        .s_axi_aclk    (scan_clock),
        .rst_n         (1'b1),
        .s_axi_aresetn (1'b1),
        .ingress_valid (8'h00),
        .ingress_data  (256'h0),
        .egress_valid  (egress_valid),
        .egress_data   (egress_data),
        .s_axi_awaddr  (12'h000),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'h0000_0000),
        .s_axi_wstrb   (4'h0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'h000),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .irq           (irq),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // One stimulus line a cycle. The new scan_in word is applied while
    // the clock is low and scan_out is recorded just before the rising
    // edge, so a chain of L flops returns the word of cycle t in cycle
    // t + L.
    string          stimulus_file;
    string          trace_file;
    int             stimulus;
    int             trace;
    int             cycles;
    logic [15:0]    word;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
            $display("scan_shift_tb: +stimulus=FILE and +trace=FILE are needed");
            $fatal(1);
        end
        stimulus = $fopen(stimulus_file, "r");
        trace    = $fopen(trace_file, "w");
        if (stimulus == 0 || trace == 0) begin
            $display("scan_shift_tb: cannot open %s or %s", stimulus_file, trace_file);
            $fatal(1);
        end

        cycles = 0;
        while ($fscanf(stimulus, "%h\n", word) == 1) begin
            scan_in = word[Chains-1:0];
            #(Period / 4);
            $fdisplay(trace, "%b", scan_out);
            #(Period / 4);
            scan_clock = 1'b1;
            #(Period / 2);
            scan_clock = 1'b0;
            cycles++;
        end

        $fclose(stimulus);
        $fclose(trace);
        $display("scan_shift_tb: %0d shift cycles", cycles);
        $finish;
    end

endmodule
