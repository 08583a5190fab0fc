// ----------------------------------------------------------------------
// scan_idle_tb.sv
// Counts SRAM enables through a scan test sequence
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_idle_tb;

    localparam int      Chains     = 16;
    localparam int      Macros     = `SCAN_MACROS;
    localparam int      Windows    = 3;
    localparam realtime CorePeriod = 8.7ns;
    localparam realtime ScanPeriod = 50ns;

    logic              clk           = 1'b0;
    logic              s_axi_aclk    = 1'b0;
    logic              rst_n         = 1'b0;
    logic              s_axi_aresetn = 1'b0;
    logic              scan_en       = 1'b0;
    logic              test_mode     = 1'b0;
    logic [Chains-1:0] scan_in       = '0;
    logic [7:0]        ingress_valid = '0;
    logic [255:0]      ingress_data  = '0;
    logic [11:0]       s_axi_awaddr  = '0;
    logic              s_axi_awvalid = 1'b0;
    logic [31:0]       s_axi_wdata   = '0;
    logic [3:0]        s_axi_wstrb   = '0;
    logic              s_axi_wvalid  = 1'b0;
    logic              s_axi_bready  = 1'b0;
    logic [11:0]       s_axi_araddr  = '0;
    logic              s_axi_arvalid = 1'b0;
    logic              s_axi_rready  = 1'b0;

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

    fumaria_sdc dut (
        .clk           (clk),
        .s_axi_aclk    (s_axi_aclk),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .ingress_valid (ingress_valid),
        .ingress_data  (ingress_data),
        .egress_valid  (egress_valid),
        .egress_data   (egress_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // macro pins, by hierarchical reference
    logic [Macros-1:0] macro_clock;
    logic [Macros-1:0] macro_select;
    logic [Macros-1:0] macro_write;
    logic [Macros-1:0] macro_read;

    scan_idle_probes probes (
        .clock  (macro_clock),
        .select (macro_select),
        .write  (macro_write),
        .read   (macro_read)
    );

    // counters by window: 0 before the test, 1 test, 2 after the exit
    int         window;
    int         cycle;
    logic [2:0] held       [Macros];
    int         core_edges [Windows];
    int         edges      [Macros][Windows];
    int         enabled    [Macros][Windows];
    int         unknown    [Macros][Windows];
    int         first      [Macros][Windows];
    logic [2:0] first_pins [Macros][Windows];

    // The enables are sampled by the cycle loop before the rising edge,
    // not at the macro's edge. With zero-delay cells the flops behind them
    // change in the same time step as A_CLK, so a value read at the edge
    // could be the next cycle's.
    for (genvar k = 0; k < Macros; k++) begin : g_count
        always @(posedge macro_clock[k]) begin
            if (macro_clock[k] === 1'b1) begin
                edges[k][window]++;
                if (held[k] !== 3'b000) begin
                    enabled[k][window]++;
                    if ($isunknown(held[k])) begin
                        unknown[k][window]++;
                    end
                    if (first[k][window] < 0) begin
                        first[k][window]      = cycle;
                        first_pins[k][window] = held[k];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (clk === 1'b1) begin
            core_edges[window]++;
        end
    end

    // one stimulus line a cycle
    string   stimulus_file;
    string   result_file;
    int      stimulus;
    int      result;
    int      fields;
    string   kind;
    logic    line_rst_n;
    logic    line_aresetn;
    logic    line_scan_en;
    logic    line_test_mode;
    int      line_window;
    realtime period;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("result=%s", result_file)) begin
            $display("scan_idle_tb: +stimulus=FILE and +result=FILE are needed");
            $fatal(1);
        end
        stimulus = $fopen(stimulus_file, "r");
        if (stimulus == 0) begin
            $display("scan_idle_tb: cannot open %s", stimulus_file);
            $fatal(1);
        end

        for (int k = 0; k < Macros; k++) begin
            for (int w = 0; w < Windows; w++) begin
                edges[k][w]   = 0;
                enabled[k][w] = 0;
                unknown[k][w] = 0;
                first[k][w]   = -1;
            end
        end
        for (int w = 0; w < Windows; w++) begin
            core_edges[w] = 0;
        end
        window = 0;
        cycle  = 0;

        forever begin
            fields = $fscanf(stimulus, "%s %b %b %b %b %d %h %h %h %h %b %h %h %b %b %h %b %b\n",
                             kind, line_rst_n, line_aresetn, line_scan_en, line_test_mode, line_window,
                             scan_in, ingress_valid, ingress_data,
                             s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready,
                             s_axi_araddr, s_axi_arvalid, s_axi_rready);
            if (fields != 18) begin
                break;
            end
            if (kind != "F" && kind != "S") begin
                $display("scan_idle_tb: unknown cycle kind %s at cycle %0d", kind, cycle);
                $fatal(1);
            end

            // inputs change while the clocks are low
            rst_n         = line_rst_n;
            s_axi_aresetn = line_aresetn;
            scan_en       = line_scan_en;
            test_mode     = line_test_mode;
            window        = line_window;
            period        = (kind == "F") ? CorePeriod : ScanPeriod;
            if (kind == "S") begin
                s_axi_aclk = 1'b0;
            end
            #(period / 4);
            for (int k = 0; k < Macros; k++) begin
                held[k] = {macro_select[k], macro_write[k], macro_read[k]};
            end
            #(period / 4);

            // F is a core cycle with the bus clock at half rate, S a scan
            // clock cycle on both ports
            clk = 1'b1;
            if (kind == "F") begin
                s_axi_aclk = ~s_axi_aclk;
            end else begin
                s_axi_aclk = 1'b1;
            end
            #(period / 2);
            clk = 1'b0;
            if (kind == "S") begin
                s_axi_aclk = 1'b0;
            end
            cycle++;
        end
        $fclose(stimulus);

        result = $fopen(result_file, "w");
        if (result == 0) begin
            $display("scan_idle_tb: cannot open %s", result_file);
            $fatal(1);
        end
        for (int w = 0; w < Windows; w++) begin
            $fdisplay(result, "core window %0d edges %0d", w, core_edges[w]);
        end
        for (int k = 0; k < Macros; k++) begin
            for (int w = 0; w < Windows; w++) begin
                $fdisplay(result, "macro %0d window %0d edges %0d enabled %0d unknown %0d first %0d pins %b",
                          k, w, edges[k][w], enabled[k][w], unknown[k][w], first[k][w], first_pins[k][w]);
            end
        end
        $fdisplay(result, "cycles %0d", cycle);
        $fclose(result);
        $display("scan_idle_tb: %0d cycles", cycle);
        $finish;
    end

endmodule
