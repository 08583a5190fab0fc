// ----------------------------------------------------------------------
// fsdc_regs.sv
// Core-domain register file and request handshake
// ----------------------------------------------------------------------

module fsdc_regs #(
    parameter int LANES = 19
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         req_toggle,
    input  logic         req_write,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  req_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0]  req_wdata,
    input  logic [3:0]   req_wstrb,
    input  logic         bus_rst_n,
    output logic         resp_toggle,
    output logic [31:0]  resp_rdata,
    output logic         resp_slverr,
    output logic         irq_level,
    input  logic         busy,
    input  logic         bank,
    input  logic         capturing,
    input  logic         corr_done,
    input  logic         corr_discard,
    input  logic [15:0]  snap_group,
    input  logic         solve_done,
    input  logic [7:0]   fit,
    input  logic [7:0]   no_peak,
    input  logic         empty,
    input  logic [9:0]   align,
    input  logic [7:0]   lag_valid,
    input  logic [71:0]  last_lag,
    input  logic [255:0] peak_strength,
    input  logic [63:0]  new_offset,
    input  logic         offset_write,
    input  logic [7:0]   offset_write_mask,
    input  logic         no_fit_evt,
    input  logic [7:0]   missing_evt,
    input  logic         overrun_evt,
    output logic         est_start,
    output logic         continuous,
    output logic         auto_apply,
    output logic [2:0]   ref_sel,
    output logic         ref_sel_changed,
    output logic [7:0]   stream_enable,
    output logic [7:0]   sum_enable,
    output logic [1:0]   sum_shift,
    output logic [3:0]   cap_shift,
    output logic [7:0]   spread_fraction,
    output logic [7:0]   max_offset,
    output logic [31:0]  peak_min,
    output logic [63:0]  shadow_offset,
    output logic         offset_load_req
);

    // ----------------------------------------------------------------------
    // Address map
    // ----------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID              = 12'h000;
    localparam logic [11:0] ADDR_CTRL            = 12'h004;
    localparam logic [11:0] ADDR_STATUS          = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h010;
    localparam logic [11:0] ADDR_STREAM_ENABLE   = 12'h014;
    localparam logic [11:0] ADDR_REF_SEL         = 12'h018;
    localparam logic [11:0] ADDR_SUM_SHIFT       = 12'h01C;
    localparam logic [11:0] ADDR_CAP_SHIFT       = 12'h020;
    localparam logic [11:0] ADDR_SPREAD_FRACTION = 12'h024;
    localparam logic [11:0] ADDR_MAX_OFFSET      = 12'h028;
    localparam logic [11:0] ADDR_PEAK_MIN        = 12'h02C;
    localparam logic [11:0] ADDR_STREAM_FLAGS    = 12'h030;
    localparam logic [11:0] ADDR_SNAP_GROUP      = 12'h034;
    localparam logic [11:0] ADDR_FIT             = 12'h0A0;
    localparam logic [11:0] ADDR_ALIGN           = 12'h0A4;
    localparam logic [11:0] ADDR_EST_CYCLES      = 12'h0A8;

    // banks of eight, 0x040 OFFSETk, 0x060 PEAKk, 0x080 STRENGTHk
    localparam logic [6:0]  BANK_OFFSET          = 7'h02;
    localparam logic [6:0]  BANK_PEAK            = 7'h03;
    localparam logic [6:0]  BANK_STRENGTH        = 7'h04;

    localparam logic [15:0] ID_CODE              = 16'hF5DC;
    localparam logic [7:0]  ID_REVISION          = 8'h03;
    localparam logic [7:0]  ID_LANES             = 8'(LANES);

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------

    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [7:0]  missing_flags;
    logic        overrun_flag;
    logic        solving;
    logic        abandoned;
    logic        discarded;
    logic [15:0] estimates;
    logic [15:0] snap_group_last;
    logic [31:0] est_cycles;
    logic [31:0] cycle_count;

    logic        config_clock;
    logic        offset_clock;
    logic        response_clock;
    logic        result_clock;
    logic        count_clock;

    // ----------------------------------------------------------------------
    // Request decode
    // ----------------------------------------------------------------------

    logic [11:0] address;
    logic [6:0]  bank_select;
    logic [2:0]  index;
    logic        take;
    logic        writing;
    logic        mapped;
    logic        writable;
    logic        slverr;
    logic [31:0] read_data;
    logic [7:0]  reference_mask;
    logic [7:0]  revision;

    assign address        = {req_addr[11:2], 2'b00};
    assign bank_select    = req_addr[11:5];
    assign index          = req_addr[4:2];
    assign take           = rst_n && bus_rst_n && req_toggle != resp_toggle;
    assign writing        = take && req_write;
    assign slverr         = !mapped || (req_write && !writable);
    assign reference_mask = 8'b1 << ref_sel;

    // revision code, changed in metal alone
    fsdc_revision #(
        .CODE (ID_REVISION)
    ) u_revision (
        .code (revision)
    );

    // read data, map and access
    always_comb begin
        read_data = 32'h0;
        mapped    = 1'b1;
        writable  = 1'b0;
        case (address)
            ADDR_ID: begin
                read_data = {ID_CODE, revision, ID_LANES};
            end
            ADDR_CTRL: begin
                read_data = {29'b0, auto_apply, continuous, 1'b0};
                writable  = 1'b1;
            end
            ADDR_STATUS: begin
                read_data = {estimates, 12'b0, discarded, capturing, bank, busy};
            end
            ADDR_IRQ_STATUS: begin
                read_data = {28'b0, irq_status};
                writable  = 1'b1;
            end
            ADDR_IRQ_ENABLE: begin
                read_data = {28'b0, irq_enable};
                writable  = 1'b1;
            end
            ADDR_STREAM_ENABLE: begin
                read_data = {24'b0, stream_enable};
                writable  = 1'b1;
            end
            ADDR_REF_SEL: begin
                read_data = {29'b0, ref_sel};
                writable  = 1'b1;
            end
            ADDR_SUM_SHIFT: begin
                read_data = {30'b0, sum_shift};
                writable  = 1'b1;
            end
            ADDR_CAP_SHIFT: begin
                read_data = {28'b0, cap_shift};
                writable  = 1'b1;
            end
            ADDR_SPREAD_FRACTION: begin
                read_data = {24'b0, spread_fraction};
                writable  = 1'b1;
            end
            ADDR_MAX_OFFSET: begin
                read_data = {24'b0, max_offset};
                writable  = 1'b1;
            end
            ADDR_PEAK_MIN: begin
                read_data = peak_min;
                writable  = 1'b1;
            end
            ADDR_STREAM_FLAGS: begin
                read_data = {23'b0, overrun_flag, missing_flags};
                writable  = 1'b1;
            end
            ADDR_SNAP_GROUP: begin
                read_data = {16'b0, snap_group_last};
            end
            ADDR_FIT: begin
                read_data = {15'b0, empty, no_peak & ~reference_mask, fit};
            end
            ADDR_ALIGN: begin
                read_data = {22'b0, align};
            end
            ADDR_EST_CYCLES: begin
                read_data = est_cycles;
            end
            default: begin
                if (bank_select == BANK_OFFSET) begin
                    read_data = {24'b0, shadow_offset[8*index +: 8]};
                    writable  = 1'b1;
                end
                else if (bank_select == BANK_PEAK) begin
                    // the reference reads lag 0, VALID 1, NO_PEAK 0
                    if (index == ref_sel) begin
                        read_data = 32'h0001_0000;
                    end
                    else begin
                        read_data = {14'b0, no_peak[index], lag_valid[index], 7'b0, last_lag[9*index +: 9]};
                    end
                end
                else if (bank_select == BANK_STRENGTH) begin
                    if (index == ref_sel) begin
                        read_data = 32'h0;
                    end
                    else begin
                        read_data = peak_strength[32*index +: 32];
                    end
                end
                else begin
                    mapped = 1'b0;
                end
            end
        endcase
    end

    // write strobes per register
    logic write_ctrl;
    logic write_irq_status;
    logic write_irq_enable;
    logic write_stream_enable;
    logic write_ref_sel;
    logic write_sum_shift;
    logic write_cap_shift;
    logic write_spread_fraction;
    logic write_max_offset;
    logic write_peak_min;
    logic write_stream_flags;
    logic write_offset;

    assign write_ctrl            = writing && address == ADDR_CTRL;
    assign write_irq_status      = writing && address == ADDR_IRQ_STATUS;
    assign write_irq_enable      = writing && address == ADDR_IRQ_ENABLE;
    assign write_stream_enable   = writing && address == ADDR_STREAM_ENABLE;
    assign write_ref_sel         = writing && address == ADDR_REF_SEL;
    assign write_sum_shift       = writing && address == ADDR_SUM_SHIFT;
    assign write_cap_shift       = writing && address == ADDR_CAP_SHIFT;
    assign write_spread_fraction = writing && address == ADDR_SPREAD_FRACTION;
    assign write_max_offset      = writing && address == ADDR_MAX_OFFSET;
    assign write_peak_min        = writing && address == ADDR_PEAK_MIN;
    assign write_stream_flags    = writing && address == ADDR_STREAM_FLAGS;
    assign write_offset          = writing && bank_select == BANK_OFFSET;

    // ----------------------------------------------------------------------
    // Request and response toggles
    // ----------------------------------------------------------------------

    // resp_toggle is also the copy of the last request served, so a request is
    // pending while the two toggles differ. With either reset asserted it
    // follows req_toggle and nothing is replayed or invented when a reset ends.
    // With both asserted it starts from zero, which also clears an unknown
    // power-up state.
    always_ff @(posedge clk) begin
        if (!rst_n && !bus_rst_n) begin
            resp_toggle <= 1'b0;
        end
        else if (!rst_n || !bus_rst_n || take) begin
            resp_toggle <= req_toggle;
        end
    end

    fsdc_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (!rst_n || take),
        .scan_en (scan_en),
        .gclk    (response_clock)
    );

    // clocked only in reset and on an access
    always_ff @(posedge response_clock) begin
        if (!rst_n) begin
            resp_rdata  <= 32'h0;
            resp_slverr <= 1'b0;
        end
        else begin
            resp_rdata  <= req_write ? 32'h0 : read_data;
            resp_slverr <= slverr;
        end
    end

    // ----------------------------------------------------------------------
    // Settings
    // ----------------------------------------------------------------------

    fsdc_clock_gate u_config_gate (
        .clk     (clk),
        .enable  (!rst_n || writing),
        .scan_en (scan_en),
        .gclk    (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (!rst_n) begin
            continuous      <= 1'b0;
            auto_apply      <= 1'b0;
            irq_enable      <= 4'h0;
            stream_enable   <= 8'hFF;
            ref_sel         <= 3'd0;
            sum_shift       <= 2'd3;
            cap_shift       <= 4'd10;
            spread_fraction <= 8'd128;
            max_offset      <= 8'd255;
            peak_min        <= 32'h0001_0000;
        end
        else begin
            if (write_ctrl && req_wstrb[0]) begin
                continuous <= req_wdata[1];
                auto_apply <= req_wdata[2];
            end
            if (write_irq_enable && req_wstrb[0]) begin
                irq_enable <= req_wdata[3:0];
            end
            if (write_stream_enable && req_wstrb[0]) begin
                stream_enable <= req_wdata[7:0];
            end
            if (write_ref_sel && req_wstrb[0]) begin
                ref_sel <= req_wdata[2:0];
            end
            if (write_sum_shift && req_wstrb[0]) begin
                sum_shift <= req_wdata[1:0];
            end
            if (write_cap_shift && req_wstrb[0]) begin
                cap_shift <= req_wdata[3:0];
            end
            if (write_spread_fraction && req_wstrb[0]) begin
                spread_fraction <= req_wdata[7:0];
            end
            if (write_max_offset && req_wstrb[0]) begin
                max_offset <= req_wdata[7:0];
            end
            for (int b = 0; b < 4; b++) begin
                if (write_peak_min && req_wstrb[b]) begin
                    peak_min[8*b +: 8] <= req_wdata[8*b +: 8];
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Shadow offsets
    // ----------------------------------------------------------------------

    fsdc_clock_gate u_offset_gate (
        .clk     (clk),
        .enable  (!rst_n || writing || offset_write),
        .scan_en (scan_en),
        .gclk    (offset_clock)
    );

    // the solver's value wins over a bus write in the same cycle
    always_ff @(posedge offset_clock) begin
        if (!rst_n) begin
            shadow_offset <= 64'h0;
        end
        else begin
            for (int k = 0; k < 8; k++) begin
                if (offset_write && offset_write_mask[k]) begin
                    shadow_offset[8*k +: 8] <= new_offset[8*k +: 8];
                end
                else if (write_offset && index == 3'(k) && req_wstrb[0]) begin
                    shadow_offset[8*k +: 8] <= req_wdata[7:0];
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Control pulses and sum mask
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            est_start       <= 1'b0;
            ref_sel_changed <= 1'b0;
            offset_load_req <= 1'b0;
            sum_enable      <= 8'hFF;
        end
        else begin
            est_start       <= write_ctrl && req_wstrb[0] && req_wdata[0];
            ref_sel_changed <= write_ref_sel && req_wstrb[0] && req_wdata[2:0] != ref_sel;
            offset_load_req <= (write_ctrl && req_wstrb[0] && req_wdata[3]) || (offset_write && auto_apply);
            sum_enable      <= auto_apply ? stream_enable & fit : stream_enable;
        end
    end

    // ----------------------------------------------------------------------
    // Stream flags and interrupt status
    // ----------------------------------------------------------------------

    logic [7:0] missing_clear;
    logic       overrun_clear;
    logic [3:0] irq_clear;
    logic [3:0] irq_set;

    assign missing_clear = write_stream_flags && req_wstrb[0] ? req_wdata[7:0] : 8'h00;
    assign overrun_clear = write_stream_flags && req_wstrb[1] && req_wdata[8];
    assign irq_clear     = write_irq_status && req_wstrb[0] ? req_wdata[3:0] : 4'h0;

    // MISSING and OVERRUN interrupts fire when a flag goes from clear to set
    assign irq_set[0] = solve_done;
    assign irq_set[1] = no_fit_evt;
    assign irq_set[2] = (missing_evt & ~missing_flags) != 8'h00;
    assign irq_set[3] = overrun_evt && !overrun_flag;

    // an event in the same cycle as a clear keeps its bit set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            missing_flags <= 8'h00;
            overrun_flag  <= 1'b0;
            irq_status    <= 4'h0;
            irq_level     <= 1'b0;
        end
        else begin
            missing_flags <= (missing_flags & ~missing_clear) | missing_evt;
            overrun_flag  <= (overrun_flag && !overrun_clear) || overrun_evt;
            irq_status    <= (irq_status & ~irq_clear) | irq_set;
            irq_level     <= (irq_status & irq_enable) != 4'h0;
        end
    end

    // ----------------------------------------------------------------------
    // Estimate status
    // ----------------------------------------------------------------------

    // A REF_SEL change from corr_done up to the cycle before solve_done
    // discards the estimate, the same window in which the solver abandons it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            solving   <= 1'b0;
            abandoned <= 1'b0;
        end
        else if (corr_done) begin
            solving   <= 1'b1;
            abandoned <= ref_sel_changed;
        end
        else if (solve_done) begin
            solving <= 1'b0;
        end
        else if (solving && ref_sel_changed) begin
            abandoned <= 1'b1;
        end
    end

    fsdc_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (!rst_n || solve_done),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    // clocked only in reset and on solve_done
    always_ff @(posedge result_clock) begin
        if (!rst_n) begin
            discarded       <= 1'b0;
            estimates       <= 16'h0;
            snap_group_last <= 16'h0;
            est_cycles      <= 32'h0;
        end
        else begin
            discarded  <= corr_discard || abandoned;
            estimates  <= estimates + 16'h1;
            est_cycles <= cycle_count;
            if (!corr_discard && !abandoned) begin
                snap_group_last <= snap_group;
            end
        end
    end

    // Estimate length counts from an accepted START or, in continuous mode,
    // from the previous solve_done. The clock stops while the engine is idle.
    fsdc_clock_gate u_count_gate (
        .clk     (clk),
        .enable  (!rst_n || busy || continuous || est_start || solve_done),
        .scan_en (scan_en),
        .gclk    (count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (!rst_n) begin
            cycle_count <= 32'h0;
        end
        else if ((est_start && !busy) || solve_done) begin
            cycle_count <= 32'h1;
        end
        else begin
            cycle_count <= cycle_count + 32'h1;
        end
    end

endmodule
