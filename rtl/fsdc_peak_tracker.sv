// ----------------------------------------------------------------------
// fsdc_peak_tracker.sv
// Strength squaring and per-remote peak search
// ----------------------------------------------------------------------

module fsdc_peak_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [2:0]   ref_stream,
    input  logic         pick,
    input  logic         pick_im,
    input  logic [39:0]  result_in,
    output logic         ready,
    output logic [71:0]  peak_lag,
    output logic [255:0] peak_strength
);

    // ------------------------------------------------------------------
    // Broadcast registers
    // ------------------------------------------------------------------

    logic starting;
    logic picking;
    logic picking_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            starting   <= 1'b0;
            picking    <= 1'b0;
            picking_im <= 1'b0;
        end else begin
            starting   <= start;
            picking    <= pick;
            picking_im <= pick_im;
        end
    end

    // ------------------------------------------------------------------
    // Squaring pipeline, Re then Im of each lane
    // ------------------------------------------------------------------

    logic value_valid;
    logic value_im;
    logic magnitude_valid;
    logic magnitude_im;
    logic digit_valid;
    logic digit_im;
    logic csa_valid;
    logic csa_im;
    logic square_valid;
    logic square_im;
    logic strength_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            value_valid     <= 1'b0;
            magnitude_valid <= 1'b0;
            digit_valid     <= 1'b0;
            csa_valid       <= 1'b0;
            square_valid    <= 1'b0;
            strength_valid  <= 1'b0;
        end else begin
            value_valid     <= picking;
            magnitude_valid <= value_valid;
            digit_valid     <= magnitude_valid;
            csa_valid       <= digit_valid;
            square_valid    <= csa_valid;
            strength_valid  <= square_valid & square_im;
        end
    end

    always_ff @(posedge clk) begin
        value_im     <= picking_im;
        magnitude_im <= value_im;
        digit_im     <= magnitude_im;
        csa_im       <= digit_im;
        square_im    <= csa_im;
    end

    // one half of the lane 0 result
    logic               value_clk;
    logic signed [19:0] value;

    fsdc_clock_gate u_value_gate (
        .clk     (clk),
        .enable  (picking),
        .scan_en (scan_en),
        .gclk    (value_clk)
    );

    always_ff @(posedge value_clk) begin
        value <= picking_im ? result_in[19:0] : result_in[39:20];
    end

    // |C| <= 512 * 98 = 50176, so the magnitude fits 16 bits
    logic        magnitude_clk;
    logic [15:0] value_abs;
    logic [15:0] magnitude;

    assign value_abs = value[19] ? 16'(-value) : 16'(value);

    fsdc_clock_gate u_magnitude_gate (
        .clk     (clk),
        .enable  (value_valid),
        .scan_en (scan_en),
        .gclk    (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        magnitude <= value_abs;
    end

    // With 4-bit digits d0..d3 of the magnitude,
    // m^2 = sum dk^2 2^(8k) + sum(k < l) dk dl 2^(4(k+l)+1).
    logic       digit_clk;
    logic [3:0] digit [4];
    logic [7:0] square_00;
    logic [7:0] square_11;
    logic [7:0] square_22;
    logic [7:0] square_33;
    logic [7:0] cross_01;
    logic [7:0] cross_02;
    logic [7:0] cross_03;
    logic [7:0] cross_12;
    logic [7:0] cross_13;
    logic [7:0] cross_23;

    for (genvar k = 0; k < 4; k++) begin : g_digit
        assign digit[k] = magnitude[4*k +: 4];
    end

    fsdc_clock_gate u_digit_gate (
        .clk     (clk),
        .enable  (magnitude_valid),
        .scan_en (scan_en),
        .gclk    (digit_clk)
    );

    always_ff @(posedge digit_clk) begin
        square_00 <= digit[0] * digit[0];
        square_11 <= digit[1] * digit[1];
        square_22 <= digit[2] * digit[2];
        square_33 <= digit[3] * digit[3];
        cross_01  <= digit[0] * digit[1];
        cross_02  <= digit[0] * digit[2];
        cross_03  <= digit[0] * digit[3];
        cross_12  <= digit[1] * digit[2];
        cross_13  <= digit[1] * digit[3];
        cross_23  <= digit[2] * digit[3];
    end

    // five rows, none overlapping within itself, in three carry-save levels
    logic        csa_clk;
    logic [31:0] row_square;
    logic [31:0] row_1;
    logic [31:0] row_2;
    logic [31:0] row_3;
    logic [31:0] row_4;
    logic [31:0] level1_sum;
    logic [31:0] level1_carry;
    logic [31:0] level2_sum;
    logic [31:0] level2_carry;
    logic [31:0] csa_sum;
    logic [31:0] csa_carry;

    assign row_square   = {square_33, square_22, square_11, square_00};
    assign row_1        = (32'(cross_01) << 5) | (32'(cross_13) << 17);
    assign row_2        = (32'(cross_02) << 9) | (32'(cross_23) << 21);
    assign row_3        = 32'(cross_03) << 13;
    assign row_4        = 32'(cross_12) << 13;
    assign level1_sum   = row_square ^ row_1 ^ row_2;
    assign level1_carry = ((row_square & row_1) | (row_square & row_2) | (row_1 & row_2)) << 1;
    assign level2_sum   = level1_sum ^ level1_carry ^ row_3;
    assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & row_3) | (level1_carry & row_3)) << 1;

    fsdc_clock_gate u_csa_gate (
        .clk     (clk),
        .enable  (digit_valid),
        .scan_en (scan_en),
        .gclk    (csa_clk)
    );

    always_ff @(posedge csa_clk) begin
        csa_sum   <= level2_sum ^ level2_carry ^ row_4;
        csa_carry <= ((level2_sum & level2_carry) | (level2_sum & row_4) | (level2_carry & row_4)) << 1;
    end

    // carry-propagate add
    logic        square_clk;
    logic [31:0] square;

    fsdc_clock_gate u_square_gate (
        .clk     (clk),
        .enable  (csa_valid),
        .scan_en (scan_en),
        .gclk    (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square <= csa_sum + csa_carry;
    end

    // Re^2 waits one cycle for Im^2
    logic        hold_clk;
    logic        strength_clk;
    logic [31:0] square_re;
    logic [31:0] strength;

    fsdc_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (square_valid & ~square_im),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    fsdc_clock_gate u_strength_gate (
        .clk     (clk),
        .enable  (square_valid & square_im),
        .scan_en (scan_en),
        .gclk    (strength_clk)
    );

    always_ff @(posedge hold_clk) begin
        square_re <= square;
    end

    always_ff @(posedge strength_clk) begin
        strength <= square_re + square;
    end

    // ------------------------------------------------------------------
    // Peak search
    // ------------------------------------------------------------------

    // Strengths arrive in job order, remote by remote and lag by lag, so
    // a tie keeps the earlier, lower lag.
    logic        active;
    logic [2:0]  remote;
    logic [8:0]  lag_index;
    logic        counted;
    logic        better;
    logic        remote_end;
    logic        best_clk;
    logic [31:0] best_strength;
    logic [8:0]  best_lag;
    logic [31:0] next_strength;
    logic [8:0]  next_lag;

    assign counted       = strength_valid & active;
    assign better        = (lag_index == 9'd0) | (strength > best_strength);
    assign remote_end    = lag_index == 9'd256;
    assign next_strength = better ? strength : best_strength;
    assign next_lag      = better ? lag_index - 9'd128 : best_lag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active    <= 1'b0;
            remote    <= 3'd0;
            lag_index <= 9'd0;
            ready     <= 1'b0;
        end else begin
            ready <= 1'b0;
            if (starting) begin
                active    <= 1'b1;
                remote    <= 3'd0;
                lag_index <= 9'd0;
            end else if (counted) begin
                if (remote_end) begin
                    lag_index <= 9'd0;
                    remote    <= remote + 3'd1;
                    if (remote == 3'd6) begin
                        active <= 1'b0;
                        ready  <= 1'b1;
                    end
                end else begin
                    lag_index <= lag_index + 9'd1;
                end
            end
        end
    end

    fsdc_clock_gate u_best_gate (
        .clk     (clk),
        .enable  (counted & better),
        .scan_en (scan_en),
        .gclk    (best_clk)
    );

    always_ff @(posedge best_clk) begin
        best_strength <= strength;
        best_lag      <= lag_index - 9'd128;
    end

    // peak of each remote, published when the estimate ends
    logic [8:0]  found_lag      [7];
    logic [31:0] found_strength [7];

    for (genvar q = 0; q < 7; q++) begin : g_found
        logic        found_clk;
        logic [8:0]  lag_value;
        logic [31:0] strength_value;

        fsdc_clock_gate u_gate (
            .clk     (clk),
            .enable  (counted & remote_end & (remote == 3'(q))),
            .scan_en (scan_en),
            .gclk    (found_clk)
        );

        always_ff @(posedge found_clk) begin
            lag_value      <= next_lag;
            strength_value <= next_strength;
        end

        assign found_lag[q]      = lag_value;
        assign found_strength[q] = strength_value;
    end

    // ------------------------------------------------------------------
    // Results per stream
    // ------------------------------------------------------------------

    // stream k is remote k below the reference and remote k - 1 above it
    logic        output_clk;
    logic [8:0]  lag_out      [8];
    logic [31:0] strength_out [8];

    assign lag_out[0]      = (ref_stream == 3'd0) ? 9'd0 : found_lag[0];
    assign strength_out[0] = (ref_stream == 3'd0) ? 32'd0 : found_strength[0];
    assign lag_out[7]      = (ref_stream == 3'd7) ? 9'd0 : found_lag[6];
    assign strength_out[7] = (ref_stream == 3'd7) ? 32'd0 : found_strength[6];

    for (genvar k = 1; k < 7; k++) begin : g_map
        always_comb begin
            if (ref_stream == 3'(k)) begin
                lag_out[k]      = 9'd0;
                strength_out[k] = 32'd0;
            end else if (ref_stream > 3'(k)) begin
                lag_out[k]      = found_lag[k];
                strength_out[k] = found_strength[k];
            end else begin
                lag_out[k]      = found_lag[k-1];
                strength_out[k] = found_strength[k-1];
            end
        end
    end

    fsdc_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (ready),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_stream
        always_ff @(posedge output_clk) begin
            peak_lag[9*k +: 9]        <= lag_out[k];
            peak_strength[32*k +: 32] <= strength_out[k];
        end
    end

endmodule
