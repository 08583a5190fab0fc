// ----------------------------------------------------------------------
// fsdc_capture.sv
// Snapshot quantizers, word staging and capture banks
// ----------------------------------------------------------------------

module fsdc_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         grp_valid,
    input  logic [255:0] grp_data,
    input  logic [15:0]  grp_count,
    input  logic [3:0]   cap_shift,
    input  logic         snap_start,
    input  logic         snap_bank,
    input  logic         snap_abort,
    output logic         snap_busy,
    output logic         snap_done,
    output logic [15:0]  snap_first,
    input  logic         read_enable,
    input  logic         read_bank,
    input  logic [8:0]   read_addr,
    output logic [63:0]  read_data
);

    // ------------------------------------------------------------------
    // Snapshot control
    // ------------------------------------------------------------------

    logic       taking;
    logic [8:0] count;
    logic       fill_bank;
    logic       take_group;
    logic       flushing;
    logic [2:0] flush_stream;
    logic       flush_last;

    logic       scaled_valid;
    logic [8:0] scaled_index;
    logic       sample_valid;
    logic [8:0] sample_index;
    logic       write_valid;

    assign take_group = grp_valid & taking;
    assign flush_last = flushing & (flush_stream == 3'd7);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snap_busy    <= 1'b0;
            snap_done    <= 1'b0;
            taking       <= 1'b0;
            count        <= 9'd0;
            fill_bank    <= 1'b0;
            flushing     <= 1'b0;
            flush_stream <= 3'd0;
            scaled_valid <= 1'b0;
            sample_valid <= 1'b0;
            write_valid  <= 1'b0;
        end else if (snap_abort) begin
            snap_busy    <= 1'b0;
            snap_done    <= 1'b0;
            taking       <= 1'b0;
            flushing     <= 1'b0;
            scaled_valid <= 1'b0;
            sample_valid <= 1'b0;
            write_valid  <= 1'b0;
        end else begin
            snap_done <= flush_last;

            // arm on a start, the next accepted group is sample 0
            if (snap_start && !snap_busy) begin
                snap_busy <= 1'b1;
                taking    <= 1'b1;
                count     <= 9'd0;
                fill_bank <= snap_bank;
            end

            if (take_group) begin
                count <= count + 9'd1;
                if (count == 9'd511) begin
                    taking <= 1'b0;
                end
            end

            scaled_valid <= take_group;
            sample_valid <= scaled_valid;
            write_valid  <= sample_valid | flushing;

            // the partial words of streams 1 to 7 follow sample 511
            if (sample_valid && sample_index == 9'd511) begin
                flushing     <= 1'b1;
                flush_stream <= 3'd1;
            end else if (flushing) begin
                flush_stream <= flush_stream + 3'd1;
                if (flush_stream == 3'd7) begin
                    flushing  <= 1'b0;
                    snap_busy <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_group) begin
            scaled_index <= count;
        end
        if (take_group && count == 9'd0) begin
            snap_first <= grp_count;
        end
        if (scaled_valid) begin
            sample_index <= scaled_index;
        end
    end

    // ------------------------------------------------------------------
    // Quantizers
    // ------------------------------------------------------------------

    // Each part is doubled and then shifted, so (s + 2^(c-1)) >>> c
    // becomes (t + 1) >>> 1 with t = 2s >>> c, which also holds for c = 0.
    logic [3:0] shift;

    always_ff @(posedge clk) begin
        shift <= (cap_shift > 4'd12) ? 4'd12 : cap_shift;
    end

    logic        scaled_clk;
    logic [4:0]  part_bits  [16];
    logic [15:0] part_over;
    logic [15:0] part_under;

    fsdc_clock_gate u_scaled_gate (
        .clk     (clk),
        .enable  (take_group),
        .scan_en (scan_en),
        .gclk    (scaled_clk)
    );

    for (genvar c = 0; c < 16; c++) begin : g_part
        logic signed [16:0] scaled;

        assign scaled = $signed({grp_data[16*c +: 16], 1'b0}) >>> shift;

        always_ff @(posedge scaled_clk) begin
            part_bits[c]  <= scaled[4:0];
            part_over[c]  <= scaled > 17'sd14;
            part_under[c] <= scaled < -17'sd15;
        end
    end

    // rounding and symmetric saturation to -7..7
    logic        sample_clk;
    logic [63:0] sample_word;

    fsdc_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (scaled_valid),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    for (genvar c = 0; c < 16; c++) begin : g_round
        logic [3:0] rounded;

        assign rounded = 4'((part_bits[c] + 5'd1) >> 1);

        always_ff @(posedge sample_clk) begin
            if (part_over[c]) begin
                sample_word[4*c +: 4] <= 4'(7);
            end else if (part_under[c]) begin
                sample_word[4*c +: 4] <= 4'(-7);
            end else begin
                sample_word[4*c +: 4] <= rounded;
            end
        end
    end

    // ------------------------------------------------------------------
    // Word staging
    // ------------------------------------------------------------------

    // Sample n of stream k goes to byte (n + k) & 7, so group phase
    // j = n & 7 writes one staging byte of every stream but 7 - j.
    logic [7:0] stage_clk;
    logic [7:0] staged [8][7];

    for (genvar j = 0; j < 8; j++) begin : g_stage_gate
        fsdc_clock_gate u_gate (
            .clk     (clk),
            .enable  (sample_valid && sample_index[2:0] == 3'(j)),
            .scan_en (scan_en),
            .gclk    (stage_clk[j])
        );
    end

    for (genvar k = 0; k < 8; k++) begin : g_stage_stream
        for (genvar p = 0; p < 7; p++) begin : g_stage_byte
            logic [7:0] value;

            always_ff @(posedge stage_clk[(p - k) & 7]) begin
                value <= sample_word[8*k +: 8];
            end

            assign staged[k][p] = value;
        end
    end

    // ------------------------------------------------------------------
    // Bank write word
    // ------------------------------------------------------------------

    logic [2:0]  word_stream;
    logic [7:0]  word_top;
    logic [55:0] word_low;
    logic [7:0]  word_mask;
    logic [8:0]  word_addr;
    logic        write_clk;
    logic [63:0] write_data;
    logic [7:0]  write_mask;
    logic [8:0]  write_addr;

    assign word_stream = flushing ? flush_stream : ~sample_index[2:0];
    assign word_top    = flushing ? 8'h00 : sample_word[8*word_stream +: 8];

    for (genvar p = 0; p < 7; p++) begin : g_word_byte
        assign word_low[8*p +: 8] = staged[word_stream][p];
    end

    // first word of a stream keeps bytes 0..k-1 for the wrapped tail
    always_comb begin
        if (flushing) begin
            word_mask = ~(8'hff << flush_stream);
            word_addr = {flush_stream, 6'd0};
        end else if (sample_index[8:3] == 6'd0) begin
            word_mask = 8'hff << word_stream;
            word_addr = {word_stream, 6'd0};
        end else begin
            word_mask = 8'hff;
            word_addr = {word_stream, sample_index[8:3]};
        end
    end

    fsdc_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (sample_valid | flushing),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data <= {word_top, word_low};
        write_mask <= word_mask;
        write_addr <= word_addr;
    end

    // ------------------------------------------------------------------
    // Capture banks
    // ------------------------------------------------------------------

    logic [63:0] write_bits;
    logic [1:0]  read_pending;
    logic        read_bank_d1;
    logic        read_bank_d2;
    logic [63:0] bank_out [2];

    for (genvar p = 0; p < 8; p++) begin : g_mask_bits
        assign write_bits[8*p +: 8] = {8{write_mask[p]}};
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic        bank_write;
        logic        bank_read;
        logic [8:0]  bank_addr;
        logic [63:0] bank_rdata;
        logic        out_clk;
        logic [63:0] out_value;

        assign bank_write = write_valid & (fill_bank == 1'(b));
        assign bank_read  = read_enable & (read_bank == 1'(b)) & ~bank_write;
        assign bank_addr  = bank_write ? write_addr : read_addr;

        fsdc_sram_512x64 u_bank (
            .clk       (clk),
            .test_mode (test_mode),
            .select    (bank_write | bank_read),
            .write     (bank_write),
            .addr      (bank_addr),
            .wdata     (write_data),
            .wmask     (write_bits),
            .rdata     (bank_rdata)
        );

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pending[b] <= 1'b0;
            end else begin
                read_pending[b] <= bank_read;
            end
        end

        // macro output taken with no logic in front
        fsdc_clock_gate u_out_gate (
            .clk     (clk),
            .enable  (read_pending[b]),
            .scan_en (scan_en),
            .gclk    (out_clk)
        );

        always_ff @(posedge out_clk) begin
            out_value <= bank_rdata;
        end

        assign bank_out[b] = out_value;
    end

    always_ff @(posedge clk) begin
        read_bank_d1 <= read_bank;
        read_bank_d2 <= read_bank_d1;
    end

    assign read_data = read_bank_d2 ? bank_out[1] : bank_out[0];

endmodule
