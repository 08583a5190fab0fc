// ----------------------------------------------------------------------
// fsdc_offset_solver.sv
// Window start, delay-line offsets and fit flags
// ----------------------------------------------------------------------

module fsdc_offset_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         corr_done,
    input  logic         corr_discard,
    input  logic [2:0]   corr_ref,
    input  logic [71:0]  corr_lag,
    input  logic [255:0] corr_strength,
    input  logic [7:0]   stream_enable,
    input  logic [7:0]   spread_fraction,
    input  logic [7:0]   max_offset,
    input  logic [31:0]  peak_min,
    input  logic [63:0]  working_offset,
    input  logic [63:0]  shadow_offset,
    input  logic         ref_sel_changed,
    output logic         solve_done,
    output logic [7:0]   fit,
    output logic [7:0]   no_peak,
    output logic         empty,
    output logic [9:0]   align,
    output logic [7:0]   lag_valid,
    output logic [71:0]  last_lag,
    output logic [255:0] peak_strength,
    output logic [63:0]  new_offset,
    output logic         offset_write,
    output logic [7:0]   offset_write_mask,
    output logic         no_fit_evt
);

    // ----------------------------------------------------------------------
    // State machine
    // ----------------------------------------------------------------------

    typedef enum logic [2:0] {
        S_IDLE    = 3'd0,
        S_PEAKS   = 3'd1,
        S_PREP    = 3'd2,
        S_SEARCH  = 3'd3,
        S_OFFSETS = 3'd4,
        S_SPREAD  = 3'd5,
        S_COMMIT  = 3'd6
    } state_t;

    state_t      state;
    logic [6:0]  step;
    logic        search_issue;
    logic        offsets_issue;

    // settings taken at corr_done
    logic [7:0]  anchor;
    logic [7:0]  enabled;
    logic [7:0]  offset_limit;
    logic [7:0]  width;
    logic [31:0] peak_minimum;
    logic        discard;
    logic        settings_clock;

    logic [31:0] step_strength;
    logic [7:0]  current;
    logic        abandon;

    // prepared lags
    logic [8:0]  tau [8];
    logic [7:0]  participant;
    logic [8:0]  reach;
    logic        no_remote;
    logic        prepare_clock;

    // candidate search pipeline
    logic        p1_valid;
    logic        p1_first;
    logic        p1_last;
    logic [2:0]  p1_k;
    logic [8:0]  p1_tau_j;
    logic [8:0]  p1_tau_k;
    logic        p1_part_j;
    logic        p1_part_k;
    logic        p2_valid;
    logic        p2_first;
    logic        p2_last;
    logic [2:0]  p2_k;
    logic [8:0]  p2_tau_k;
    logic        p2_part_j;
    logic        p2_part_k;
    logic        p2_upper;
    logic [10:0] p2_lower;
    logic [9:0]  p2_align;
    logic        p3_valid;
    logic        p3_first;
    logic        p3_last;
    logic [2:0]  p3_k;
    logic        p3_part_j;
    logic        p3_fit;
    logic [9:0]  p3_align;
    logic        candidate_done;
    logic        candidate_part;
    logic [7:0]  candidate_mask;
    logic [3:0]  candidate_count;
    logic [9:0]  candidate_align;
    logic        candidate_better;
    logic        candidate_take;
    logic [3:0]  best_count;
    logic [9:0]  best_align;
    logic [7:0]  best_mask;

    // offset and arrival pipeline
    logic        q1_valid;
    logic        q1_last;
    logic [8:0]  q1_tau;
    logic [7:0]  q1_work;
    logic [7:0]  q1_shadow;
    logic        q1_member;
    logic        q2_valid;
    logic        q2_last;
    logic [8:0]  q2_gap;
    logic [9:0]  q2_arrival;
    logic [7:0]  q2_shadow;
    logic        q2_member;
    logic        arrival_seen;
    logic [9:0]  arrival_high;
    logic [9:0]  arrival_low;
    logic [10:0] spread;
    logic        offset_clock;

    // commit
    logic [7:0]  previous_fit;
    logic        keep;
    logic        commit;
    logic        solved;
    logic [7:0]  fit_next;
    logic        result_clock;

    // ----------------------------------------------------------------------
    // Settings and peak test
    // ----------------------------------------------------------------------

    fsdc_clock_gate u_settings_gate (
        .clk     (clk),
        .enable  (state == S_IDLE && corr_done),
        .scan_en (scan_en),
        .gclk    (settings_clock)
    );

    // clocked only at corr_done, W = SPREAD_FRACTION * 144 / 256 = SPREAD_FRACTION * 9 / 16
    always_ff @(posedge settings_clock) begin
        anchor       <= 8'b1 << corr_ref;
        enabled      <= stream_enable;
        offset_limit <= max_offset;
        width        <= 8'(({4'b0, spread_fraction} + {1'b0, spread_fraction, 3'b0}) >> 4);
        peak_minimum <= peak_min;
        discard      <= corr_discard;
    end

    // One stream per step, shifted in from the top. The reference is never a
    // current peak.
    assign step_strength = corr_strength[32*step[2:0] +: 32];

    always_ff @(posedge clk) begin
        if (state == S_PEAKS) begin
            current <= {step_strength >= peak_minimum && !anchor[step[2:0]], current[7:1]};
        end
    end

    // A REF_SEL change from corr_done up to the commit cycle abandons the estimate
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abandon <= 1'b0;
        end
        else if (state == S_IDLE) begin
            abandon <= corr_done && ref_sel_changed;
        end
        else begin
            abandon <= abandon || ref_sel_changed;
        end
    end

    // ----------------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------------

    assign search_issue  = state == S_SEARCH && !step[6];
    assign offsets_issue = state == S_OFFSETS && !step[3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            step  <= '0;
        end
        else begin
            case (state)
                S_IDLE: begin
                    if (corr_done) begin
                        state <= corr_discard ? S_COMMIT : S_PEAKS;
                    end
                    step <= '0;
                end
                S_PEAKS: begin
                    step <= step + 7'd1;
                    if (step[2:0] == 3'd7) begin
                        state <= S_PREP;
                    end
                end
                S_PREP: begin
                    state <= S_SEARCH;
                    step  <= '0;
                end
                S_SEARCH: begin
                    if (!step[6]) begin
                        step <= step + 7'd1;
                    end
                    else if (candidate_done && !p1_valid && !p2_valid && !p3_valid) begin
                        state <= S_OFFSETS;
                        step  <= '0;
                    end
                end
                S_OFFSETS: begin
                    if (!step[3]) begin
                        step <= step + 7'd1;
                    end
                    if (q2_valid && q2_last) begin
                        state <= S_SPREAD;
                    end
                end
                S_SPREAD: begin
                    state <= S_COMMIT;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Participants and lags
    // ----------------------------------------------------------------------

    fsdc_clock_gate u_prepare_gate (
        .clk     (clk),
        .enable  (state == S_PREP),
        .scan_en (scan_en),
        .gclk    (prepare_clock)
    );

    // Clocked only in S_PREP. The reference sits at lag 0, a NO_PEAK remote
    // keeps its last valid lag.
    always_ff @(posedge prepare_clock) begin
        for (int k = 0; k < 8; k++) begin
            if (anchor[k]) begin
                tau[k] <= 9'd0;
            end
            else if (current[k]) begin
                tau[k] <= corr_lag[9*k +: 9];
            end
            else begin
                tau[k] <= last_lag[9*k +: 9];
            end
        end
        participant <= anchor | (enabled & (current | lag_valid));
        reach       <= {1'b0, width} + {1'b0, offset_limit};
        no_remote   <= (current & enabled) == 8'b0;
    end

    // ----------------------------------------------------------------------
    // Candidate search: step = {j, k}, A_j = tau_j - W, k fits when
    // tau_j - W - MAX_OFFSET <= tau_k <= tau_j
    // ----------------------------------------------------------------------

    // select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
        end
        else begin
            p1_valid <= search_issue;
        end
    end

    always_ff @(posedge clk) begin
        p1_first  <= step[2:0] == 3'd0;
        p1_last   <= step[2:0] == 3'd7;
        p1_k      <= step[2:0];
        p1_tau_j  <= tau[step[5:3]];
        p1_tau_k  <= tau[step[2:0]];
        p1_part_j <= participant[step[5:3]];
        p1_part_k <= participant[step[2:0]];
    end

    // bounds
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p2_valid <= 1'b0;
        end
        else begin
            p2_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        p2_first  <= p1_first;
        p2_last   <= p1_last;
        p2_k      <= p1_k;
        p2_tau_k  <= p1_tau_k;
        p2_part_j <= p1_part_j;
        p2_part_k <= p1_part_k;
        p2_upper  <= $signed(p1_tau_k) <= $signed(p1_tau_j);
        p2_lower  <= {{2{p1_tau_j[8]}}, p1_tau_j} - {2'b0, reach};
        p2_align  <= {p1_tau_j[8], p1_tau_j} - {2'b0, width};
    end

    // fit test
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p3_valid <= 1'b0;
        end
        else begin
            p3_valid <= p2_valid;
        end
    end

    always_ff @(posedge clk) begin
        p3_first  <= p2_first;
        p3_last   <= p2_last;
        p3_k      <= p2_k;
        p3_part_j <= p2_part_j;
        p3_align  <= p2_align;
        p3_fit    <= p2_part_k && p2_upper && $signed({{2{p2_tau_k[8]}}, p2_tau_k}) >= $signed(p2_lower);
    end

    // fit set and count of one candidate
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_done <= 1'b0;
        end
        else begin
            candidate_done <= p3_valid && p3_last;
        end
    end

    always_ff @(posedge clk) begin
        if (p3_valid) begin
            candidate_mask  <= (p3_first ? 8'b0 : candidate_mask) | ({7'b0, p3_fit} << p3_k);
            candidate_count <= (p3_first ? 4'd0 : candidate_count) + {3'b0, p3_fit};
            candidate_align <= p3_align;
            candidate_part  <= p3_part_j;
        end
    end

    // best candidate, smallest A on a tie
    assign candidate_better = candidate_count > best_count ||
                              (candidate_count == best_count && $signed(candidate_align) < $signed(best_align));
    assign candidate_take   = candidate_done && candidate_part && (candidate_mask & anchor) != 8'b0 &&
                              candidate_better;

    always_ff @(posedge clk) begin
        if (state == S_PREP) begin
            best_count <= 4'd0;
        end
        else if (candidate_take) begin
            best_count <= candidate_count;
            best_align <= candidate_align;
            best_mask  <= candidate_mask;
        end
    end

    // ----------------------------------------------------------------------
    // Offsets d = max(0, A - tau) and arrivals tau + working offset
    // ----------------------------------------------------------------------

    // select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q1_valid <= 1'b0;
        end
        else begin
            q1_valid <= offsets_issue;
        end
    end

    always_ff @(posedge clk) begin
        q1_last   <= step[2:0] == 3'd7;
        q1_tau    <= tau[step[2:0]];
        q1_work   <= working_offset[8*step[2:0] +: 8];
        q1_shadow <= shadow_offset[8*step[2:0] +: 8];
        q1_member <= best_mask[step[2:0]];
    end

    // differences
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q2_valid <= 1'b0;
        end
        else begin
            q2_valid <= q1_valid;
        end
    end

    always_ff @(posedge clk) begin
        q2_last    <= q1_last;
        q2_shadow  <= q1_shadow;
        q2_member  <= q1_member;
        q2_gap     <= best_align[8:0] - q1_tau;
        q2_arrival <= {q1_tau[8], q1_tau} + {2'b0, q1_work};
    end

    fsdc_clock_gate u_offset_gate (
        .clk     (clk),
        .enable  (q2_valid),
        .scan_en (scan_en),
        .gclk    (offset_clock)
    );

    // Clocked once per stream, stream 0 first, so after eight steps each
    // stream sits in its own byte. A member's A - tau lies in -W..MAX_OFFSET,
    // so nine bits hold it exactly. Other streams carry their shadow value.
    always_ff @(posedge offset_clock) begin
        if (!q2_member) begin
            new_offset <= {q2_shadow, new_offset[63:8]};
        end
        else if (q2_gap[8]) begin
            new_offset <= {8'd0, new_offset[63:8]};
        end
        else begin
            new_offset <= {q2_gap[7:0], new_offset[63:8]};
        end
    end

    // arrival range of the fit set under the working offsets
    always_ff @(posedge clk) begin
        if (state == S_SEARCH) begin
            arrival_seen <= 1'b0;
        end
        else if (q2_valid && q2_member) begin
            arrival_seen <= 1'b1;
            if (!arrival_seen || $signed(q2_arrival) > $signed(arrival_high)) begin
                arrival_high <= q2_arrival;
            end
            if (!arrival_seen || $signed(q2_arrival) < $signed(arrival_low)) begin
                arrival_low <= q2_arrival;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == S_SPREAD) begin
            spread <= {arrival_high[9], arrival_high} - {arrival_low[9], arrival_low};
        end
    end

    // ----------------------------------------------------------------------
    // Commit
    // ----------------------------------------------------------------------

    assign keep   = best_mask == previous_fit && spread <= {3'b0, width};
    assign commit = state == S_COMMIT && !discard && !abandon && !ref_sel_changed;
    assign solved = commit && !no_remote;

    // only a participant with a current valid peak that does not fit is cleared
    assign fit_next = ~(current & participant & ~best_mask);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            solve_done        <= 1'b0;
            offset_write      <= 1'b0;
            no_fit_evt        <= 1'b0;
            fit               <= 8'hFF;
            no_peak           <= 8'h00;
            empty             <= 1'b0;
            align             <= 10'd0;
            offset_write_mask <= 8'h00;
        end
        else begin
            solve_done   <= state == S_COMMIT;
            offset_write <= solved && !keep;
            no_fit_evt   <= solved && (enabled & ~fit_next) != 8'b0;
            if (commit) begin
                no_peak <= ~current & ~anchor;
                empty   <= no_remote;
            end
            if (solved) begin
                fit   <= fit_next;
                align <= best_align;
            end
            if (solved && !keep) begin
                offset_write_mask <= best_mask;
            end
        end
    end

    // valid lags and the previous fit set start again after a REF_SEL change
    always_ff @(posedge clk) begin
        if (!rst_n || ref_sel_changed) begin
            lag_valid    <= 8'h00;
            previous_fit <= 8'h00;
        end
        else begin
            if (commit) begin
                lag_valid <= lag_valid | current;
            end
            if (solved) begin
                previous_fit <= best_mask;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Peak results
    // ----------------------------------------------------------------------

    fsdc_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (!rst_n || commit),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    // clocked only in reset and on commit
    always_ff @(posedge result_clock) begin
        if (!rst_n) begin
            last_lag      <= '0;
            peak_strength <= '0;
        end
        else begin
            peak_strength <= corr_strength;
            for (int k = 0; k < 8; k++) begin
                if (current[k]) begin
                    last_lag[9*k +: 9] <= corr_lag[9*k +: 9];
                end
            end
        end
    end

endmodule
