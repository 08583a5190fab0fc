// ----------------------------------------------------------------------
// fumaria_sdc.sv
// Uplink delay-spread controller, top level
// ----------------------------------------------------------------------

module fumaria_sdc #(
    parameter int LANES = 19
) (
    input  logic         clk,
    input  logic         s_axi_aclk,
    input  logic         rst_n,
    input  logic         s_axi_aresetn,
    input  logic [7:0]   ingress_valid,
    input  logic [255:0] ingress_data,
    output logic         egress_valid,
    output logic [31:0]  egress_data,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic         irq,
    input  logic         scan_en,
    input  logic         test_mode,
    // scan chains are stitched in layout
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]  scan_out
);

    // ------------------------------------------------------------------
    // Core reset stages
    // ------------------------------------------------------------------

    logic rst_stage1;
    logic rst_stage2;
    logic rst_stage3;
    logic core_rst_early_n;
    logic core_rst_n;

    // The bus slave takes the first stage to close its READY outputs two
    // core cycles before the core logic enters reset.
    always_ff @(posedge clk) begin
        rst_stage1 <= rst_n;
        rst_stage2 <= rst_stage1;
        rst_stage3 <= rst_stage2;
    end

    assign core_rst_early_n = rst_stage1;
    assign core_rst_n       = rst_stage3;

    assign scan_out = 16'h0000;

    // ------------------------------------------------------------------
    // Signals between units
    // ------------------------------------------------------------------

    // ingress
    logic         grp_valid;
    logic [255:0] grp_data;
    logic [15:0]  grp_count;
    logic [7:0]   wr_ptr;
    logic [7:0]   fill;
    logic         offset_load;
    logic [7:0]   missing_evt;
    logic         overrun_evt;

    // delay lines; every line gives the same valid, line 0's is used
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0]   delay_valid;
    // verilator lint_on UNUSEDSIGNAL
    logic [255:0] delay_samples;
    logic [63:0]  working_offset;

    // capture and lag engine
    logic         snap_start;
    logic         snap_bank;
    logic         snap_abort;
    logic         snap_busy;
    logic         snap_done;
    logic [15:0]  snap_first;
    logic         read_enable;
    logic         read_bank;
    logic [8:0]   read_addr;
    logic [63:0]  read_data;
    logic         busy;
    logic         bank;
    logic         capturing;
    logic         corr_done;
    logic         corr_discard;
    logic [2:0]   corr_ref;
    logic [71:0]  corr_lag;
    logic [255:0] corr_strength;
    logic [15:0]  snap_group;

    // solver
    logic         solve_done;
    logic [7:0]   fit;
    logic [7:0]   no_peak;
    logic         empty;
    logic [9:0]   align;
    logic [7:0]   lag_valid;
    logic [71:0]  last_lag;
    logic [255:0] peak_strength;
    logic [63:0]  new_offset;
    logic         offset_write;
    logic [7:0]   offset_write_mask;
    logic         no_fit_evt;

    // register settings
    logic         est_start;
    logic         continuous;
    // verilator lint_off UNUSEDSIGNAL
    logic         auto_apply;
    // verilator lint_on UNUSEDSIGNAL
    logic [2:0]   ref_sel;
    logic         ref_sel_changed;
    logic [7:0]   stream_enable;
    logic [7:0]   sum_enable;
    logic [1:0]   sum_shift;
    logic [3:0]   cap_shift;
    logic [7:0]   spread_fraction;
    logic [7:0]   max_offset;
    logic [31:0]  peak_min;
    logic [63:0]  shadow_offset;
    logic         offset_load_req;

    // bus handoff
    logic         bus_rst_n;
    logic         req_toggle;
    logic         req_write;
    logic [11:0]  req_addr;
    logic [31:0]  req_wdata;
    logic [3:0]   req_wstrb;
    logic         resp_toggle;
    logic [31:0]  resp_rdata;
    logic         resp_slverr;
    logic         irq_level;

    // ------------------------------------------------------------------
    // Combining path
    // ------------------------------------------------------------------

    fsdc_ingress u_ingress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ingress_valid   (ingress_valid),
        .ingress_data    (ingress_data),
        .stream_enable   (stream_enable),
        .offset_load_req (offset_load_req),
        .grp_valid       (grp_valid),
        .grp_data        (grp_data),
        .grp_count       (grp_count),
        .wr_ptr          (wr_ptr),
        .fill            (fill),
        .offset_load     (offset_load),
        .missing_evt     (missing_evt),
        .overrun_evt     (overrun_evt)
    );

    for (genvar k = 0; k < 8; k++) begin : g_delay
        fsdc_delay_line u_delay (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .test_mode      (test_mode),
            .grp_valid      (grp_valid),
            .sample         (grp_data[32*k +: 32]),
            .wr_ptr         (wr_ptr),
            .fill           (fill),
            .shadow_offset  (shadow_offset[8*k +: 8]),
            .offset_load    (offset_load),
            .out_valid      (delay_valid[k]),
            .out_sample     (delay_samples[32*k +: 32]),
            .working_offset (working_offset[8*k +: 8])
        );
    end

    fsdc_combiner u_combiner (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .out_valid    (delay_valid[0]),
        .out_samples  (delay_samples),
        .sum_enable   (sum_enable),
        .sum_shift    (sum_shift),
        .egress_valid (egress_valid),
        .egress_data  (egress_data)
    );

    // ------------------------------------------------------------------
    // Capture and correlation
    // ------------------------------------------------------------------

    fsdc_capture u_capture (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .grp_valid   (grp_valid),
        .grp_data    (grp_data),
        .grp_count   (grp_count),
        .cap_shift   (cap_shift),
        .snap_start  (snap_start),
        .snap_bank   (snap_bank),
        .snap_abort  (snap_abort),
        .snap_busy   (snap_busy),
        .snap_done   (snap_done),
        .snap_first  (snap_first),
        .read_enable (read_enable),
        .read_bank   (read_bank),
        .read_addr   (read_addr),
        .read_data   (read_data)
    );

    fsdc_lag_engine #(
        .LANES (LANES)
    ) u_lag_engine (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .est_start       (est_start),
        .continuous      (continuous),
        .ref_sel         (ref_sel),
        .ref_sel_changed (ref_sel_changed),
        .solve_done      (solve_done),
        .busy            (busy),
        .bank            (bank),
        .capturing       (capturing),
        .corr_done       (corr_done),
        .corr_discard    (corr_discard),
        .corr_ref        (corr_ref),
        .corr_lag        (corr_lag),
        .corr_strength   (corr_strength),
        .snap_group      (snap_group),
        .snap_start      (snap_start),
        .snap_bank       (snap_bank),
        .snap_abort      (snap_abort),
        .snap_busy       (snap_busy),
        .snap_done       (snap_done),
        .snap_first      (snap_first),
        .read_enable     (read_enable),
        .read_bank       (read_bank),
        .read_addr       (read_addr),
        .read_data       (read_data)
    );

    // ------------------------------------------------------------------
    // Solver and registers
    // ------------------------------------------------------------------

    fsdc_offset_solver u_solver (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .corr_done         (corr_done),
        .corr_discard      (corr_discard),
        .corr_ref          (corr_ref),
        .corr_lag          (corr_lag),
        .corr_strength     (corr_strength),
        .stream_enable     (stream_enable),
        .spread_fraction   (spread_fraction),
        .max_offset        (max_offset),
        .peak_min          (peak_min),
        .working_offset    (working_offset),
        .shadow_offset     (shadow_offset),
        .ref_sel_changed   (ref_sel_changed),
        .solve_done        (solve_done),
        .fit               (fit),
        .no_peak           (no_peak),
        .empty             (empty),
        .align             (align),
        .lag_valid         (lag_valid),
        .last_lag          (last_lag),
        .peak_strength     (peak_strength),
        .new_offset        (new_offset),
        .offset_write      (offset_write),
        .offset_write_mask (offset_write_mask),
        .no_fit_evt        (no_fit_evt)
    );

    fsdc_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .req_wstrb         (req_wstrb),
        .bus_rst_n         (bus_rst_n),
        .resp_toggle       (resp_toggle),
        .resp_rdata        (resp_rdata),
        .resp_slverr       (resp_slverr),
        .irq_level         (irq_level),
        .busy              (busy),
        .bank              (bank),
        .capturing         (capturing),
        .corr_done         (corr_done),
        .corr_discard      (corr_discard),
        .snap_group        (snap_group),
        .solve_done        (solve_done),
        .fit               (fit),
        .no_peak           (no_peak),
        .empty             (empty),
        .align             (align),
        .lag_valid         (lag_valid),
        .last_lag          (last_lag),
        .peak_strength     (peak_strength),
        .new_offset        (new_offset),
        .offset_write      (offset_write),
        .offset_write_mask (offset_write_mask),
        .no_fit_evt        (no_fit_evt),
        .missing_evt       (missing_evt),
        .overrun_evt       (overrun_evt),
        .est_start         (est_start),
        .continuous        (continuous),
        .auto_apply        (auto_apply),
        .ref_sel           (ref_sel),
        .ref_sel_changed   (ref_sel_changed),
        .stream_enable     (stream_enable),
        .sum_enable        (sum_enable),
        .sum_shift         (sum_shift),
        .cap_shift         (cap_shift),
        .spread_fraction   (spread_fraction),
        .max_offset        (max_offset),
        .peak_min          (peak_min),
        .shadow_offset     (shadow_offset),
        .offset_load_req   (offset_load_req)
    );

    // ------------------------------------------------------------------
    // Bus slave, in the s_axi_aclk domain
    // ------------------------------------------------------------------

    fsdc_axil_slave u_axil (
        .s_axi_aclk       (s_axi_aclk),
        .s_axi_aresetn    (s_axi_aresetn),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .irq              (irq),
        .core_rst_early_n (core_rst_early_n),
        .core_rst_n       (core_rst_n),
        .bus_rst_n        (bus_rst_n),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .resp_toggle      (resp_toggle),
        .resp_rdata       (resp_rdata),
        .resp_slverr      (resp_slverr),
        .irq_level        (irq_level)
    );

endmodule
