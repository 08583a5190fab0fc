// ----------------------------------------------------------------------
// fsdc_ingress.sv
// Ingress register, group detection and write pointer
// ----------------------------------------------------------------------

module fsdc_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   ingress_valid,
    input  logic [255:0] ingress_data,
    input  logic [7:0]   stream_enable,
    input  logic         offset_load_req,
    output logic         grp_valid,
    output logic [255:0] grp_data,
    output logic [15:0]  grp_count,
    output logic [7:0]   wr_ptr,
    output logic [7:0]   fill,
    output logic         offset_load,
    output logic [7:0]   missing_evt,
    output logic         overrun_evt
);

    logic         group_seen;
    logic         accept;
    logic         overrun;
    logic [255:0] masked_data;
    logic         data_clk;
    logic         write_stage;
    logic         load_pending;

    // group detection
    assign group_seen = |ingress_valid;
    assign accept     = rst_n & group_seen & ~grp_valid;
    assign overrun    = rst_n & group_seen & grp_valid;

    // invalid streams enter as zero
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            masked_data[32*k +: 32] = {32{ingress_valid[k]}} & ingress_data[32*k +: 32];
        end
    end

    // ingress register
    fsdc_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        grp_data <= masked_data;
    end

    // group stages and events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grp_valid   <= 1'b0;
            write_stage <= 1'b0;
            grp_count   <= 16'hFFFF;
            missing_evt <= 8'h00;
            overrun_evt <= 1'b0;
        end else begin
            grp_valid   <= accept;
            write_stage <= grp_valid;
            if (accept) begin
                grp_count <= grp_count + 16'd1;
            end
            missing_evt <= {8{accept}} & stream_enable & ~ingress_valid;
            overrun_evt <= overrun;
        end
    end

    // shared write pointer and fill count, advanced after each write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ptr <= 8'h00;
            fill   <= 8'h00;
        end else if (write_stage) begin
            wr_ptr <= wr_ptr + 8'd1;
            if (fill != 8'hFF) begin
                fill <= fill + 8'd1;
            end
        end
    end

    // The request is registered before a group may take it, so the
    // shadow offsets written with it are settled at the address stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
        end else begin
            load_pending <= offset_load_req | (load_pending & ~grp_valid);
        end
    end

    assign offset_load = grp_valid & load_pending;

endmodule
