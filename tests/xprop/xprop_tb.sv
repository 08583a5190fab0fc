// ----------------------------------------------------------------------
// xprop_tb.sv
// Unknown control outputs after the minimum resets
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module xprop_tb;

    localparam time CoreHalf    = 4.3475ns;
    localparam int  CoreReset   = 16;
    localparam int  BusReset    = 8;
    localparam int  RunCycles   = 800;
    localparam int  BusTimeout  = 64;

    // registers
    localparam logic [11:0] RegId          = 12'h000;
    localparam logic [11:0] RegCtrl        = 12'h004;
    localparam logic [11:0] RegStatus      = 12'h008;
    localparam logic [11:0] RegIrqStatus   = 12'h00c;
    localparam logic [11:0] RegIrqEnable   = 12'h010;
    localparam logic [11:0] RegSumShift    = 12'h01c;
    localparam logic [11:0] RegStreamFlags = 12'h030;
    localparam logic [11:0] RegSnapGroup   = 12'h034;
    localparam logic [11:0] RegOffset0     = 12'h040;
    localparam logic [11:0] RegFit         = 12'h0a0;
    localparam logic [11:0] RegEstCycles   = 12'h0a8;
    localparam logic [11:0] Unmapped       = 12'h0fc;
    localparam logic [31:0] CtrlStart      = 32'h0000_0001;
    localparam logic [31:0] CtrlApply      = 32'h0000_0008;

    // ------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------

    logic         clk           = 1'b0;
    logic         s_axi_aclk    = 1'b0;
    logic         rst_n         = 1'b0;
    logic         s_axi_aresetn = 1'b0;
    logic [7:0]   ingress_valid = '0;
    logic [255:0] ingress_data  = '0;
    logic         egress_valid;
    logic [31:0]  egress_data;
    logic [11:0]  s_axi_awaddr  = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata   = '0;
    logic [3:0]   s_axi_wstrb   = '0;
    logic         s_axi_wvalid  = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready  = 1'b0;
    logic [11:0]  s_axi_araddr  = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready  = 1'b0;
    logic         irq;
    logic [15:0]  scan_out;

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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Both rising edges are made in one step, so neither domain sees
    // the other's registers updated at a shared edge.
    initial begin
        forever begin
            #(CoreHalf);
            clk        = 1'b1;
            s_axi_aclk = 1'b1;
            #(CoreHalf);
            clk        = 1'b0;
            #(CoreHalf);
            clk        = 1'b1;
            s_axi_aclk = 1'b0;
            #(CoreHalf);
            clk        = 1'b0;
        end
    end

    int core_cycle = 0;

    always @(posedge clk) begin
        core_cycle <= core_cycle + 1;
    end

    // ------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------

    // Checks start once both resets have been held for their minimum
    // length and run at every falling core edge from then on.
    bit    checking      = 1'b0;
    int    checked       = 0;
    int    egress_pulses = 0;
    int    irq_cycles    = 0;
    int    unknown_count [string];
    int    first_unknown [string];

    function automatic void note(string name, logic unknown);
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            first_unknown[name] = -1;
        end
        if (unknown) begin
            if (unknown_count[name] == 0) begin
                first_unknown[name] = core_cycle;
                $display("XPROP UNKNOWN %s at core cycle %0d (%0t)", name, core_cycle, $time);
            end
            unknown_count[name]++;
        end
    endfunction

    always @(negedge clk) begin
        if (checking) begin
            checked++;
            if (egress_valid === 1'b1) egress_pulses++;
            if (irq === 1'b1) irq_cycles++;

            // control outputs
            note("egress_valid",  $isunknown(egress_valid));
            note("irq",           $isunknown(irq));
            note("s_axi_awready", $isunknown(s_axi_awready));
            note("s_axi_wready",  $isunknown(s_axi_wready));
            note("s_axi_arready", $isunknown(s_axi_arready));
            note("s_axi_bvalid",  $isunknown(s_axi_bvalid));
            note("s_axi_rvalid",  $isunknown(s_axi_rvalid));
            note("s_axi_bresp",   s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
            note("s_axi_rresp",   s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));

            // data outputs
            note("egress_data",   $isunknown(egress_data));
            note("s_axi_rdata",   s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
        end
    end

    // ------------------------------------------------------------------
    // Bus transfers
    // ------------------------------------------------------------------

    int bus_writes = 0;
    int bus_reads  = 0;
    int slverr     = 0;
    int timeouts   = 0;

    // a bus that stops answering fails; the first few are shown
    function automatic void timed_out(string what);
        if (timeouts < 3) $display("XPROP TIMEOUT %s", what);
        timeouts++;
    endfunction

    task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, input int hold_bready = 0);
        bit aw_done = 1'b0;
        bit w_done  = 1'b0;
        int waited  = 0;
        s_axi_awaddr  = addr;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hf;
        s_axi_wvalid  = 1'b1;
        while (!(aw_done && w_done)) begin
            @(posedge s_axi_aclk);
            if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
            #1;
            if (aw_done) s_axi_awvalid = 1'b0;
            if (w_done) s_axi_wvalid = 1'b0;
            if (++waited > BusTimeout) begin
                timed_out($sformatf("write 0x%03h not accepted", addr));
                return;
            end
        end
        repeat (hold_bready) @(posedge s_axi_aclk);
        #1;
        s_axi_bready = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axi_aclk);
            if (++waited > BusTimeout) begin
                timed_out($sformatf("write 0x%03h without response", addr));
                break;
            end
        end while (s_axi_bvalid !== 1'b1);
        if (s_axi_bresp !== 2'b00) slverr++;
        #1;
        s_axi_bready = 1'b0;
        bus_writes++;
    endtask

    task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
        int waited = 0;
        s_axi_araddr  = addr;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge s_axi_aclk);
            if (++waited > BusTimeout) begin
                timed_out($sformatf("read 0x%03h not accepted", addr));
                break;
            end
        end while (s_axi_arready !== 1'b1);
        #1;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axi_aclk);
            if (++waited > BusTimeout) begin
                timed_out($sformatf("read 0x%03h without response", addr));
                break;
            end
        end while (s_axi_rvalid !== 1'b1);
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) slverr++;
        #1;
        s_axi_rready = 1'b0;
        bus_reads++;
    endtask

    // ------------------------------------------------------------------
    // Sample groups
    // ------------------------------------------------------------------

    // Groups three or four core cycles apart, with a few at two cycles,
    // one back-to-back pair (overrun) and one with a stream missing.
    int  groups = 0;
    bit  streaming = 1'b0;

    task automatic drive_cycle(input logic [7:0] valid);
        @(negedge clk);
        ingress_valid = valid;
        if (valid != '0) begin
            for (int k = 0; k < 8; k++) begin
                ingress_data[32*k +: 32] = $urandom;
            end
            groups++;
        end
    endtask

    initial begin
        wait (streaming);
        while (streaming) begin
            case (groups % 50)
                10, 30: begin
                    drive_cycle(8'hff);
                    drive_cycle(8'h00);
                end
                11: begin
                    drive_cycle(8'hff);
                    drive_cycle(8'hff);
                    repeat (2) drive_cycle(8'h00);
                end
                23: begin
                    drive_cycle(8'hf7);
                    repeat (3) drive_cycle(8'h00);
                end
                default: begin
                    drive_cycle(8'hff);
                    repeat (groups % 7 == 0 ? 2 : 3) drive_cycle(8'h00);
                end
            endcase
        end
        drive_cycle(8'h00);
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    logic [31:0] read_data;

    initial begin
        // both resets from time zero, each for its minimum length
        repeat (CoreReset) @(posedge clk);
        @(negedge clk);
        checking = 1'b1;
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;

        // settings, then reads of results and of an unmapped address
        repeat (4) @(posedge s_axi_aclk);
        #1;
        bus_read(RegId, read_data);
        bus_write(RegIrqEnable, 32'h0000_000f);
        bus_write(RegSumShift, 32'h0000_0001);
        bus_write(RegOffset0, 32'h0000_0003);
        bus_write(RegOffset0 + 12'h004, 32'h0000_0000);
        bus_write(RegOffset0 + 12'h008, 32'h0000_0011, 3);
        bus_write(RegCtrl, CtrlApply);
        bus_read(RegStatus, read_data);
        bus_read(Unmapped, read_data);
        bus_write(Unmapped, 32'h1234_5678);
        bus_write(RegId, 32'h0000_0000);

        // traffic with the bus busy
        streaming = 1'b1;
        bus_read(RegFit, read_data);
        bus_write(RegCtrl, CtrlStart);
        repeat (20) @(posedge s_axi_aclk);
        #1;
        bus_read(RegIrqStatus, read_data);
        bus_read(RegStreamFlags, read_data);

        // write and read offered together
        fork
            bus_write(RegIrqStatus, 32'h0000_000f);
            bus_read(RegStatus, read_data);
        join
        bus_read(RegIrqStatus, read_data);
        bus_write(RegStreamFlags, 32'h0000_01ff);
        repeat (40) @(posedge s_axi_aclk);
        #1;
        bus_read(RegSnapGroup, read_data);
        bus_read(RegEstCycles, read_data);

        // core reset alone in mid traffic, with reads still offered
        @(negedge clk);
        rst_n = 1'b0;
        fork
            begin
                repeat (CoreReset) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            repeat (3) bus_read(RegStatus, read_data);
        join
        bus_write(RegIrqEnable, 32'h0000_000f);

        // bus reset alone with the bus idle
        repeat (4) @(posedge s_axi_aclk);
        #1;
        s_axi_aresetn = 1'b0;
        repeat (BusReset) @(posedge s_axi_aclk);
        #1;
        s_axi_aresetn = 1'b1;
        repeat (4) @(posedge s_axi_aclk);
        #1;

        // the rest of the run
        while (core_cycle < CoreReset + RunCycles) begin
            bus_read(RegStatus, read_data);
            repeat (6) @(posedge s_axi_aclk);
            #1;
        end
        streaming = 1'b0;
        repeat (8) @(posedge clk);

        report();
        $finish;
    end

    function automatic void report();
        int failures = 0;
        $display("XPROP checked %0d core cycles after the minimum resets: %0d groups, %0d egress pulses, %0d cycles of irq, %0d writes, %0d reads, %0d SLVERR",
                 checked, groups, egress_pulses, irq_cycles, bus_writes, bus_reads, slverr);
        foreach (unknown_count[name]) begin
            if (unknown_count[name] == 0) begin
                $display("XPROP PASS %s never unknown", name);
            end else begin
                $display("XPROP FAIL %s unknown in %0d cycles, first at core cycle %0d",
                         name, unknown_count[name], first_unknown[name]);
                failures++;
            end
        end
        if (timeouts != 0) begin
            $display("XPROP FAIL %0d bus transfers timed out", timeouts);
            failures++;
        end
        if (groups == 0 || egress_pulses == 0 || irq_cycles == 0 || bus_writes == 0 || bus_reads == 0 || slverr == 0) begin
            $display("XPROP FAIL traffic incomplete");
            failures++;
        end
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $error("XPROP FAIL");
        end
    endfunction

endmodule
