// ----------------------------------------------------------------------
// fsdc_lag_engine.sv
// Estimate control, pass sequencer and lag lane array
// ----------------------------------------------------------------------

module fsdc_lag_engine #(
    parameter int LANES = 19
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         est_start,
    input  logic         continuous,
    input  logic [2:0]   ref_sel,
    input  logic         ref_sel_changed,
    input  logic         solve_done,
    output logic         busy,
    output logic         bank,
    output logic         capturing,
    output logic         corr_done,
    output logic         corr_discard,
    output logic [2:0]   corr_ref,
    output logic [71:0]  corr_lag,
    output logic [255:0] corr_strength,
    output logic [15:0]  snap_group,
    output logic         snap_start,
    output logic         snap_bank,
    output logic         snap_abort,
    input  logic         snap_busy,
    input  logic         snap_done,
    input  logic [15:0]  snap_first,
    output logic         read_enable,
    output logic         read_bank,
    output logic [8:0]   read_addr,
    input  logic [63:0]  read_data
);

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------

    localparam int LAGS       = 257;
    localparam int JOBS       = 7 * LAGS;
    localparam int PASSES     = (JOBS + LANES - 1) / LANES;
    localparam int PASS_BITS  = $clog2(PASSES + 1);
    localparam int LAST_LANES = JOBS - (PASSES - 1) * LANES;

    // read destinations, the first three are the stream queues
    localparam logic [1:0] DEST_REF    = 2'd0;
    localparam logic [1:0] DEST_FEED_A = 2'd1;
    localparam logic [1:0] DEST_FEED_B = 2'd2;
    localparam logic [1:0] DEST_FILL   = 2'd3;

    // ------------------------------------------------------------------
    // Estimate control
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        CAPTURE,
        CORRELATE,
        SOLVE
    } estimate_state_t;

    estimate_state_t state;

    logic        other_filling;
    logic        other_full;
    logic        discard;
    logic        corr_begin;
    logic        track_start;
    logic        peak_ready;
    logic [2:0]  ref_cur;
    logic [15:0] snap_cur;

    // the snapshot in the other bank is complete now or was earlier
    assign corr_begin = ((state == CAPTURE) && (other_full || (snap_done && other_filling)))
                      || ((state == SOLVE) && solve_done && continuous && other_full);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            busy          <= 1'b0;
            bank          <= 1'b0;
            other_filling <= 1'b0;
            other_full    <= 1'b0;
            discard       <= 1'b0;
            snap_start    <= 1'b0;
            snap_abort    <= 1'b0;
            track_start   <= 1'b0;
            ref_cur       <= 3'd0;
            snap_cur      <= 16'h0000;
            corr_done     <= 1'b0;
            corr_discard  <= 1'b0;
            corr_ref      <= 3'd0;
            snap_group    <= 16'h0000;
        end else begin
            snap_start  <= 1'b0;
            snap_abort  <= 1'b0;
            track_start <= 1'b0;
            corr_done   <= 1'b0;

            if (snap_done && other_filling) begin
                other_filling <= 1'b0;
                other_full    <= 1'b1;
            end

            if (ref_sel_changed && (state == CAPTURE || state == CORRELATE)) begin
                discard <= 1'b1;
            end

            // the filled bank is correlated, and with CONTINUOUS the
            // other one starts filling at once
            if (corr_begin) begin
                state         <= CORRELATE;
                bank          <= ~bank;
                ref_cur       <= ref_sel;
                snap_cur      <= snap_first;
                other_full    <= 1'b0;
                other_filling <= continuous;
                snap_start    <= continuous;
                track_start   <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (est_start) begin
                        state         <= CAPTURE;
                        busy          <= 1'b1;
                        discard       <= 1'b0;
                        other_full    <= 1'b0;
                        other_filling <= 1'b1;
                        snap_start    <= 1'b1;
                    end
                end
                CORRELATE: begin
                    if (peak_ready) begin
                        state        <= SOLVE;
                        corr_done    <= 1'b1;
                        corr_discard <= discard | ref_sel_changed;
                        corr_ref     <= ref_cur;
                        snap_group   <= snap_cur;
                    end
                end
                SOLVE: begin
                    if (solve_done && continuous) begin
                        discard <= 1'b0;
                        if (!other_full) begin
                            state <= CAPTURE;
                        end
                        if (!other_full && !other_filling) begin
                            other_filling <= 1'b1;
                            snap_start    <= 1'b1;
                        end
                    end else if (solve_done) begin
                        state         <= IDLE;
                        busy          <= 1'b0;
                        other_full    <= 1'b0;
                        other_filling <= 1'b0;
                        snap_abort    <= other_filling;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    assign snap_bank = ~bank;
    assign capturing = snap_busy;
    assign read_bank = bank;

    // ------------------------------------------------------------------
    // Pass descriptor builder
    // ------------------------------------------------------------------

    // Lane 0 of the next pass sits at lag index build_lag of remote
    // build_remote. When the pass crosses into the following remote,
    // lanes from next_bound on take chain B. A chain starts at virtual
    // index lane 0 lag + stream, because sample m of stream k is byte
    // (m + k) & 7 of block (m + k) >> 3.
    logic                 consume;
    logic [PASS_BITS-1:0] build_pass;
    logic [2:0]           build_remote;
    logic [8:0]           build_lag;
    logic [9:0]           build_sum;
    logic [8:0]           build_remaining;
    logic                 build_final;
    logic [2:0]           build_step;

    logic                 next_valid;
    logic                 next_last;
    logic                 next_span;
    logic [5:0]           next_bound;
    logic [2:0]           next_stream     [2];
    logic signed [9:0]    next_start      [2];
    logic signed [7:0]    next_feed_first [2];
    logic signed [7:0]    next_feed_last  [2];
    logic [2:0]           next_feed_phase [2];
    logic signed [7:0]    next_fill_first [2];
    logic [2:0]           next_fill_rot   [2];
    logic [2:0]           next_fill_last  [2];

    localparam logic [2:0] STEP_DONE    = 3'd0;
    localparam logic [2:0] STEP_ADD     = 3'd1;
    localparam logic [2:0] STEP_WRAP    = 3'd2;
    localparam logic [2:0] STEP_STREAMS = 3'd3;
    localparam logic [2:0] STEP_SPAN    = 3'd4;
    localparam logic [2:0] STEP_START_B = 3'd5;
    localparam logic [2:0] STEP_RANGES  = 3'd6;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            build_step <= STEP_DONE;
            next_valid <= 1'b0;
            build_pass <= '0;
        end else if (corr_begin) begin
            build_step <= STEP_STREAMS;
            next_valid <= 1'b0;
            build_pass <= '0;
        end else if (consume) begin
            build_step <= STEP_ADD;
            next_valid <= 1'b0;
            build_pass <= build_pass + 1'b1;
        end else if (build_step == STEP_RANGES) begin
            build_step <= STEP_DONE;
            next_valid <= build_pass < PASS_BITS'(PASSES);
        end else if (build_step != STEP_DONE) begin
            build_step <= build_step + 3'd1;
        end
    end

    // one adder a step
    always_ff @(posedge clk) begin
        if (corr_begin) begin
            build_remote <= 3'd0;
            build_lag    <= 9'd0;
        end

        case (build_step)
            STEP_ADD: begin
                build_sum <= 10'(build_lag) + 10'(LANES);
            end
            STEP_WRAP: begin
                if (build_sum >= 10'(LAGS)) begin
                    build_lag    <= 9'(build_sum - 10'(LAGS));
                    build_remote <= build_remote + 3'd1;
                end else begin
                    build_lag <= build_sum[8:0];
                end
            end
            STEP_STREAMS: begin
                build_remaining <= 9'(LAGS) - build_lag;
                build_final     <= build_remote == 3'd6;
                next_last       <= build_pass == PASS_BITS'(PASSES - 1);
                next_stream[0]  <= build_remote + 3'((build_remote >= ref_cur) ? 1 : 0);
                next_stream[1]  <= build_remote + 3'((build_remote + 3'd1 >= ref_cur) ? 2 : 1);
            end
            STEP_SPAN: begin
                next_span     <= (build_remaining < 9'(LANES)) && !build_final;
                next_bound    <= ((build_remaining < 9'(LANES)) && !build_final) ? 6'(build_remaining) : 6'(LANES);
                next_start[0] <= 10'(build_lag) - 10'sd128 + 10'(next_stream[0]);
            end
            STEP_START_B: begin
                next_start[1] <= -10'sd128 - 10'(next_bound) + 10'(next_stream[1]);
            end
            default: begin
            end
        endcase
    end

    // word ranges of both chains
    for (genvar c = 0; c < 2; c++) begin : g_range
        logic signed [11:0] feed_begin;
        logic signed [11:0] feed_end;
        logic [2:0]         feed_phase;
        logic [5:0]         fill_span;

        assign feed_begin = 12'(next_start[c]) + 12'(LANES);
        assign feed_end   = 12'(next_start[c]) + 12'(LANES + 510);
        assign feed_phase = next_start[c][2:0] + 3'(LANES - 1);
        assign fill_span  = 6'(next_start[c][2:0]) + 6'(LANES - 1);

        always_ff @(posedge clk) begin
            if (build_step == STEP_RANGES) begin
                next_feed_first[c] <= 8'(feed_begin >>> 3);
                next_feed_last[c]  <= 8'(feed_end >>> 3);
                next_feed_phase[c] <= feed_phase;
                next_fill_first[c] <= 8'(next_start[c] >>> 3);
                next_fill_rot[c]   <= next_start[c][2:0];
                next_fill_last[c]  <= 3'(fill_span >> 3);
            end
        end
    end

    // ------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------

    logic       run_active;
    logic [8:0] run_count;
    logic       run_span;
    logic       run_last;
    logic [2:0] run_phase [2];
    logic       chains_free;
    logic       queues_ready;
    logic       fill_done;
    logic [1:0] fill_age;
    logic [2:0] queue_full;

    // A pass starts when every lane holds its first samples and each
    // queue in use holds two words. A fill byte reaches its lane three
    // cycles after the last fill request, hence fill_age.
    assign queues_ready = queue_full[0] && queue_full[1] && (queue_full[2] || !next_span);
    assign consume      = (state == CORRELATE) && next_valid && fill_done && (fill_age == 2'd3)
                          && !run_active && queues_ready;

    // the first fill byte may land on the last shift of the pass
    assign chains_free = !run_active || (run_count >= 9'd508);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_count  <= 9'd0;
        end else if (consume) begin
            run_active <= 1'b1;
            run_count  <= 9'd0;
        end else if (run_active) begin
            run_count <= run_count + 9'd1;
            if (run_count == 9'd511) begin
                run_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (consume) begin
            run_span     <= next_span;
            run_last     <= next_last;
            run_phase[0] <= next_feed_phase[0];
            run_phase[1] <= next_feed_phase[1];
        end
    end

    // ------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------

    // The reference and the two chain feeds keep a queue of two words
    // each. A producer loads its word range of the next pass once it
    // has issued its previous range.
    logic              produce_active [3];
    logic              produce_next   [3];
    logic signed [7:0] produce_word   [3];
    logic signed [7:0] produce_last   [3];
    logic [2:0]        produce_stream [3];
    logic signed [7:0] range_first    [3];
    logic signed [7:0] range_last     [3];
    logic [2:0]        range_stream   [3];
    logic              range_used     [3];
    logic [1:0]        flight         [3];
    logic [1:0]        held           [3];
    logic [2:0]        want;
    logic [2:0]        grant;

    logic              fill_armed;
    logic              fill_active;
    logic              fill_chain;
    logic signed [7:0] fill_word;
    logic [2:0]        fill_slot;
    logic              fill_want;
    logic              fill_grant;

    logic              request_valid;
    logic [1:0]        request_dest;
    logic signed [7:0] request_word;
    logic [2:0]        request_stream;
    logic              request_chain;
    logic [2:0]        request_slot;
    logic [2:0]        request_rot;

    logic              access_valid;
    logic [1:0]        access_dest;
    logic [7:0]        access_mask;
    logic              access_chain;
    logic [2:0]        access_slot;
    logic [2:0]        access_rot;

    logic              reply_valid;
    logic [1:0]        reply_dest;
    logic [7:0]        reply_mask;
    logic              reply_chain;
    logic [2:0]        reply_slot;
    logic [2:0]        reply_rot;

    assign range_first[0]  = 8'sd0;
    assign range_last[0]   = (ref_cur == 3'd0) ? 8'sd63 : 8'sd64;
    assign range_stream[0] = ref_cur;
    assign range_used[0]   = 1'b1;
    assign range_used[1]   = 1'b1;
    assign range_used[2]   = next_span;

    for (genvar c = 0; c < 2; c++) begin : g_feed_range
        assign range_first[c+1]  = next_feed_first[c];
        assign range_last[c+1]   = next_feed_last[c];
        assign range_stream[c+1] = next_stream[c];
    end

    for (genvar s = 0; s < 3; s++) begin : g_produce
        logic take_range;

        assign take_range = !produce_active[s] && !produce_next[s] && next_valid;
        assign flight[s]  = 2'(request_valid && request_dest == 2'(s))
                          + 2'(access_valid && access_dest == 2'(s))
                          + 2'(reply_valid && reply_dest == 2'(s));
        assign want[s]    = produce_active[s] && (3'(held[s]) + 3'(flight[s]) < 3'd2);

        always_ff @(posedge clk) begin
            if (!rst_n || corr_begin) begin
                produce_active[s] <= 1'b0;
                produce_next[s]   <= 1'b0;
            end else begin
                if (grant[s] && produce_word[s] == produce_last[s]) begin
                    produce_active[s] <= 1'b0;
                end
                if (consume) begin
                    produce_next[s] <= 1'b0;
                end else if (take_range) begin
                    produce_next[s]   <= 1'b1;
                    produce_active[s] <= range_used[s];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (grant[s]) begin
                produce_word[s] <= produce_word[s] + 8'sd1;
            end else if (take_range) begin
                produce_word[s]   <= range_first[s];
                produce_last[s]   <= range_last[s];
                produce_stream[s] <= range_stream[s];
            end
        end
    end

    // fixed priority, the reference first and the chain fill last
    assign fill_want  = fill_active && chains_free;
    assign grant[0]   = want[0];
    assign grant[1]   = want[1] && !want[0];
    assign grant[2]   = want[2] && !want[0] && !want[1];
    assign fill_grant = fill_want && (want == 3'b000);

    // chain fill words, chain A then chain B in a spanning pass
    always_ff @(posedge clk) begin
        if (!rst_n || corr_begin || consume) begin
            fill_armed  <= 1'b0;
            fill_active <= 1'b0;
            fill_done   <= 1'b0;
        end else if (!fill_armed && next_valid) begin
            fill_armed  <= 1'b1;
            fill_active <= 1'b1;
        end else if (fill_grant && fill_slot == next_fill_last[fill_chain]) begin
            if (fill_chain || !next_span) begin
                fill_active <= 1'b0;
                fill_done   <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!fill_armed) begin
            fill_chain <= 1'b0;
            fill_word  <= next_fill_first[0];
            fill_slot  <= 3'd0;
        end else if (fill_grant && fill_slot == next_fill_last[fill_chain]) begin
            fill_chain <= 1'b1;
            fill_word  <= next_fill_first[1];
            fill_slot  <= 3'd0;
        end else if (fill_grant) begin
            fill_word <= fill_word + 8'sd1;
            fill_slot <= fill_slot + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_age <= 2'd0;
        end else if (fill_grant) begin
            fill_age <= 2'd0;
        end else if (fill_age != 2'd3) begin
            fill_age <= fill_age + 2'd1;
        end
    end

    // request stage, its address goes to the bank
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= (grant != 3'b000) || fill_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (grant[0]) begin
            request_dest   <= DEST_REF;
            request_word   <= produce_word[0];
            request_stream <= produce_stream[0];
        end else if (grant[1]) begin
            request_dest   <= DEST_FEED_A;
            request_word   <= produce_word[1];
            request_stream <= produce_stream[1];
        end else if (grant[2]) begin
            request_dest   <= DEST_FEED_B;
            request_word   <= produce_word[2];
            request_stream <= produce_stream[2];
        end else begin
            request_dest   <= DEST_FILL;
            request_word   <= fill_word;
            request_stream <= next_stream[fill_chain];
        end
        request_chain <= fill_chain;
        request_slot  <= fill_slot;
        request_rot   <= next_fill_rot[fill_chain];
    end

    // Blocks 0..64 exist. Block 64 is block 0 again, holding the tail of
    // the stream below byte k, and block 0 holds its head from byte k.
    logic       request_inside;
    logic [7:0] request_mask;

    assign request_inside = (request_word >= 8'sd0) && (request_word <= 8'sd64)
                            && !(request_word == 8'sd64 && request_stream == 3'd0);
    assign read_enable    = request_valid && request_inside;
    assign read_addr      = {request_stream, request_word[5:0]};

    always_comb begin
        if (!request_inside) begin
            request_mask = 8'h00;
        end else if (request_word == 8'sd0) begin
            request_mask = 8'hff << request_stream;
        end else if (request_word == 8'sd64) begin
            request_mask = ~(8'hff << request_stream);
        end else begin
            request_mask = 8'hff;
        end
    end

    // bank access and bank output stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            reply_valid  <= 1'b0;
        end else begin
            access_valid <= request_valid;
            reply_valid  <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        access_dest  <= request_dest;
        access_mask  <= request_mask;
        access_chain <= request_chain;
        access_slot  <= request_slot;
        access_rot   <= request_rot;
        reply_dest   <= access_dest;
        reply_mask   <= access_mask;
        reply_chain  <= access_chain;
        reply_slot   <= access_slot;
        reply_rot    <= access_rot;
    end

    // samples outside the snapshot read as zero
    logic [63:0] reply_word;

    for (genvar p = 0; p < 8; p++) begin : g_reply_byte
        assign reply_word[8*p +: 8] = read_data[8*p +: 8] & {8{reply_mask[p]}};
    end

    // ------------------------------------------------------------------
    // Stream queues
    // ------------------------------------------------------------------

    logic       head_valid [3];
    logic       tail_valid [3];
    logic       use_word   [3];
    logic [2:0] position   [3];
    logic       pop        [3];
    logic [7:0] picked     [3];

    // count n takes r[n] and feeds x[n + top lane lag] to the chains
    assign use_word[0] = run_active;
    assign use_word[1] = run_active && run_count != 9'd0;
    assign use_word[2] = run_active && run_count != 9'd0 && run_span;
    assign position[0] = run_count[2:0] + ref_cur;
    assign position[1] = run_count[2:0] + run_phase[0];
    assign position[2] = run_count[2:0] + run_phase[1];

    for (genvar s = 0; s < 3; s++) begin : g_queue
        logic        push;
        logic        head_load;
        logic        tail_load;
        logic        head_clk;
        logic        tail_clk;
        logic [63:0] head;
        logic [63:0] tail;

        assign push          = reply_valid && reply_dest == 2'(s);
        assign pop[s]        = use_word[s] && (position[s] == 3'd7 || run_count == 9'd511);
        assign head_load     = (pop[s] && (tail_valid[s] || push)) || (push && !head_valid[s]);
        assign tail_load     = push && ((pop[s] && tail_valid[s]) || (!pop[s] && head_valid[s]));
        assign held[s]       = 2'(head_valid[s]) + 2'(tail_valid[s]);
        assign picked[s]     = head[8*position[s] +: 8];
        assign queue_full[s] = head_valid[s] && tail_valid[s];

        always_ff @(posedge clk) begin
            if (!rst_n || corr_begin) begin
                head_valid[s] <= 1'b0;
                tail_valid[s] <= 1'b0;
            end else if (pop[s]) begin
                head_valid[s] <= tail_valid[s] || push;
                tail_valid[s] <= tail_valid[s] && push;
            end else if (push) begin
                head_valid[s] <= 1'b1;
                tail_valid[s] <= head_valid[s];
            end
        end

        fsdc_clock_gate u_head_gate (
            .clk     (clk),
            .enable  (head_load),
            .scan_en (scan_en),
            .gclk    (head_clk)
        );

        fsdc_clock_gate u_tail_gate (
            .clk     (clk),
            .enable  (tail_load),
            .scan_en (scan_en),
            .gclk    (tail_clk)
        );

        always_ff @(posedge head_clk) begin
            head <= (pop[s] && tail_valid[s]) ? tail : reply_word;
        end

        always_ff @(posedge tail_clk) begin
            tail <= reply_word;
        end
    end

    // ------------------------------------------------------------------
    // Lane broadcast sources
    // ------------------------------------------------------------------

    // Lane j takes byte j & 7 of a fill word, so the word is rotated by
    // the chain's start offset and each lane is told which word is its.
    logic             fill_reply;
    logic             word_clk;
    logic [63:0]      word_rotated;
    logic [LANES-1:0] take_now;
    logic [63:0]      fill_source;
    logic [LANES-1:0] take_source;
    logic             chain_source;
    logic [7:0]       ref_source;
    logic [7:0]       feed_a;
    logic [7:0]       feed_b;
    logic [LANES-1:0] use_b_source;

    assign fill_reply   = reply_valid && reply_dest == DEST_FILL;
    assign word_rotated = 64'({reply_word, reply_word} >> (8 * reply_rot));

    for (genvar j = 0; j < LANES; j++) begin : g_take
        logic carry;

        assign carry       = (4'(reply_rot) + 4'(j % 8)) > 4'd7;
        assign take_now[j] = fill_reply && (reply_slot == 3'(j / 8) + 3'(carry));
    end

    fsdc_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (fill_reply),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
        fill_source  <= word_rotated;
        chain_source <= reply_chain;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            take_source <= '0;
        end else begin
            take_source <= take_now;
        end
    end

    always_ff @(posedge clk) begin
        if (use_word[0]) begin
            ref_source <= picked[0];
        end
        if (use_word[1]) begin
            feed_a <= picked[1];
        end
        if (use_word[2]) begin
            feed_b <= picked[2];
        end
    end

    for (genvar j = 0; j < LANES; j++) begin : g_use_b
        always_ff @(posedge clk) begin
            if (consume) begin
                use_b_source[j] <= 6'(j) >= next_bound;
            end
        end
    end

    // Sample n reaches the multipliers two cycles after count n, its
    // sums are added two cycles later, and the totals move to the
    // result registers one cycle after the last add.
    logic run_d1;
    logic run_d2;
    logic first_d1;
    logic first_d2;
    logic end_d1;
    logic end_d2;
    logic end_d3;
    logic last_d1;
    logic last_d2;
    logic last_d3;
    logic run_source;
    logic acc_source;
    logic first_source;
    logic transfer_source;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_d1          <= 1'b0;
            run_d2          <= 1'b0;
            first_d1        <= 1'b0;
            first_d2        <= 1'b0;
            end_d1          <= 1'b0;
            end_d2          <= 1'b0;
            end_d3          <= 1'b0;
            last_d1         <= 1'b0;
            last_d2         <= 1'b0;
            last_d3         <= 1'b0;
            run_source      <= 1'b0;
            acc_source      <= 1'b0;
            first_source    <= 1'b0;
            transfer_source <= 1'b0;
        end else begin
            run_d1          <= run_active;
            run_d2          <= run_d1;
            first_d1        <= run_active && run_count == 9'd0;
            first_d2        <= first_d1;
            end_d1          <= run_active && run_count == 9'd511;
            end_d2          <= end_d1;
            end_d3          <= end_d2;
            last_d1         <= run_active && run_count == 9'd511 && run_last;
            last_d2         <= last_d1;
            last_d3         <= last_d2;
            run_source      <= run_active;
            acc_source      <= run_d2;
            first_source    <= first_d2;
            transfer_source <= end_d3;
        end
    end

    // Results leave lane 0 one every two cycles, Re then Im. The last
    // pass stops after its final job so that no unused lane follows
    // into the next estimate.
    logic       drain_active;
    logic [5:0] drain_count;
    logic [5:0] drain_end;
    logic       pick_source;
    logic       pick_im_source;
    logic       shift_source;
    logic       track_source;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_count  <= 6'd0;
            drain_end    <= 6'd0;
        end else if (end_d3) begin
            drain_active <= 1'b1;
            drain_count  <= 6'd0;
            drain_end    <= last_d3 ? 6'(2 * LAST_LANES - 1) : 6'(2 * LANES - 1);
        end else if (drain_active) begin
            drain_count <= drain_count + 6'd1;
            if (drain_count == drain_end) begin
                drain_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_source    <= 1'b0;
            pick_im_source <= 1'b0;
            shift_source   <= 1'b0;
            track_source   <= 1'b0;
        end else begin
            pick_source    <= drain_active;
            pick_im_source <= drain_count[0];
            shift_source   <= drain_active && drain_count[0];
            track_source   <= track_start;
        end
    end

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    logic [7:0]  chain_a [LANES+1];
    logic [7:0]  chain_b [LANES+1];
    logic [39:0] result  [LANES+1];

    assign chain_a[LANES] = feed_a;
    assign chain_b[LANES] = feed_b;
    assign result[LANES]  = 40'h00_0000_0000;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        fsdc_lag_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .ref_in       (ref_source),
            .load_byte    (fill_source[8*(j%8) +: 8]),
            .load_take    (take_source[j]),
            .load_chain   (chain_source),
            .use_b        (use_b_source[j]),
            .run          (run_source),
            .accumulate   (acc_source),
            .first        (first_source),
            .transfer     (transfer_source),
            .result_shift (shift_source),
            .chain_a_in   (chain_a[j+1]),
            .chain_b_in   (chain_b[j+1]),
            .chain_a_out  (chain_a[j]),
            .chain_b_out  (chain_b[j]),
            .result_in    (result[j+1]),
            .result_out   (result[j])
        );
    end

    // ------------------------------------------------------------------
    // Peak tracker at the lane 0 end
    // ------------------------------------------------------------------

    fsdc_peak_tracker u_peak (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (track_source),
        .ref_stream    (ref_cur),
        .pick          (pick_source),
        .pick_im       (pick_im_source),
        .result_in     (result[0]),
        .ready         (peak_ready),
        .peak_lag      (corr_lag),
        .peak_strength (corr_strength)
    );

endmodule
