// ----------------------------------------------------------------------
// fsdc_axil_slave.sv
// AXI4-Lite slave with toggle handoff to the core
// ----------------------------------------------------------------------

module fsdc_axil_slave (
    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,
    input  logic        core_rst_early_n,
    input  logic        core_rst_n,
    output logic        bus_rst_n,
    output logic        req_toggle,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        resp_toggle,
    input  logic [31:0] resp_rdata,
    input  logic        resp_slverr,
    input  logic        irq_level
);

    localparam logic [1:0] RespOkay   = 2'b00;
    localparam logic [1:0] RespSlverr = 2'b10;

    logic aw_handshake;
    logic w_handshake;
    logic ar_handshake;
    logic write_done;
    logic write_issue;
    logic response_in;
    logic core_lost;
    logic transfer_end;
    logic accept_ok;
    logic write_wanted;
    logic aw_held;
    logic w_held;
    logic write_abort;
    logic waiting;
    logic resp_seen;
    logic aw_held_next;
    logic w_held_next;
    logic waiting_next;
    logic bvalid_next;
    logic rvalid_next;
    logic free_next;
    logic write_open;

    // reset entry register
    always_ff @(posedge s_axi_aclk) begin
        bus_rst_n <= s_axi_aresetn;
    end

    // handshakes and transfer events
    assign aw_handshake = s_axi_awvalid & s_axi_awready;
    assign w_handshake  = s_axi_wvalid & s_axi_wready;
    assign ar_handshake = s_axi_arvalid & s_axi_arready;
    assign write_done   = (aw_held | aw_handshake) & (w_held | w_handshake);
    assign write_issue  = write_done & ~write_abort;
    assign response_in  = waiting & core_rst_n & (resp_toggle != resp_seen);
    assign core_lost    = waiting & ~core_rst_n;
    assign transfer_end = response_in | core_lost;

    // state after this edge
    assign aw_held_next = (aw_held | aw_handshake) & ~write_done;
    assign w_held_next  = (w_held | w_handshake) & ~write_done;
    assign waiting_next = (waiting & ~transfer_end) | write_issue | ar_handshake;
    assign bvalid_next  = (s_axi_bvalid & ~s_axi_bready) | (write_done & write_abort) | (transfer_end & req_write);
    assign rvalid_next  = (s_axi_rvalid & ~s_axi_rready) | (transfer_end & ~req_write);
    assign free_next    = ~(aw_held_next | w_held_next | waiting_next | bvalid_next | rvalid_next);

    // Ready offers for the next edge. Nothing is offered from the first
    // core reset stage on, so no transfer is taken once the core is in
    // reset. A write waiting beside a read is offered first.
    assign accept_ok    = core_rst_early_n & core_rst_n;
    assign write_wanted = s_axi_awvalid | s_axi_wvalid;
    assign write_open   = aw_held_next | w_held_next | (free_next & write_wanted);

    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            waiting       <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_rvalid  <= 1'b0;
        end else begin
            s_axi_awready <= accept_ok & write_open & ~aw_held_next;
            s_axi_wready  <= accept_ok & write_open & ~w_held_next;
            s_axi_arready <= accept_ok & free_next & ~write_wanted & s_axi_arvalid;
            aw_held       <= aw_held_next;
            w_held        <= w_held_next;
            waiting       <= waiting_next;
            s_axi_bvalid  <= bvalid_next;
            s_axi_rvalid  <= rvalid_next;
        end
    end

    // A write cut by a core reset after one of its channels was taken
    // completes with SLVERR once its other channel arrives.
    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n) begin
            write_abort <= 1'b0;
        end else if (write_done) begin
            write_abort <= 1'b0;
        end else if (!core_rst_n && (aw_held || w_held)) begin
            write_abort <= 1'b1;
        end
    end

    // request held for the core until the response
    always_ff @(posedge s_axi_aclk) begin
        if (aw_handshake) begin
            req_addr <= s_axi_awaddr;
        end else if (ar_handshake) begin
            req_addr <= s_axi_araddr;
        end
        if (w_handshake) begin
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end
    end

    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n) begin
            req_write <= 1'b0;
        end else if (write_done) begin
            req_write <= 1'b1;
        end else if (ar_handshake) begin
            req_write <= 1'b0;
        end
    end

    // The core's resp_toggle is also its copy of the last request served.
    // While either reset is seen, both bus copies follow it, so the pairs
    // are equal when the resets end. A response toggle seen during a core
    // reset may be a request dropped by that reset, so a waiting transfer
    // then ends with SLVERR.
    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n || !core_rst_n) begin
            req_toggle <= resp_toggle;
            resp_seen  <= resp_toggle;
        end else begin
            if (write_issue || ar_handshake) begin
                req_toggle <= ~req_toggle;
            end
            if (response_in) begin
                resp_seen <= resp_toggle;
            end
        end
    end

    // responses
    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n) begin
            s_axi_bresp <= RespOkay;
        end else if (write_done && write_abort) begin
            s_axi_bresp <= RespSlverr;
        end else if (transfer_end && req_write) begin
            s_axi_bresp <= (core_lost || resp_slverr) ? RespSlverr : RespOkay;
        end
    end

    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n) begin
            s_axi_rdata <= 32'h0000_0000;
            s_axi_rresp <= RespOkay;
        end else if (transfer_end && !req_write) begin
            s_axi_rdata <= core_lost ? 32'h0000_0000 : resp_rdata;
            s_axi_rresp <= (core_lost || resp_slverr) ? RespSlverr : RespOkay;
        end
    end

    // interrupt output
    always_ff @(posedge s_axi_aclk) begin
        if (!bus_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_level;
        end
    end

endmodule
