// ----------------------------------------------------------------------
// fsdc_delay_line.sv
// One stream delay, SRAM read before write
// ----------------------------------------------------------------------

module fsdc_delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        grp_valid,
    input  logic [31:0] sample,
    input  logic [7:0]  wr_ptr,
    input  logic [7:0]  fill,
    input  logic [7:0]  shadow_offset,
    input  logic        offset_load,
    output logic        out_valid,
    output logic [31:0] out_sample,
    output logic [7:0]  working_offset
);

    logic [7:0]  offset;
    logic        read_bypass;
    logic        read_zero;
    logic        read_ram;
    logic        write_stage;
    logic        use_bypass;
    logic        use_ram;
    logic        ram_select;
    logic [7:0]  ram_addr;
    logic [31:0] ram_rdata;
    logic        ram_out_enable;
    logic        bypass_out_enable;
    logic        ram_out_clk;
    logic        bypass_out_clk;
    logic [31:0] ram_out;
    logic [31:0] bypass_out;

    // address stage: a pending load replaces the working offset
    assign offset      = offset_load ? shadow_offset : working_offset;
    assign read_bypass = offset == 8'h00;
    assign read_zero   = fill < offset;
    assign read_ram    = grp_valid & ~read_bypass & ~read_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            working_offset <= 8'h00;
            use_bypass     <= 1'b0;
            use_ram        <= 1'b0;
            write_stage    <= 1'b0;
        end else begin
            if (offset_load) begin
                working_offset <= shadow_offset;
            end
            if (grp_valid) begin
                use_bypass <= read_bypass;
                use_ram    <= ~read_bypass & ~read_zero;
            end
            write_stage <= grp_valid;
        end
    end

    // read at the address stage, write one cycle later
    assign ram_select = read_ram | write_stage;
    assign ram_addr   = write_stage ? wr_ptr : wr_ptr - offset;

    fsdc_sram_256x32 u_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .select    (ram_select),
        .write     (write_stage),
        .addr      (ram_addr),
        .wdata     (sample),
        .rdata     (ram_rdata)
    );

    // output registers, the SRAM one taking the macro output directly
    assign ram_out_enable    = write_stage & use_ram;
    assign bypass_out_enable = write_stage & use_bypass;

    fsdc_clock_gate u_ram_out_gate (
        .clk     (clk),
        .enable  (ram_out_enable),
        .scan_en (scan_en),
        .gclk    (ram_out_clk)
    );

    fsdc_clock_gate u_bypass_out_gate (
        .clk     (clk),
        .enable  (bypass_out_enable),
        .scan_en (scan_en),
        .gclk    (bypass_out_clk)
    );

    always_ff @(posedge ram_out_clk) begin
        ram_out <= ram_rdata;
    end

    always_ff @(posedge bypass_out_clk) begin
        bypass_out <= sample;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= write_stage;
        end
    end

    // The selects are held until the next group's address stage, which
    // comes no earlier than the edge that ends this group's output cycle.
    assign out_sample = use_ram ? ram_out : (use_bypass ? bypass_out : 32'h0000_0000);

endmodule
