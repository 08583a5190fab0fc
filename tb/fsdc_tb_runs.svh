// ----------------------------------------------------------------------
// fsdc_tb_runs.svh
// Testbench runs, included in fumaria_sdc_tb
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Helpers shared by the runs
  // ----------------------------------------------------------------------

  // delayed copies of one base signal: stream k carries base[n - tau[k]]
  task automatic set_delayed(input int tau [8], input logic [7:0] quiet);
    src_content = CONTENT_DELAYED;
    for (int k = 0; k < STREAMS; k++) src_tau[k] = tau[k];
    src_quiet = quiet;
  endtask

  task automatic write_shadows(input int offsets [8]);
    for (int k = 0; k < STREAMS; k++) wr(offset_reg(k), 32'(offsets[k]));
  endtask

  // the group that the next START will take first, with the streams held
  task automatic start_paused(input logic [31:0] ctrl, output longint first_group,
                              output longint start_low, output longint start_high);
    src_pause = 1'b1;
    wait_cycles(40);
    first_group = grp_next;
    start_low = cyc;
    wr(REG_CTRL, ctrl);
    start_high = cyc;
    src_pause = 1'b0;
  endtask

  bit background_stop = 1'b0;

  // reads, and writes of reset values, that stay invisible whenever they land
  task automatic background_traffic();
    logic [31:0] data;
    int          status;
    int          index;
    logic [11:0] addresses [6];
    addresses = '{REG_ID, REG_STATUS, REG_SUM_SHIFT, REG_FIT, REG_SNAP_GROUP, REG_EST_CYCLES};
    index = 0;
    while (!background_stop) begin
      if (index % 3 == 2) begin
        axi_write(REG_PEAK_MIN, 32'h0001_0000, 4'hF, status, rand_range(0, 2), rand_range(0, 2), rand_range(0, 1));
      end else begin
        axi_read(addresses[index % 6], data, status, rand_range(0, 2), rand_range(0, 2));
        if (status == RESP_SLVERR)
          check("slverr_read_zero", data == 32'h0, $sformatf("SLVERR read of %03h returned %08h", addresses[index % 6], data));
        if (status == RESP_OKAY && addresses[index % 6] == REG_ID)
          check("register_value", data[31:8] == 24'hF5DC03, $sformatf("ID read %08h during traffic", data));
      end
      check("background_response", status != RESP_TIMEOUT, "background access timed out");
      if (status == RESP_ABORTED) @(posedge s_axi_aclk);
      index++;
    end
  endtask

  // total split over the eight streams, each within 16 bits
  function automatic logic [255:0] sum_group(input longint total_i, input longint total_q);
    logic [255:0] data;
    longint       rest_i;
    longint       rest_q;
    rest_i = total_i;
    rest_q = total_q;
    for (int k = 0; k < STREAMS; k++) begin
      longint part_i;
      longint part_q;
      part_i = rest_i;
      part_q = rest_q;
      if (part_i > 32767) part_i = 32767;
      if (part_i < -32768) part_i = -32768;
      if (part_q > 32767) part_q = 32767;
      if (part_q < -32768) part_q = -32768;
      data[32*k +: 32] = {16'(part_i), 16'(part_q)};
      rest_i -= part_i;
      rest_q -= part_q;
    end
    return data;
  endfunction

  longint core_release_cycle = -1;
  bit     prev_core_in_reset = 1'b0;

  // first core edge at which core_rst_n is high again
  always @(posedge clk) begin
    if (!core_in_reset && prev_core_in_reset) core_release_cycle = cyc;
    prev_core_in_reset = core_in_reset;
  end

  // ----------------------------------------------------------------------
  // Estimate length
  // ----------------------------------------------------------------------

  // core cycle at which each accepted group was sampled, by group number
  longint group_cycle [65536];

  always @(grp_next) if (grp_next > 0) group_cycle[int'((grp_next - 1) & 65535)] = cyc;

  // A correlation starts 11 cycles after the last group of its snapshot
  // is sampled, or at the previous DONE if that snapshot is already stored.
  function automatic longint correlation_start(input longint snap_first, input longint previous_done);
    longint stored;
    stored = group_cycle[int'((snap_first + SNAPSHOT - 1) & 65535)] + 11;
    return (stored > previous_done) ? stored : previous_done;
  endfunction

  // The DONE edge follows from the specification's estimate length. The
  // monitor then first samples irq high at the first bus edge that is at
  // least four core cycles later. EST_CYCLES counts from a cycle between
  // count_low and count_high, both equal to the previous DONE edge in
  // continuous mode.
  function automatic longint check_estimate_length(input string tag, input longint begin_cycle, input int ref_stream,
                                                   input bit discarded, input longint done_rise,
                                                   input logic [31:0] est_cycles, input longint count_low,
                                                   input longint count_high);
    longint done_edge;
    longint expected_rise;
    done_edge = begin_cycle + correlation_cycles(lanes, ref_stream) + (discarded ? DISCARD_CYCLES : SOLVER_CYCLES);
    expected_rise = done_edge + 4 + ((done_edge + 4) % 2);
    check("estimate_length", done_rise == expected_rise,
          $sformatf("%s: irq rose at cycle %0d, expected %0d for DONE at cycle %0d (REF_SEL %0d, correlation from %0d)",
                    tag, done_rise, expected_rise, done_edge, ref_stream, begin_cycle));
    check("estimate_length", longint'(est_cycles) >= done_edge - count_high && longint'(est_cycles) <= done_edge - count_low,
          $sformatf("%s: EST_CYCLES %0d, expected %0d..%0d", tag, est_cycles, done_edge - count_high,
                    done_edge - count_low));
    return done_edge;
  endfunction

  // ----------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------

  task automatic run_workload();
    estimate_regs_t first;
    estimate_regs_t second;
    estimate_regs_t third;
    longint         done_first;
    longint         done_second;
    longint         done_third;
    longint         edge_first;
    longint         edge_second;
    longint         start_group;
    longint         start_low;
    longint         start_high;
    longint         period;
    int             tau [8];
    int             drifted [8];
    int             first_offsets [8];
    int             third_offsets [8];
    bench_start(20000, 3);
    require_check("egress_model");
    require_check("egress_timing");
    require_check("estimate_registers");
    require_check("workload_lags");
    require_check("workload_offsets");
    require_check("estimate_cycle_budget");
    require_check("estimate_length");

    // eight delayed copies at 30.72 Msps
    tau = '{0, 17, -33, 60, -5, 50, -70, 25};
    set_delayed(tau, 8'h00);
    src_amplitude = 5000;
    src_noise = 300;
    src_spacing = 0;
    src_mode = SRC_GEN;
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    wait_cycles(200);

    start_low = cyc;
    start_group = grp_next;
    wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS | CTRL_AUTO_APPLY);
    start_high = cyc;

    // Remote 7 drifts from +25 to +75 once the second snapshot is stored,
    // so that only the third estimate sees it. The fit set stays, but the
    // working offsets now spread the arrivals over 87 samples (W is 72).
    while (grp_next < start_group + 2 * SNAPSHOT + 32) @(posedge clk);
    drifted = tau;
    drifted[7] = 75;
    set_delayed(drifted, 8'h00);

    wait_done(estimate_budget() + 8000, done_first);
    finish_estimate(done_first, -1, 0, 10, 1'b0, done_first - start_high - 8, done_first - start_low, first);
    edge_first = check_estimate_length("first estimate", correlation_start(first.snap_start, -1), 0, 1'b0,
                                       done_first, first.est_cycles, start_low + 1, start_high);
    wait_done(estimate_budget() + 8000, done_second);
    finish_estimate(done_second, -1, 0, 10, 1'b0, done_second - done_first - 3, done_second - done_first + 3, second);
    edge_second = check_estimate_length("second estimate", edge_first, 0, 1'b0, done_second, second.est_cycles,
                                        edge_first, edge_first);
    wait_done(estimate_budget() + 8000, done_third);
    finish_estimate(done_third, -1, 0, 10, 1'b0, done_third - done_second - 3, done_third - done_second + 3, third);
    void'(check_estimate_length("third estimate", edge_second, 0, 1'b0, done_third, third.est_cycles,
                                edge_second, edge_second));

    for (int k = 1; k < STREAMS; k++) begin
      check("workload_lags", first.peak[k][16] && $signed(first.peak[k][8:0]) == tau[k],
            $sformatf("first estimate: PEAK%0d %08h, delay by construction %0d", k, first.peak[k], tau[k]));
      check("workload_lags", second.peak[k][16] && $signed(second.peak[k][8:0]) == tau[k],
            $sformatf("second estimate: PEAK%0d %08h, delay by construction %0d", k, second.peak[k], tau[k]));
      check("workload_lags", third.peak[k][16] && $signed(third.peak[k][8:0]) == drifted[k],
            $sformatf("third estimate: PEAK%0d %08h, delay by construction %0d", k, third.peak[k], drifted[k]));
    end

    // offsets worked by hand: A = 60 - 72 = -12 first, kept while the lags
    // hold, then A = 75 - 72 = 3 with the same fit set
    first_offsets = '{0, 0, 21, 0, 0, 0, 58, 0};
    third_offsets = '{3, 0, 36, 0, 8, 0, 73, 0};
    check("workload_offsets", first.align == 32'h3F4 && second.align == 32'h3F4 && third.align == 32'd3,
          $sformatf("ALIGN %08h, %08h, %08h, expected -12, -12 and 3", first.align, second.align, third.align));
    check("workload_offsets", first.fit[7:0] == 8'hFF && second.fit[7:0] == 8'hFF && third.fit[7:0] == 8'hFF,
          $sformatf("FIT %08h, %08h, %08h, every remote fits", first.fit, second.fit, third.fit));
    for (int k = 0; k < STREAMS; k++) begin
      check("workload_offsets", first.offset[k] == 32'(first_offsets[k]) && second.offset[k] == first.offset[k],
            $sformatf("OFFSET%0d %0d then %0d, expected %0d and kept", k, first.offset[k], second.offset[k],
                      first_offsets[k]));
      check("workload_offsets", third.offset[k] == 32'(third_offsets[k]),
            $sformatf("OFFSET%0d %0d after remote 7 drifted out of the window, expected %0d", k, third.offset[k],
                      third_offsets[k]));
    end
    check("estimate_registers", first.status[1] != second.status[1],
          $sformatf("STATUS.BANK did not alternate in continuous mode (%08h, %08h)", first.status, second.status));

    period = done_second - done_first;
    check("estimate_cycle_budget", period * lanes <= 1008000,
          $sformatf("%0d cycles an estimate at %0d lanes exceeds 1,008,000 lane-cycles", period, lanes));
    figure("estimate_cycles", period);
    figure("lanes", lanes);
    figure("latency_cycles", latency_first);
    wait_cycles(600);
  endtask

  // ----------------------------------------------------------------------
  // Run: combine
  // ----------------------------------------------------------------------

  task automatic run_combine();
    int     vector_a [8];
    int     vector_b [8];
    int     offsets [8];
    longint targets [$];
    bench_start(60000);
    require_check("egress_model");
    require_check("egress_timing");
    require_check("check_r9_offset_phase");
    require_check("check_missing_zero_delayed");
    require_check("stream_flags");
    src_mode = SRC_QUEUE;

    // reset settings, groups four cycles apart
    for (int i = 0; i < 60; i++) queue_group(4, 8'hFF, random_group_data(4000));
    wait_queue_empty();

    // every SUM_SHIFT with rounding and saturation edges
    for (int shift = 0; shift < 4; shift++) begin
      longint unit;
      longint half;
      wr(REG_SUM_SHIFT, 32'(shift));
      for (int i = 0; i < 24; i++) queue_group(3, 8'hFF, random_group_data(32767));
      unit = longint'(1) << shift;
      half = (shift > 0) ? (longint'(1) << (shift - 1)) : 0;
      targets = '{0, 1, -1, half - 1, half, -half, -half - 1, unit + half, -unit - half,
                  32767 * unit + half - 1, 32767 * unit + half, -32768 * unit - half,
                  -32768 * unit - half - 1, 8 * 32767, -8 * 32768};
      foreach (targets[i]) begin
        if (targets[i] <= 8 * 32767 && targets[i] >= -8 * 32768)
          queue_group(2, 8'hFF, sum_group(targets[i], -targets[i] - 1));
      end
      wait_queue_empty();
    end
    wr(REG_SUM_SHIFT, 32'd3);

    // offsets 0, 1 and 255 through a full turn of the delay lines
    offsets = '{0, 1, 255, 2, 17, 128, 254, 3};
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    for (int i = 0; i < 700; i++) queue_group(2, 8'hFF, random_group_data(4000));
    wait_queue_empty();

    // Review finding R9: APPLY at each phase of groups two cycles apart
    vector_a = '{12, 0, 1, 255, 12, 5, 0, 200};
    vector_b = '{0, 12, 0, 3, 1, 0, 254, 7};
    src_content = CONTENT_RANDOM;
    src_amplitude = 4000;
    src_spacing = 2;
    src_mode = SRC_GEN;
    egress_tag = "check_r9_offset_phase";
    for (int i = 0; i < 12; i++) begin
      write_shadows((i % 2 == 0) ? vector_a : vector_b);
      if (i % 3 == 0) begin
        // one gap of three moves the groups to the other core-cycle phase
        src_spacing = 3;
        wait_cycles(4);
        src_spacing = 2;
      end
      wait_cycles(i % 4);
      wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "r9_apply");
      wait_cycles(24);
    end
    // APPLY without strobe 0 must not load
    write_shadows(vector_a);
    wr(REG_CTRL, CTRL_APPLY, 4'hE);
    wait_cycles(60);
    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "r9_apply");
    wait_cycles(40);
    src_mode = SRC_IDLE;
    wait_cycles(40);
    egress_tag = "egress_model";
    check("check_r9_offset_phase", r9_switches_seen >= 10,
          $sformatf("only %0d of 13 APPLY changes were seen to switch at one group", r9_switches_seen));

    // missing samples enter the delay line as zero
    src_mode = SRC_QUEUE;
    wr(REG_STREAM_ENABLE, 32'h08);
    offsets = '{0, 0, 0, 5, 0, 0, 0, 0};
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    for (int i = 0; i < 80; i++) begin
      logic [7:0] valid;
      valid = 8'hFF;
      if (rand_range(0, 9) < 3) valid[3] = 1'b0;
      if (rand_range(0, 9) < 3) valid[2] = 1'b0;
      queue_group(3, valid, random_group_data(6000));
    end
    wait_queue_empty();
    check_flags("after missing samples on streams 2 and 3");
    offsets = '{0, 0, 0, 0, 0, 0, 0, 0};
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    for (int i = 0; i < 30; i++) queue_group(3, (rand_range(0, 1) == 0) ? 8'hF7 : 8'hFF, random_group_data(6000));
    wait_queue_empty();
    wr(REG_STREAM_FLAGS, 32'h1FF);
    wr(REG_IRQ_STATUS, 32'hC);
    check_flags("after clearing");
    wr(REG_STREAM_ENABLE, 32'hFF);

    // overrun: a group in the cycle after an accepted one is dropped
    for (int burst = 2; burst <= 5; burst++) begin
      queue_group(5, 8'hFF, random_group_data(4000));
      for (int i = 1; i < burst; i++) queue_group(1, 8'hFF, random_group_data(4000));
    end
    wait_queue_empty();
    check("stream_flags", groups_dropped == 1 + 1 + 2 + 2,
          $sformatf("bench counted %0d dropped groups, expected 6", groups_dropped));
    check_flags("after overruns");
    wr(REG_STREAM_FLAGS, 32'h100, 4'h2);
    wr(REG_IRQ_STATUS, 32'h8);
    check_flags("after clearing OVERRUN");

    // STREAM_ENABLE and SUM_SHIFT changes while groups flow two cycles apart
    src_mode = SRC_GEN;
    src_spacing = 2;
    for (int i = 0; i < 6; i++) begin
      wr(REG_STREAM_ENABLE, rand32() & 32'hFF);
      wait_cycles(30);
      wr(REG_SUM_SHIFT, rand32() & 32'h3);
      wait_cycles(30);
    end
    wr(REG_STREAM_ENABLE, 32'hFF);
    wr(REG_CTRL, CTRL_AUTO_APPLY);
    wait_cycles(40);
    wr(REG_CTRL, 32'h0);
    src_mode = SRC_IDLE;
    wait_cycles(40);
    check_flags("at the end");
  endtask

  // ----------------------------------------------------------------------
  // Run: corr
  // ----------------------------------------------------------------------

  task automatic run_corr_case(input string name);
    string          stim_path;
    string          expect_path;
    int             handle;
    logic [31:0]    words [0:63];
    longint         first_group;
    longint         start_low;
    longint         start_high;
    longint         done;
    estimate_regs_t regs;
    string          named;
    stim_path = {"tests/cases/", name, "_stim.hex"};
    expect_path = {"tests/cases/", name, "_expect.hex"};
    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      check("corr_vectors", 1'b0, {"cannot open ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      check("corr_vectors", 1'b0, {"cannot open ", expect_path});
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 64; i++) words[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 1024; i++) file_stim[i] = '1;
    $readmemh(stim_path, file_stim);
    $readmemh(expect_path, words);
    check("corr_vectors", words[7] == 32'h0 && words[63] == 32'h0 && file_stim[1023] != '1,
          {name, ": vector files incomplete"});

    wr(REG_REF_SEL, words[0]);
    wr(REG_CAP_SHIFT, words[1]);
    wr(REG_SPREAD_FRACTION, words[2]);
    wr(REG_MAX_OFFSET, words[3]);
    wr(REG_PEAK_MIN, words[4]);
    wr(REG_STREAM_ENABLE, words[5]);
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    first_group = grp_next;
    start_low = cyc;
    wr(REG_CTRL, words[6] | CTRL_START);
    start_high = cyc;
    file_next = 0;
    file_count = 1024;
    src_spacing = 4;
    src_mode = SRC_FILE;
    wait_done(estimate_budget() + 8000, done);
    finish_estimate(done, first_group, int'(words[0][2:0]), int'(words[1][3:0]), 1'b0,
                    done - start_high - 8, done - start_low, regs);
    void'(check_estimate_length(name, correlation_start(first_group, -1), int'(words[0][2:0]), 1'b0, done,
                                regs.est_cycles, start_low + 1, start_high));
    src_mode = SRC_IDLE;
    check("estimate_registers", regs.status[1] == 1'b1,
          $sformatf("%s: STATUS %08h, the first estimate after reset uses bank 1", name, regs.status));

    // register results against the model vectors, word by word
    named = (name == "corr_a") ? "check_r3_pass_boundaries" : (name == "corr_c") ? "check_narrowband_peak" : "";
    for (int k = 0; k < STREAMS; k++) begin
      check("corr_vectors", regs.peak[k] == words[8 + k],
            $sformatf("%s: PEAK%0d %08h, vector %08h", name, k, regs.peak[k], words[8 + k]));
      check("corr_vectors", regs.strength[k] == words[16 + k],
            $sformatf("%s: STRENGTH%0d %08h, vector %08h", name, k, regs.strength[k], words[16 + k]));
      check("corr_vectors", regs.offset[k] == words[32 + k],
            $sformatf("%s: OFFSET%0d %08h, vector %08h", name, k, regs.offset[k], words[32 + k]));
      if (name == "corr_a" || (name == "corr_c" && k == 2)) begin
        check(named, regs.peak[k] == words[8 + k] && regs.strength[k] == words[16 + k],
              $sformatf("%s: stream %0d PEAK %08h STRENGTH %08h, vector %08h %08h", name, k,
                        regs.peak[k], regs.strength[k], words[8 + k], words[16 + k]));
      end
      // the bench's own correlation and solver agree with the vectors
      check("bench_model_vs_vectors", model_peak_word(k) == words[8 + k]
            && ((k == ms_ref) ? 32'h0 : 32'(ms_strength[k])) == words[16 + k] && {24'h0, regs.model_offset[k]} == words[32 + k],
            $sformatf("%s: bench model stream %0d PEAK %08h STRENGTH %0d, vector %08h %0d", name, k,
                      model_peak_word(k), ms_strength[k], words[8 + k], words[16 + k]));
    end
    check("corr_vectors", regs.fit == words[24], $sformatf("%s: FIT %08h, vector %08h", name, regs.fit, words[24]));
    check("corr_vectors", regs.align == words[25], $sformatf("%s: ALIGN %08h, vector %08h", name, regs.align, words[25]));
    check("bench_model_vs_vectors", model_fit_word() == words[24] && (32'(ms_align) & 32'h3FF) == words[25],
          $sformatf("%s: bench model FIT %08h ALIGN %0d, vector %08h %08h", name, model_fit_word(), ms_align,
                    words[24], words[25]));
  endtask

  task automatic run_corr();
    string names [3];
    names = '{"corr_a", "corr_b", "corr_c"};
    bench_start(30000, 3);
    require_check("corr_vectors");
    require_check("check_r3_pass_boundaries");
    require_check("check_narrowband_peak");
    require_check("bench_model_vs_vectors");
    require_check("estimate_registers");
    require_check("estimate_length");
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset_pulse(20);
        wait_core_ready();
      end
      run_corr_case(names[i]);
    end
  endtask

  // ----------------------------------------------------------------------
  // Run: solver
  // ----------------------------------------------------------------------

  // W = 72, MAX_OFFSET 40. Remote 1 moves between estimates, remote 2 sits
  // at +40, remote 3 is strong but not enabled, remote 5 has one strong
  // snapshot at -125 that never fits, and remotes 4, 6 and 7 stay quiet.
  task automatic solver_content(input int lag_one, input bit quiet_all, input bit remote_five);
    int         tau [8];
    logic [7:0] quiet;
    tau = '{0, lag_one, 40, 120, 0, -125, 0, 0};
    quiet = 8'b1101_0000;
    if (!remote_five) quiet[5] = 1'b1;
    if (quiet_all) quiet = 8'b1111_0110;
    set_delayed(tau, quiet);
  endtask

  task automatic run_solver();
    estimate_regs_t regs [6];
    longint         done [6];
    longint         period;
    longint         first_group;
    longint         quiet_group;
    longint         start_low;
    longint         start_high;
    int             errors_before;
    int             errors_r1;
    int             errors_r2;
    bit             mask_after_outlier;
    bit             mask_after_return;
    bench_start(40000, 6);
    require_check("check_r1_quiet_snapshot");
    require_check("check_r2_outlier_returns");
    require_check("check_r7_jitter_keeps_offsets");
    require_check("check_fit_rules");
    require_check("estimate_registers");
    require_check("estimate_fit");
    require_check("refsel_in_solver");
    require_check("egress_model");
    fit_rule_cases = 0;

    src_amplitude = 3000;
    src_noise = 200;
    src_spacing = 0;
    solver_content(100, 1'b0, 1'b1);
    src_mode = SRC_GEN;
    wr(REG_SPREAD_FRACTION, 32'd128);
    wr(REG_MAX_OFFSET, 32'd40);
    wr(REG_STREAM_ENABLE, 32'h77);
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    wait_cycles(100);

    // snapshot 0 good, snapshot 1 quiet, then jitter, outlier and return
    start_paused(CTRL_START | CTRL_CONTINUOUS | CTRL_AUTO_APPLY, first_group, start_low, start_high);
    while (grp_next < first_group + SNAPSHOT) @(posedge clk);
    src_pause = 1'b1;
    wait_cycles(80);
    solver_content(100, 1'b1, 1'b0);
    quiet_group = grp_next;
    src_pause = 1'b0;
    while (grp_next < quiet_group + SNAPSHOT + 40) @(posedge clk);
    solver_content(99, 1'b0, 1'b0);

    errors_before = tb_log::failures("egress_model");
    wait_done(estimate_budget() + 8000, done[0]);
    finish_estimate(done[0], first_group, 0, 10, 1'b0, done[0] - start_high - 8, done[0] - start_low, regs[0]);
    wait_cycles(4000);
    solver_content(128, 1'b0, 1'b0);
    wait_done(estimate_budget() + 8000, done[1]);
    finish_estimate(done[1], quiet_group, 0, 10, 1'b0, done[1] - done[0] - 3, done[1] - done[0] + 3, regs[1]);
    wait_cycles(1500);
    errors_r1 = (tb_log::failures("egress_model")) - errors_before;
    wait_cycles(2500);
    solver_content(100, 1'b0, 1'b0);
    wait_done(estimate_budget() + 8000, done[2]);
    finish_estimate(done[2], -1, 0, 10, 1'b0, done[2] - done[1] - 3, done[2] - done[1] + 3, regs[2]);
    errors_before = tb_log::failures("egress_model");
    wait_done(estimate_budget() + 8000, done[3]);
    finish_estimate(done[3], -1, 0, 10, 1'b0, done[3] - done[2] - 3, done[3] - done[2] + 3, regs[3]);
    wait_cycles(1000);
    mask_after_outlier = latest_cfg().mask[1];
    wait_done(estimate_budget() + 8000, done[4]);
    finish_estimate(done[4], -1, 0, 10, 1'b0, done[4] - done[3] - 3, done[4] - done[3] + 3, regs[4]);
    wait_cycles(1000);
    mask_after_return = latest_cfg().mask[1];
    errors_r2 = tb_log::failures("egress_model") - errors_before;

    // The next estimate runs as long as the last one. A REF_SEL change
    // performed about 20 cycles before its DONE falls in the solver's run,
    // and it still discards the estimate. CONTINUOUS is cleared first.
    wr(REG_CTRL, CTRL_AUTO_APPLY);
    period = done[4] - done[3];
    wait_cycles(done[4] + period - 26 - cyc);
    wr(REG_REF_SEL, 32'd2);
    wait_done(estimate_budget() + 8000, done[5]);
    finish_estimate(done[5], -1, 0, 10, 1'b1, period - 3, period + 3, regs[5]);
    check("refsel_in_solver", regs[5].status[3] && regs[5].fit == regs[4].fit && regs[5].align == regs[4].align
          && regs[5].offset == regs[4].offset,
          $sformatf("REF_SEL changed %0d cycles before DONE: STATUS %08h FIT %08h ALIGN %08h", done[5] - last_b_cycle,
                    regs[5].status, regs[5].fit, regs[5].align));

    // intended outcomes of the scenario, worked by hand
    check("check_fit_rules", regs[0].fit[7:0] == 8'hDF && regs[0].align == 32'd28 && regs[0].offset[0] == 32'd28,
          $sformatf("first estimate: FIT %08h ALIGN %0d OFFSET0 %0d, expected FIT DF, ALIGN 28, OFFSET0 28",
                    regs[0].fit, regs[0].align, regs[0].offset[0]));
    check("check_r1_quiet_snapshot", regs[1].fit[16] == 1'b1 && regs[1].fit[7:0] == regs[0].fit[7:0]
          && regs[1].align == regs[0].align && regs[1].offset == regs[0].offset && errors_r1 == 0,
          $sformatf("quiet snapshot: FIT %08h ALIGN %0d OFFSET0 %0d (before %08h %0d %0d), %0d output errors",
                    regs[1].fit, regs[1].align, regs[1].offset[0], regs[0].fit, regs[0].align, regs[0].offset[0], errors_r1));
    check("check_r7_jitter_keeps_offsets", regs[2].align == 32'd27 && regs[2].offset == regs[1].offset
          && !regs[2].model_load && regs[2].fit[7:0] == 8'hFF,
          $sformatf("jitter: ALIGN %0d OFFSET0 %0d, expected ALIGN 27 and offsets kept at %0d",
                    regs[2].align, regs[2].offset[0], regs[1].offset[0]));
    check("check_fit_rules", regs[2].fit[7:0] == 8'hFF,
          $sformatf("a remote without a current peak that does not fit reads FIT 1: FIT %08h", regs[2].fit));
    check("check_r2_outlier_returns", regs[3].fit[1] == 1'b0 && regs[3].fit[7:0] == 8'hFD
          && regs[3].align == 32'h3E0 && !mask_after_outlier,
          $sformatf("outlier: FIT %08h ALIGN %08h, sum mask bit 1 %0b", regs[3].fit, regs[3].align, mask_after_outlier));
    check("check_r2_outlier_returns", regs[4].fit[7:0] == 8'hFF && regs[4].align == 32'd28
          && regs[4].offset[0] == 32'd28 && mask_after_return && errors_r2 == 0,
          $sformatf("return: FIT %08h ALIGN %0d OFFSET0 %0d, sum mask bit 1 %0b, %0d output errors", regs[4].fit,
                    regs[4].align, regs[4].offset[0], mask_after_return, errors_r2));
    check("check_fit_rules", fit_rule_cases == 31,
          $sformatf("FIT cases covered %05b of 11111 (misfit, no peak, not enabled, never valid, reference)",
                    fit_rule_cases));
    check("check_fit_rules", tb_log::failures("estimate_fit") == 0 && tb_log::check_pass.exists("estimate_fit"),
          "FIT or the NO_FIT interrupt differs from the model in some estimate");
  endtask

  // ----------------------------------------------------------------------
  // Run: estimate
  // ----------------------------------------------------------------------

  task automatic run_estimate();
    estimate_regs_t regs [4];
    longint         done [4];
    longint         done_edge [3];
    longint         first_group;
    longint         fresh_group;
    longint         group_at_done;
    longint         start_low;
    longint         start_high;
    longint         capture_end;
    longint         correlation_cycles;
    longint         expected_done;
    logic [31:0]    data;
    int             tau_first [8];
    int             tau_second [8];
    int             toggles;
    int             rises;
    int             offsets [8];
    bench_start(40000, 4);
    require_check("check_start_fresh_snapshot");
    require_check("check_refsel_midestimate");
    require_check("start_while_busy");
    require_check("continuous_cleared");
    require_check("continuous_set_late");
    require_check("fit_reference_alone");
    require_check("estimate_registers");
    require_check("estimate_length");

    tau_first = '{0, 30, -50, 7, -100, 90, 0, -12};
    set_delayed(tau_first, 8'h00);
    src_amplitude = 3000;
    src_noise = 200;
    src_spacing = 0;
    src_mode = SRC_GEN;
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    wait_cycles(100);

    // a single estimate, turned continuous while it runs; START and an
    // unchanged REF_SEL written while busy change nothing
    start_paused(CTRL_START, first_group, start_low, start_high);
    while (grp_next < first_group + SNAPSHOT) @(posedge clk);
    capture_end = cyc;
    wait_cycles(5000);
    rd(REG_STATUS, data);
    check("start_while_busy", data[0] == 1'b1, $sformatf("STATUS %08h while correlating", data));
    wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS);
    wr(REG_REF_SEL, 32'd0);
    // APPLY while busy loads at the next group
    offsets = '{3, 0, 17, 0, 250, 1, 0, 64};
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_CONTINUOUS | CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    wait_done(estimate_budget() + 8000, done[0]);
    group_at_done = grp_next;
    finish_estimate(done[0], first_group, 0, 10, 1'b0, done[0] - start_high - 8, done[0] - start_low, regs[0]);
    done_edge[0] = check_estimate_length("single START", correlation_start(first_group, -1), 0, 1'b0, done[0],
                                         regs[0].est_cycles, start_low + 1, start_high);
    correlation_cycles = longint'(regs[0].est_cycles) - (capture_end - start_low);

    // the next snapshot is captured from that DONE on; STREAM_ENABLE changes
    // while it correlates, and its solver takes the new value
    wait_cycles(8000);
    wr(REG_STREAM_ENABLE, 32'hDF);
    wait_done(estimate_budget() + 8000, done[1]);
    finish_estimate(done[1], -1, 0, 10, 1'b0, done[1] - done[0] - 3, done[1] - done[0] + 3, regs[1]);
    done_edge[1] = check_estimate_length("continuous, captured from DONE", correlation_start(regs[1].snap_start, done_edge[0]),
                                         0, 1'b0, done[1], regs[1].est_cycles, done_edge[0], done_edge[0]);
    check("continuous_set_late", regs[1].snap_start >= group_at_done - 4 && regs[1].snap_start <= group_at_done + 2,
          $sformatf("snapshot of the estimate after CONTINUOUS was set starts at group %0d, DONE came at group %0d",
                    regs[1].snap_start, group_at_done));
    for (int k = 1; k < STREAMS; k++)
      check("continuous_set_late", regs[1].peak[k][16] && $signed(regs[1].peak[k][8:0]) == tau_first[k],
            $sformatf("PEAK%0d %08h, delay by construction %0d", k, regs[1].peak[k], tau_first[k]));

    // The third estimate starts at once. Its next snapshot is held partial,
    // REF_SEL changes while it correlates and again in a burst that ends with
    // its DONE, which the first two estimates time, and CONTINUOUS is cleared.
    wait_cycles(1000 - (cyc - done[1]));
    src_pause = 1'b1;
    wait_cycles(2000);
    wr(REG_REF_SEL, 32'd3);
    for (int k = 0; k < STREAMS; k++) begin
      if (k == 0 || k == 3) continue;
      rd(peak_reg(k), data);
      check("check_refsel_midestimate", data == {regs[1].peak[k][31:17], 1'b0, regs[1].peak[k][15:0]},
            $sformatf("PEAK%0d %08h right after the REF_SEL change, expected VALID cleared from %08h", k, data, regs[1].peak[k]));
    end
    wr(REG_CTRL, 32'h0);
    tau_second = '{45, -20, 110, 0, -75, 5, -128, 64};
    set_delayed(tau_second, 8'h00);
    src_amplitude = 12000;
    src_noise = 800;
    expected_done = done[1] + correlation_cycles;
    wait_cycles(expected_done - 400 - cyc);
    toggles = 0;
    rises = irq_rises;
    while (irq_rises == rises && cyc < expected_done + 400) begin
      wr(REG_REF_SEL, (toggles % 2 == 0) ? 32'd4 : 32'd3);
      toggles++;
    end
    if (toggles % 2 == 1) wr(REG_REF_SEL, 32'd3);
    wait_done(estimate_budget() + 8000, done[2], rises);
    src_pause = 1'b0;
    finish_estimate(done[2], -1, 0, 10, 1'b1, done[2] - done[1] - 3, done[2] - done[1] + 3, regs[2]);
    // its snapshot was stored while the second estimate correlated
    done_edge[2] = check_estimate_length("continuous, discarded", done_edge[1], 0, 1'b1, done[2], regs[2].est_cycles,
                                         done_edge[1], done_edge[1]);
    check("check_refsel_midestimate", regs[2].status[3] && regs[2].fit == regs[1].fit && regs[2].align == regs[1].align
          && regs[2].offset == regs[1].offset && regs[2].snap_group == regs[1].snap_group,
          $sformatf("discarded estimate: STATUS %08h FIT %08h ALIGN %08h SNAP_GROUP %0d", regs[2].status, regs[2].fit,
                    regs[2].align, regs[2].snap_group));
    for (int k = 1; k < STREAMS; k++) begin
      if (k == 3 || k == 4) continue;
      check("check_refsel_midestimate", regs[2].peak[k][8:0] == regs[1].peak[k][8:0] && !regs[2].peak[k][16]
            && regs[2].strength[k] == regs[1].strength[k],
            $sformatf("discarded estimate: PEAK%0d %08h STRENGTH %0d, before %08h %0d", k, regs[2].peak[k],
                      regs[2].strength[k], regs[1].peak[k], regs[1].strength[k]));
    end
    wait_cycles(500);
    rd(REG_STATUS, data);
    check("continuous_cleared", data[0] == 1'b0 && data[2] == 1'b0,
          $sformatf("STATUS %08h after the last continuous estimate", data));
    wait_cycles(3000);
    rd(REG_STATUS, data);
    check("continuous_cleared", data[0] == 1'b0 && data[31:16] == 16'd3,
          $sformatf("STATUS %08h 3500 cycles after the last continuous estimate", data));

    // START from idle takes a fresh snapshot, CAP_SHIFT 14 acting as 12.
    // A window of W = 4 with MAX_OFFSET 3 reaches no remote, so only the
    // reference fits and A = -W.
    wr(REG_CAP_SHIFT, 32'd14);
    wr(REG_SPREAD_FRACTION, 32'd8);
    wr(REG_MAX_OFFSET, 32'd3);
    start_paused(CTRL_START, fresh_group, start_low, start_high);
    wait_cycles(5000);
    wr(REG_CTRL, CTRL_START);
    wait_done(estimate_budget() + 8000, done[3]);
    finish_estimate(done[3], fresh_group, 3, 14, 1'b0, done[3] - start_high - 8, done[3] - start_low, regs[3]);
    void'(check_estimate_length("single START at REF_SEL 3", correlation_start(fresh_group, -1), 3, 1'b0, done[3],
                                regs[3].est_cycles, start_low + 1, start_high));
    check("check_start_fresh_snapshot", regs[3].snap_start == fresh_group,
          $sformatf("SNAP_GROUP %0d, first group after START %0d", regs[3].snap_group, fresh_group));
    for (int k = 0; k < STREAMS; k++) begin
      if (k == 3) continue;
      check("check_start_fresh_snapshot", regs[3].peak[k][16] && $signed(regs[3].peak[k][8:0]) == tau_second[k],
            $sformatf("PEAK%0d %08h, delay against stream 3 by construction %0d", k, regs[3].peak[k], tau_second[k]));
    end
    check("fit_reference_alone", regs[3].align == 32'h3FC && regs[3].fit == 32'h0000_0028 && regs[3].irq_status[1]
          && regs[3].offset[3] == 32'd0,
          $sformatf("only the reference fits: ALIGN %08h FIT %08h NO_FIT %0b OFFSET3 %0d, expected -4, 00000028, 1, 0",
                    regs[3].align, regs[3].fit, regs[3].irq_status[1], regs[3].offset[3]));
    wait_cycles(600);
    rd(REG_STATUS, data);
    check("start_while_busy", data[0] == 1'b0 && data[31:16] == 16'd4,
          $sformatf("STATUS %08h after a START written while busy", data));
  endtask

  // ----------------------------------------------------------------------
  // Run: noise
  // ----------------------------------------------------------------------

  task automatic run_noise();
    estimate_regs_t regs;
    longint         done;
    longint         first_group;
    longint         start_low;
    longint         start_high;
    bench_start(10000, 1);
    require_check("check_r8_noise_strengths");
    require_check("estimate_registers");
    src_content = CONTENT_NOISE;
    src_sigma = 768.0;
    src_spacing = 4;
    src_mode = SRC_GEN;
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    wait_cycles(100);
    start_paused(CTRL_START, first_group, start_low, start_high);
    while (grp_next < first_group + SNAPSHOT + 16) @(posedge clk);
    src_mode = SRC_IDLE;
    wait_done(estimate_budget() + 8000, done);
    finish_estimate(done, first_group, 0, 10, 1'b0, done - start_high - 8, done - start_low, regs);
    check("estimate_registers", regs.status[1] == 1'b1 && regs.status[0] == 1'b0,
          $sformatf("STATUS %08h, the first estimate after reset uses bank 1", regs.status));
    for (int k = 1; k < STREAMS; k++)
      check("check_r8_noise_strengths", longint'(regs.strength[k]) < NOISE_STRENGTH_BOUND,
            $sformatf("STRENGTH%0d %0d at lag %0d, bound %0d", k, regs.strength[k],
                      $signed(regs.peak[k][8:0]), NOISE_STRENGTH_BOUND));
    check("check_r8_noise_strengths", regs.fit[16] && regs.fit[15:8] == 8'hFE,
          $sformatf("FIT %08h, expected EMPTY and NO_PEAK on every remote", regs.fit));
  endtask

  // ----------------------------------------------------------------------
  // Run: bus
  // ----------------------------------------------------------------------

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    string       name;
  } rw_register_t;

  function automatic void rw_registers(output rw_register_t list [$]);
    list.delete();
    list.push_back('{REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE"});
    list.push_back('{REG_STREAM_ENABLE, 32'hFF, "STREAM_ENABLE"});
    list.push_back('{REG_REF_SEL, 32'h7, "REF_SEL"});
    list.push_back('{REG_SUM_SHIFT, 32'h3, "SUM_SHIFT"});
    list.push_back('{REG_CAP_SHIFT, 32'hF, "CAP_SHIFT"});
    list.push_back('{REG_SPREAD_FRACTION, 32'hFF, "SPREAD_FRACTION"});
    list.push_back('{REG_MAX_OFFSET, 32'hFF, "MAX_OFFSET"});
    list.push_back('{REG_PEAK_MIN, 32'hFFFF_FFFF, "PEAK_MIN"});
    for (int k = 0; k < STREAMS; k++) list.push_back('{offset_reg(k), 32'hFF, $sformatf("OFFSET%0d", k)});
  endfunction

  function automatic logic [31:0] known_value(input logic [11:0] addr);
    case (addr)
      REG_CTRL:            return rk_ctrl;
      REG_IRQ_ENABLE:      return {28'h0, rk_irq_enable};
      REG_STREAM_ENABLE:   return {24'h0, rk_stream_enable};
      REG_REF_SEL:         return {29'h0, rk_ref_sel};
      REG_SUM_SHIFT:       return {30'h0, rk_sum_shift};
      REG_CAP_SHIFT:       return {28'h0, rk_cap_shift};
      REG_SPREAD_FRACTION: return {24'h0, rk_spread};
      REG_MAX_OFFSET:      return {24'h0, rk_max_offset};
      REG_PEAK_MIN:        return rk_peak_min;
      default:             return {24'h0, rk_shadow[(addr - REG_OFFSET0) >> 2]};
    endcase
  endfunction

  // every read-write register holds what the bench wrote
  task automatic do_check_rw_known(input string when_text, input string check_name);
    rw_register_t list [$];
    rw_registers(list);
    rd_expect(REG_CTRL, rk_ctrl, 32'hFFFF_FFFF, {when_text, " CTRL"}, check_name);
    foreach (list[i]) rd_expect(list[i].addr, known_value(list[i].addr), 32'hFFFF_FFFF,
                                {when_text, " ", list[i].name}, check_name);
  endtask

  task automatic run_bus();
    rw_register_t list [$];
    logic [31:0]  data;
    logic [31:0]  patterns [4];
    logic [11:0]  unmapped [12];
    logic [11:0]  read_only [8];
    int           status;
    int           read_status;
    bench_start(60000);
    require_check("register_value");
    require_check("register_response");
    require_check("slverr_read_zero");
    require_check("strobes");
    require_check("w1c_flags");
    require_check("irq_level");
    require_check("write_before_read");
    require_check("bus_protocol");

    // reset values
    check_reset_values("after reset");

    // read-write registers and their widths
    rw_registers(list);
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A, rand32()};
    foreach (patterns[p]) begin
      foreach (list[i]) wr(list[i].addr, patterns[p]);
      foreach (list[i]) rd_expect(list[i].addr, patterns[p] & list[i].mask, 32'hFFFF_FFFF,
                                  $sformatf("%s after writing %08h", list[i].name, patterns[p]));
      wr(REG_CTRL, patterns[p] & 32'hFFFF_FFFE);
      rd_expect(REG_CTRL, patterns[p] & 32'h6, 32'hFFFF_FFFF, $sformatf("CTRL after writing %08h", patterns[p] & 32'hFFFF_FFFE));
    end
    wr(REG_CTRL, 32'h0);
    wr(REG_IRQ_ENABLE, 32'h0);
    wr(REG_STREAM_ENABLE, 32'hFF);
    wr(REG_REF_SEL, 32'h0);
    wr(REG_SUM_SHIFT, 32'h3);
    wr(REG_CAP_SHIFT, 32'hA);
    wr(REG_SPREAD_FRACTION, 32'd128);
    wr(REG_MAX_OFFSET, 32'd255);
    wr(REG_PEAK_MIN, 32'h0001_0000);
    for (int k = 0; k < STREAMS; k++) wr(offset_reg(k), 32'(11 * k + 3));
    wr(REG_CTRL, CTRL_APPLY);

    // unmapped addresses and read-only registers
    unmapped = '{12'h038, 12'h03C, 12'h0AC, 12'h0B0, 12'h0FC, 12'h100, 12'h104, 12'h400, 12'h440,
                 12'h800, 12'hFFC, 12'h460};
    foreach (unmapped[i]) begin
      rd(unmapped[i], data, RESP_SLVERR);
      check("slverr_read_zero", data == 32'h0, $sformatf("read of unmapped %03h returned %08h", unmapped[i], data));
      wr(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    read_only = '{REG_ID, REG_STATUS, REG_SNAP_GROUP, REG_PEAK0 + 12'h8, REG_STRENGTH0 + 12'h14, REG_FIT,
                  REG_ALIGN, REG_EST_CYCLES};
    foreach (read_only[i]) wr(read_only[i], 32'h5A5A_5A5A, 4'hF, RESP_SLVERR);
    check_reset_values_ro("after writes to read-only registers");
    check_rw_known("after SLVERR writes", "register_value");

    // byte address bits are ignored
    for (int i = 1; i < 4; i++) rd_expect(REG_ID + 12'(i), 32'hF5DC_0300, 32'hFFFF_FF00, $sformatf("ID at %03h", i));
    wr(REG_REF_SEL + 12'h3, 32'h5);
    rd_expect(REG_REF_SEL, 32'h5, 32'hFFFF_FFFF, "REF_SEL written at 01B");
    wr(REG_REF_SEL, 32'h0);

    // write strobes
    wr(REG_PEAK_MIN, 32'h1122_3344);
    wr(REG_PEAK_MIN, 32'hAABB_CCDD, 4'b0001);
    rd_expect(REG_PEAK_MIN, 32'h1122_33DD, 32'hFFFF_FFFF, "PEAK_MIN strobe 0001", "strobes");
    wr(REG_PEAK_MIN, 32'hAABB_CCDD, 4'b0100);
    rd_expect(REG_PEAK_MIN, 32'h11BB_33DD, 32'hFFFF_FFFF, "PEAK_MIN strobe 0100", "strobes");
    wr(REG_PEAK_MIN, 32'h0000_0000, 4'b0000);
    rd_expect(REG_PEAK_MIN, 32'h11BB_33DD, 32'hFFFF_FFFF, "PEAK_MIN strobe 0000", "strobes");
    wr(REG_PEAK_MIN, 32'hAABB_CCDD, 4'b1010);
    rd_expect(REG_PEAK_MIN, 32'hAABB_CCDD, 32'hFFFF_FFFF, "PEAK_MIN strobe 1010", "strobes");
    wr(REG_PEAK_MIN, 32'h0001_0000);
    wr(offset_reg(3), 32'hFFFF_FF77, 4'b1110);
    rd_expect(offset_reg(3), 32'd36, 32'hFFFF_FFFF, "OFFSET3 written without strobe 0", "strobes");
    wr(REG_CTRL, CTRL_START, 4'b1110);
    wait_cycles(20);
    rd_expect(REG_STATUS, 32'h0, 32'h0000_0001, "STATUS.BUSY after START without strobe 0", "strobes");
    wr(REG_CTRL, CTRL_CONTINUOUS, 4'b0001);
    rd_expect(REG_CTRL, CTRL_CONTINUOUS, 32'hFFFF_FFFF, "CTRL strobe 0001", "strobes");
    wr(REG_CTRL, 32'h0);

    // sticky flags, write-one-to-clear and the interrupt
    src_mode = SRC_QUEUE;
    queue_group(4, 8'hFB, random_group_data(3000));
    queue_group(4, 8'hFF, random_group_data(3000));
    queue_group(1, 8'hFF, random_group_data(3000));
    wait_queue_empty();
    check_flags("after a missing sample and an overrun", "w1c_flags");
    rd_expect(REG_STREAM_FLAGS, 32'h104, 32'hFFFF_FFFF, "STREAM_FLAGS", "w1c_flags");
    check("irq_level", irq == 1'b0, "irq high with IRQ_ENABLE 0");
    wr(REG_IRQ_ENABLE, IRQ_MISSING);
    wait_cycles(6);
    check("irq_level", irq == 1'b1, "irq low with MISSING pending and enabled");
    wr(REG_IRQ_STATUS, 32'h0);
    check_flags("after writing zero to IRQ_STATUS", "w1c_flags");
    wr(REG_IRQ_STATUS, IRQ_MISSING);
    wait_cycles(6);
    check("irq_level", irq == 1'b0, "irq high after MISSING was cleared");
    check_flags("after clearing IRQ_STATUS.MISSING", "w1c_flags");
    // a MISSING flag that is already set raises no new interrupt
    queue_group(4, 8'hFB, random_group_data(3000));
    wait_queue_empty();
    check_flags("after a second missing sample on stream 2", "w1c_flags");
    check("irq_level", irq == 1'b0, "irq rose for a MISSING flag that was already set");
    queue_group(4, 8'hDF, random_group_data(3000));
    wait_queue_empty();
    check_flags("after a missing sample on stream 5", "w1c_flags");
    check("irq_level", irq == 1'b1, "irq low after a new MISSING flag");
    wr(REG_STREAM_FLAGS, 32'h1FF, 4'b0001);
    check_flags("after clearing STREAM_FLAGS byte 0", "w1c_flags");
    wr(REG_STREAM_FLAGS, 32'h100, 4'b0010);
    wr(REG_IRQ_STATUS, 32'hF);
    check_flags("after clearing every flag", "w1c_flags");
    wait_cycles(6);
    check("irq_level", irq == 1'b0, "irq high with every flag clear");
    // a stream outside STREAM_ENABLE sets no flag
    wr(REG_STREAM_ENABLE, 32'hFB);
    queue_group(4, 8'hFB, random_group_data(3000));
    wait_queue_empty();
    check_flags("after a missing sample on a stream that is not enabled", "w1c_flags");
    wr(REG_STREAM_ENABLE, 32'hFF);
    wr(REG_IRQ_ENABLE, 32'h0);

    // write and read presented together: the write is served first
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      logic [31:0] value;
      addr = (i % 2 == 0) ? REG_SPREAD_FRACTION : offset_reg(5);
      value = 32'(rand_range(1, 254));
      @(posedge s_axi_aclk);
      fork
        axi_write(addr, value, 4'hF, status);
        axi_read(addr, data, read_status);
      join
      check("write_before_read", status == RESP_OKAY && read_status == RESP_OKAY && data == value
            && last_r_cycle > last_b_cycle,
            $sformatf("write %0d and read of %03h together: read %0d (%s, %s), B at %0d, R at %0d", value, addr,
                      data, resp_text(status), resp_text(read_status), last_b_cycle, last_r_cycle));
      knowledge_write(addr, value, 4'hF);
    end

    // channel skew and back-pressure
    axi_write(REG_MAX_OFFSET, 32'd90, 4'hF, status, 3, 0, 4);
    check("register_response", status == RESP_OKAY, "write with W before AW");
    axi_write(REG_SPREAD_FRACTION, 32'd77, 4'hF, status, 0, 3, 0);
    check("register_response", status == RESP_OKAY, "write with AW before W");
    axi_read(REG_MAX_OFFSET, data, status, 1, 5);
    check("register_value", status == RESP_OKAY && data == 32'd90, $sformatf("MAX_OFFSET %0d after skewed write", data));
    axi_read(REG_SPREAD_FRACTION, data, status, 0, 3);
    check("register_value", status == RESP_OKAY && data == 32'd77, $sformatf("SPREAD_FRACTION %0d after skewed write", data));
    knowledge_write(REG_MAX_OFFSET, 32'd90, 4'hF);
    knowledge_write(REG_SPREAD_FRACTION, 32'd77, 4'hF);
    check_rw_known("at the end", "register_value");

    // START sets BUSY and CAPTURING while no group flows
    wr(REG_CTRL, CTRL_START);
    wait_cycles(10);
    rd_expect(REG_STATUS, 32'h5, 32'h0000_0005, "STATUS after START with no groups");
  endtask

  // read-only registers keep their reset values
  task automatic check_reset_values_ro(input string when_text);
    rd_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {when_text, " STATUS"});
    rd_expect(REG_SNAP_GROUP, 32'h0, 32'hFFFF_FFFF, {when_text, " SNAP_GROUP"});
    rd_expect(REG_PEAK0 + 12'h8, 32'h0, 32'hFFFF_FFFF, {when_text, " PEAK2"});
    rd_expect(REG_STRENGTH0 + 12'h14, 32'h0, 32'hFFFF_FFFF, {when_text, " STRENGTH5"});
    rd_expect(REG_FIT, 32'hFF, 32'hFFFF_FFFF, {when_text, " FIT"});
    rd_expect(REG_ALIGN, 32'h0, 32'hFFFF_FFFF, {when_text, " ALIGN"});
    rd_expect(REG_EST_CYCLES, 32'h0, 32'hFFFF_FFFF, {when_text, " EST_CYCLES"});
    rd_expect(REG_ID, 32'hF5DC_0300, 32'hFFFF_FF00, {when_text, " ID"});
  endtask

  // ----------------------------------------------------------------------
  // Run: reset_core
  // ----------------------------------------------------------------------

  // One transfer in flight while rst_n is asserted `offset` core cycles
  // after it starts, then an access in the first cycle after reset.
  // kind 0 writes REF_SEL, 1 writes START, 2 reads ID, 3 writes REF_SEL
  // with W four bus cycles after AW.
  task automatic core_reset_in_transfer(input int kind, input int offset, input int length,
                                        input bit odd, input string check_name);
    int          status;
    int          first_status;
    logic [31:0] data;
    logic [31:0] first_data;
    longint      aw_cycle;
    bit          after_reset;
    // completed transfers before, their last one a visible write
    wr(REG_SUM_SHIFT, 32'd1);
    if (odd) wr(REG_MAX_OFFSET, 32'd77);
    wr(offset_reg(1), 32'h33);
    @(posedge s_axi_aclk);
    last_aw_cycle = -1;
    fork
      begin
        case (kind)
          0: axi_write(REG_REF_SEL, 32'd5, 4'hF, status);
          1: axi_write(REG_CTRL, CTRL_START, 4'hF, status);
          3: axi_write(REG_REF_SEL, 32'd5, 4'hF, status, 0, 4, 0);
          default: axi_read(REG_ID, data, status);
        endcase
      end
      begin
        repeat (offset) @(posedge clk);
        core_reset_pulse(length);
        // access in the first cycle after reset
        if (kind == 2) axi_write(REG_SPREAD_FRACTION, 32'd99, 4'hF, first_status);
        else axi_read(REG_REF_SEL, first_data, first_status);
      end
    join
    aw_cycle = last_aw_cycle;
    wait_core_ready();
    wait_cycles(8);
    after_reset = (kind != 2) && aw_cycle >= core_release_cycle;
    check("transfer_across_reset", status == RESP_OKAY || (status == RESP_SLVERR && !after_reset),
          $sformatf("transfer kind %0d, reset %0d cycles in: %s", kind, offset, resp_text(status)));
    if (kind == 2)
      check("transfer_across_reset", (status == RESP_OKAY && data[31:8] == 24'hF5DC03) || (status == RESP_SLVERR && data == 0),
            $sformatf("read of ID across reset: %s with %08h", resp_text(status), data));
    check("reset_first_access", first_status == RESP_OKAY
          && (kind == 2 || first_data == 32'h0 || ((kind == 0 || kind == 3) && after_reset && first_data == 32'd5)),
          $sformatf("access in the first cycle after reset: %s, data %08h", resp_text(first_status), first_data));
    // nothing replayed, nothing invented
    rd(REG_REF_SEL, data);
    check(check_name, data == (((kind == 0 || kind == 3) && after_reset) ? 32'd5 : 32'd0),
          $sformatf("REF_SEL %0d after reset %0d cycles into transfer kind %0d (accepted %s the reset)",
                    data, offset, kind, after_reset ? "after" : "before"));
    rd(REG_STATUS, data);
    check(check_name, data[0] == (kind == 1 && after_reset),
          $sformatf("STATUS %08h after reset %0d cycles into transfer kind %0d", data, offset, kind));
    rd_expect(REG_SUM_SHIFT, 32'd3, 32'hFFFF_FFFF, "SUM_SHIFT after reset", check_name);
    rd_expect(REG_MAX_OFFSET, 32'd255, 32'hFFFF_FFFF, "MAX_OFFSET after reset", check_name);
    rd_expect(offset_reg(1), 32'd0, 32'hFFFF_FFFF, "OFFSET1 after reset", check_name);
    rd_expect(REG_SPREAD_FRACTION, (kind == 2) ? 32'd99 : 32'd128, 32'hFFFF_FFFF, "SPREAD_FRACTION after reset", check_name);
    if ((kind == 0 || kind == 3) && after_reset) knowledge_write(REG_REF_SEL, 32'd5, 4'hF);
    if (kind == 2) knowledge_write(REG_SPREAD_FRACTION, 32'd99, 4'hF);
  endtask

  task automatic run_reset_core();
    bench_start(90000);
    require_check("check_r4_toggle_resync");
    require_check("check_r5_no_accept_in_reset");
    require_check("reset_first_access");
    require_check("transfer_across_reset");
    require_check("register_value");
    require_check("egress_model");
    require_check("egress_timing");

    // rst_n alone in mid traffic, at both phases of the bus clock
    for (int phase = 0; phase < 2; phase++) begin
      int offsets [8];
      src_content = CONTENT_RANDOM;
      src_amplitude = 4000;
      src_spacing = 0;
      src_mode = SRC_GEN;
      wr(REG_SUM_SHIFT, 32'd1);
      offsets = '{0, 3, 9, 0, 1, 200, 0, 255};
      write_shadows(offsets);
      wr(REG_CTRL, CTRL_APPLY);
      wr(REG_REF_SEL, 32'd2);
      wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS);
      wait_cycles(rand_range(300, 900));
      background_stop = 1'b0;
      fork
        background_traffic();
        begin
          wait_cycles(rand_range(20, 60));
          align_core_phase(phase);
          core_reset_pulse(20);
          wait_core_ready();
          wait_cycles(40);
          background_stop = 1'b1;
        end
      join
      wait_cycles(20);
      check_reset_values($sformatf("after rst_n in traffic, phase %0d", phase), 1'b1);
    end

    // rst_n in each cycle of a transfer, after odd and even transfer counts
    src_spacing = 2;
    for (int odd = 0; odd < 2; odd++)
      for (int offset = 0; offset < 16; offset++)
        core_reset_in_transfer((offset + odd) % 4, offset, 20, odd, "check_r4_toggle_resync");
    src_mode = SRC_IDLE;
    wait_cycles(20);
  endtask

  // ----------------------------------------------------------------------
  // Run: reset_bus
  // ----------------------------------------------------------------------

  // OVERRUN set, then a clear of it (kind 0) or a read (kind 1) in flight
  // while s_axi_aresetn is asserted, and a new overrun during the reset.
  task automatic bus_reset_in_transfer(input int kind, input int offset, input int length,
                                       input bit odd, input string check_name);
    int          status;
    int          first_status;
    logic [31:0] data;
    logic [31:0] first_data;
    queue_group(4, 8'hFF, random_group_data(3000));
    queue_group(1, 8'hFF, random_group_data(3000));
    wait_queue_empty();
    wr(offset_reg(4), 32'(offset));
    if (odd) wr(offset_reg(6), 32'(255 - offset));
    wr(REG_PEAK_MIN, 32'h0002_0000 + 32'(offset));
    @(posedge s_axi_aclk);
    fork
      begin
        if (kind == 0) axi_write(REG_STREAM_FLAGS, 32'h100, 4'hF, status);
        else axi_read(REG_STREAM_FLAGS, data, status);
      end
      begin
        repeat (offset) @(posedge clk);
        fork
          bus_reset_pulse(length);
          begin
            // a new overrun while the bus slave is in reset
            repeat (8) @(posedge clk);
            queue_group(1, 8'hFF, random_group_data(3000));
            queue_group(1, 8'hFF, random_group_data(3000));
          end
        join
        // access in the first cycle after reset
        axi_read(REG_STREAM_FLAGS, first_data, first_status);
      end
    join
    check("reset_first_access", first_status == RESP_OKAY,
          $sformatf("read in the first cycle after s_axi_aresetn: %s", resp_text(first_status)));
    check(check_name, first_status == RESP_OKAY && first_data[8] == 1'b1,
          $sformatf("STREAM_FLAGS %08h after bus reset %0d cycles into transfer kind %0d: the clear was replayed",
                    first_data, offset, kind));
    check("transfer_across_reset", status == RESP_OKAY || status == RESP_ABORTED,
          $sformatf("transfer kind %0d across bus reset: %s", kind, resp_text(status)));
    wait_queue_empty();
    check_rw_known($sformatf("after bus reset %0d cycles into transfer kind %0d", offset, kind), check_name);
    wr(REG_STREAM_FLAGS, 32'h1FF);
    wr(REG_IRQ_STATUS, 32'hF);
  endtask

  task automatic run_reset_bus();
    logic [31:0] data;
    int          offsets [8];
    bench_start(90000);
    require_check("check_r4_toggle_resync");
    require_check("reset_first_access");
    require_check("transfer_across_reset");
    require_check("register_value");
    require_check("irq_level");
    require_check("egress_model");
    require_check("bus_protocol");

    // s_axi_aresetn alone in mid traffic, with an estimate running
    src_content = CONTENT_RANDOM;
    src_amplitude = 4000;
    src_spacing = 0;
    src_mode = SRC_GEN;
    wr(REG_SUM_SHIFT, 32'd2);
    offsets = '{5, 0, 0, 40, 1, 0, 7, 0};
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY);
    wr(REG_STREAM_ENABLE, 32'hEF);
    wr(REG_CAP_SHIFT, 32'd11);
    src_missing_permille = 30;
    wait_cycles(200);
    src_missing_permille = 0;
    wr(REG_IRQ_ENABLE, IRQ_MISSING);
    wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS);
    wait_cycles(20);
    check("irq_level", irq == 1'b1, "irq low with MISSING pending and enabled");
    for (int phase = 0; phase < 2; phase++) begin
      background_stop = 1'b0;
      fork
        background_traffic();
        begin
          wait_cycles(rand_range(30, 90) + phase);
          bus_reset_pulse(10);
          wait_cycles(8);
          check("irq_level", irq == 1'b1, "irq did not return after the bus reset");
          wait_cycles(60);
          background_stop = 1'b1;
        end
      join
      check_rw_known($sformatf("after s_axi_aresetn in traffic, pass %0d", phase), "check_r4_toggle_resync");
      rd(REG_STATUS, data);
      check("register_value", data[0] == 1'b1, $sformatf("STATUS %08h: the estimate stopped with a bus reset", data));
    end
    wr(REG_IRQ_ENABLE, 32'h0);
    wr(REG_CTRL, 32'h0);
    wr(REG_STREAM_FLAGS, 32'h1FF);
    wr(REG_IRQ_STATUS, 32'hF);

    // s_axi_aresetn in each cycle of a transfer, after odd and even transfer counts
    src_mode = SRC_QUEUE;
    for (int odd = 0; odd < 2; odd++)
      for (int offset = 0; offset < 12; offset++)
        bus_reset_in_transfer((offset + odd) % 2, offset, 8, odd, "check_r4_toggle_resync");
    wait_cycles(20);
  endtask

  // ----------------------------------------------------------------------
  // Run: reset_both
  // ----------------------------------------------------------------------

  task automatic random_settings();
    for (int i = 0; i < 5; i++) begin
      case (rand_range(0, 7))
        0: wr(REG_STREAM_ENABLE, rand32() & 32'hFF);
        1: wr(REG_SUM_SHIFT, rand32() & 32'h3);
        2: wr(REG_CAP_SHIFT, rand32() & 32'hF);
        3: wr(REG_SPREAD_FRACTION, rand32() & 32'hFF);
        4: wr(REG_MAX_OFFSET, rand32() & 32'hFF);
        5: wr(offset_reg(rand_range(0, 7)), rand32() & 32'hFF);
        6: wr(REG_CTRL, CTRL_APPLY);
        default: wr(REG_REF_SEL, rand32() & 32'h7);
      endcase
    end
  endtask

  task automatic run_reset_both();
    int          status;
    int          first_status;
    logic [31:0] data;
    logic [31:0] first_data;
    bench_start(90000);
    require_check("check_r4_toggle_resync");
    require_check("check_r5_no_accept_in_reset");
    require_check("reset_first_access");
    require_check("egress_model");
    require_check("egress_timing");
    require_check("bus_protocol");
    src_content = CONTENT_RANDOM;
    src_amplitude = 8000;
    src_mode = SRC_GEN;

    for (int trial = 0; trial < 15; trial++) begin
      int  kind;
      int  offset;
      int  skew;
      bit  core_reset;
      bit  bus_reset;
      bit  after_reset;
      longint aw_cycle;
      logic [31:0] same_value;
      kind = trial % 3;
      core_reset = (kind != 1);
      bus_reset = (kind != 0);
      offset = trial % 10;
      skew = rand_range(0, 3);

      // a random state: spacing, missing samples, overruns, settings, an estimate
      src_spacing = rand_range(2, 6);
      src_missing_permille = 20;
      src_overrun_permille = 20;
      random_settings();
      if (trial % 4 == 1) wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS);
      wait_cycles(rand_range(50, 400));

      // both resets at their minimum length, in a cycle of a transfer
      same_value = {24'h0, rk_shadow[7]};
      @(posedge s_axi_aclk);
      last_aw_cycle = -1;
      fork
        begin
          if (kind == 1) axi_write(offset_reg(7), same_value, 4'hF, status);
          else axi_write(REG_REF_SEL, 32'd4, 4'hF, status);
        end
        begin
          repeat (offset) @(posedge clk);
          if (kind == 0) begin
            core_reset_pulse(16);
          end else if (kind == 1) begin
            bus_reset_pulse(8);
          end else begin
            fork
              bus_reset_pulse(8);
              begin
                @(posedge s_axi_aclk);
                repeat (skew) @(posedge clk);
                core_reset_pulse(16);
              end
            join
          end
          if (kind == 1) axi_read(REG_STREAM_ENABLE, first_data, first_status);
          else axi_read(REG_REF_SEL, first_data, first_status);
        end
      join
      aw_cycle = last_aw_cycle;
      wait_core_ready();
      wait_cycles(10);
      after_reset = core_reset && aw_cycle >= core_release_cycle;
      check("reset_first_access", first_status == RESP_OKAY,
            $sformatf("trial %0d: access in the first cycle after reset: %s", trial, resp_text(first_status)));
      if (core_reset) begin
        check("reset_first_access", first_data == (after_reset ? 32'd4 : 32'd0) || first_data == 32'd0,
              $sformatf("trial %0d: REF_SEL %0d in the first access after reset", trial, first_data));
        if (kind == 0 && after_reset) knowledge_write(REG_REF_SEL, 32'd4, 4'hF);
        rd(REG_REF_SEL, data);
        check("check_r4_toggle_resync", data == ((kind == 0 && after_reset) ? 32'd4 : 32'd0),
              $sformatf("trial %0d: REF_SEL %0d after reset (write accepted %s it)", trial, data,
                        after_reset ? "after" : "before"));
        wr(REG_REF_SEL, 32'd0);
        src_missing_permille = 0;
        src_overrun_permille = 0;
        check_reset_values($sformatf("trial %0d after %s", trial, bus_reset ? "both resets" : "rst_n"),
                           1'b0, "check_r4_toggle_resync");
      end else begin
        check("reset_first_access", first_data == {24'h0, rk_stream_enable},
              $sformatf("trial %0d: STREAM_ENABLE %02h in the first access after reset, expected %02h",
                        trial, first_data, rk_stream_enable));
        check_rw_known($sformatf("trial %0d after s_axi_aresetn", trial), "check_r4_toggle_resync");
      end
      src_missing_permille = 0;
      src_overrun_permille = 0;
      wr(REG_CTRL, 32'h0);
    end
    src_mode = SRC_IDLE;
    wait_cycles(20);
  endtask

  // ----------------------------------------------------------------------
  // Run: race
  // ----------------------------------------------------------------------

  // A sweep holds one bus request at a fixed bus edge and moves the event
  // that it races by one core cycle per point. The bench sees only the
  // ports, so a point is judged by its outcome: the request meets the
  // event in the same core cycle at the point where the outcome changes,
  // provided the request keeps its handshake and response cycles at every
  // point. Where the table gives the same-cycle case an outcome of its own,
  // that outcome must appear at exactly one point.

  localparam int RACE_CLEAR_MISSING = 0;
  localparam int RACE_CLEAR_OVERRUN = 1;
  localparam int RACE_IRQ_MISSING   = 2;
  localparam int RACE_IRQ_OVERRUN   = 3;
  localparam int RACE_READ_FLAGS    = 4;
  localparam int RACE_READ_IRQ      = 5;

  localparam int RACE_STREAM     = 2;
  localparam int RACE_BUS_DELAY  = 4;
  localparam int RACE_FLAG_STEPS = 16;

  typedef struct {
    int          step;
    longint      request_cycle;
    longint      response_cycle;
    int          status;
    logic [31:0] data;
    logic [31:0] flags;
    logic [31:0] irq_status;
    int          stage;
  } race_point_t;

  longint race_ar_cycle = -1;

  always @(posedge s_axi_aclk) begin
    if (s_axi_arvalid && s_axi_arready) race_ar_cycle = cyc;
  end

  function automatic string race_kind_name(input int kind);
    case (kind)
      RACE_CLEAR_MISSING: return "race_clear_missing";
      RACE_CLEAR_OVERRUN: return "race_clear_overrun";
      RACE_IRQ_MISSING:   return "race_irq_missing";
      RACE_IRQ_OVERRUN:   return "race_irq_overrun";
      RACE_READ_FLAGS:    return "race_read_flags";
      default:            return "race_read_irq";
    endcase
  endfunction

  function automatic string race_kind_text(input int kind);
    case (kind)
      RACE_CLEAR_MISSING: return "W1C of STREAM_FLAGS.MISSING against its MISSING event";
      RACE_CLEAR_OVERRUN: return "W1C of STREAM_FLAGS.OVERRUN against its OVERRUN event";
      RACE_IRQ_MISSING:   return "W1C of IRQ_STATUS.MISSING against a MISSING event";
      RACE_IRQ_OVERRUN:   return "W1C of IRQ_STATUS.OVERRUN against an OVERRUN event";
      RACE_READ_FLAGS:    return "read of STREAM_FLAGS against a MISSING and an OVERRUN event";
      default:            return "read of IRQ_STATUS against a MISSING and an OVERRUN event";
    endcase
  endfunction

  // Stage 0: the request came after the event, 2: before it, 1: the
  // table's same-cycle outcome. Reads count the changes they missed.
  function automatic int race_flag_stage(input int kind, input race_point_t point);
    logic [31:0] stream_bit;
    bit          flag;
    bit          raised;
    stream_bit = 32'h1 << RACE_STREAM;
    case (kind)
      RACE_CLEAR_MISSING, RACE_CLEAR_OVERRUN: begin
        flag = (kind == RACE_CLEAR_MISSING) ? point.flags[RACE_STREAM] : point.flags[8];
        raised = (kind == RACE_CLEAR_MISSING) ? point.irq_status[2] : point.irq_status[3];
        if ((point.flags & ~(stream_bit | 32'h100)) != 0 || (point.irq_status & 32'hFFFF_FFF2) != 0) return -1;
        if (flag && raised) return 2;
        if (flag) return 1;
        if (!raised) return 0;
        return -1;
      end
      RACE_IRQ_MISSING, RACE_IRQ_OVERRUN: begin
        flag = (kind == RACE_IRQ_MISSING) ? point.flags[RACE_STREAM] : point.flags[8];
        raised = (kind == RACE_IRQ_MISSING) ? point.irq_status[2] : point.irq_status[3];
        if (!flag || (point.irq_status & 32'hFFFF_FFF2) != 0) return -1;
        return raised ? 2 : 0;
      end
      RACE_READ_FLAGS: begin
        if (point.data == 32'h0) return 2;
        if (point.data == stream_bit) return 1;
        if (point.data == (stream_bit | 32'h100)) return 0;
        return -1;
      end
      default: begin
        if ((point.data & 32'hFFFF_FFF2) != 0) return -1;
        if (point.data[3:2] == 2'b00) return 2;
        if (point.data[3:2] == 2'b01) return 1;
        if (point.data[3:2] == 2'b11) return 0;
        return -1;
      end
    endcase
  endfunction

  task automatic race_flag_event(input int kind);
    logic [7:0] missing_valid;
    missing_valid = ~(8'h1 << RACE_STREAM);
    case (kind)
      RACE_CLEAR_MISSING, RACE_IRQ_MISSING: queue_group(1, missing_valid, random_group_data(3000));
      RACE_CLEAR_OVERRUN, RACE_IRQ_OVERRUN: begin
        queue_group(1, 8'hFF, random_group_data(3000));
        queue_group(1, 8'hFF, random_group_data(3000));
      end
      default: begin
        queue_group(1, missing_valid, random_group_data(3000));
        queue_group(1, 8'hFF, random_group_data(3000));
      end
    endcase
  endtask

  task automatic race_flag_point(input int kind, input int step, output race_point_t point);
    logic [31:0] data;
    int          status;
    longint      base;

    // flags before the request
    case (kind)
      RACE_CLEAR_MISSING, RACE_IRQ_MISSING: queue_group(4, ~(8'h1 << RACE_STREAM), random_group_data(3000));
      RACE_CLEAR_OVERRUN, RACE_IRQ_OVERRUN: begin
        queue_group(4, 8'hFF, random_group_data(3000));
        queue_group(1, 8'hFF, random_group_data(3000));
      end
      default: ;
    endcase
    wait_queue_empty();
    case (kind)
      RACE_CLEAR_MISSING: wr(REG_IRQ_STATUS, IRQ_MISSING);
      RACE_CLEAR_OVERRUN: wr(REG_IRQ_STATUS, IRQ_OVERRUN);
      RACE_IRQ_MISSING:   wr(REG_STREAM_FLAGS, 32'h1 << RACE_STREAM);
      RACE_IRQ_OVERRUN:   wr(REG_STREAM_FLAGS, 32'h100, 4'h2);
      default: ;
    endcase
    wait_cycles(20);

    // request at a fixed bus edge, event `step` core cycles after that edge
    @(posedge s_axi_aclk);
    base = cyc;
    last_aw_cycle = -1;
    last_b_cycle = -1;
    race_ar_cycle = -1;
    last_r_cycle = -1;
    data = '0;
    fork
      begin
        repeat (RACE_BUS_DELAY) @(posedge clk);
        case (kind)
          RACE_CLEAR_MISSING: axi_write(REG_STREAM_FLAGS, 32'h1 << RACE_STREAM, 4'h1, status);
          RACE_CLEAR_OVERRUN: axi_write(REG_STREAM_FLAGS, 32'h100, 4'h2, status);
          RACE_IRQ_MISSING:   axi_write(REG_IRQ_STATUS, IRQ_MISSING, 4'h1, status);
          RACE_IRQ_OVERRUN:   axi_write(REG_IRQ_STATUS, IRQ_OVERRUN, 4'h1, status);
          RACE_READ_FLAGS:    axi_read(REG_STREAM_FLAGS, data, status);
          default:            axi_read(REG_IRQ_STATUS, data, status);
        endcase
      end
      begin
        repeat (step) @(posedge clk);
        #(DRIVE_DELAY);
        race_flag_event(kind);
      end
    join
    wait_queue_empty();

    point.step = step;
    point.status = status;
    point.data = data;
    if (kind == RACE_READ_FLAGS || kind == RACE_READ_IRQ) begin
      point.request_cycle = race_ar_cycle - base;
      point.response_cycle = last_r_cycle - base;
    end else begin
      point.request_cycle = last_aw_cycle - base;
      point.response_cycle = last_b_cycle - base;
    end
    rd(REG_STREAM_FLAGS, point.flags);
    rd(REG_IRQ_STATUS, point.irq_status);
    point.stage = race_flag_stage(kind, point);

    // every flag clear again, the bench's flag model with it
    wr(REG_STREAM_FLAGS, 32'h1FF);
    wr(REG_IRQ_STATUS, 32'hF);
  endtask

  function automatic string race_point_text(input race_point_t point);
    return $sformatf("step %0d: %s, request at +%0d, response at +%0d, data %08h, STREAM_FLAGS %08h, IRQ_STATUS %08h",
                     point.step, resp_text(point.status), point.request_cycle, point.response_cycle, point.data,
                     point.flags, point.irq_status);
  endfunction

  // Common judgement of a sweep: legal outcomes, OKAY, fixed port timing,
  // one pass from stage 0 to stage 2. Returns the first step of stage 2.
  function automatic int race_judge(input string check_name, input string what, input race_point_t points [$],
                                    input int stage_one_count);
    int  first_late;
    int  ones;
    bit  ordered;
    first_late = -1;
    ones = 0;
    ordered = 1'b1;
    foreach (points[i]) begin
      check(check_name, points[i].status == RESP_OKAY,
            $sformatf("%s, %s: response not OKAY", what, race_point_text(points[i])));
      check(check_name, points[i].stage >= 0,
            $sformatf("%s, %s: outcome not in the table", what, race_point_text(points[i])));
      check(check_name, points[i].request_cycle == points[0].request_cycle
            && points[i].response_cycle == points[0].response_cycle && points[i].request_cycle >= 0,
            $sformatf("%s, %s: the request moved against step 0 (+%0d, +%0d), so the steps do not move the meeting by one cycle",
                      what, race_point_text(points[i]), points[0].request_cycle, points[0].response_cycle));
      if (i > 0 && points[i].stage < points[i - 1].stage) ordered = 1'b0;
      if (points[i].stage == 1) ones++;
      if (points[i].stage == 2 && first_late < 0) first_late = points[i].step;
    end
    check(check_name, ordered, $sformatf("%s: outcomes do not follow the order of the events", what));
    check(check_name, points[0].stage == 0 && points[points.size() - 1].stage == 2,
          $sformatf("%s: the sweep does not reach from a request after the event (step 0 stage %0d) to one before it (last stage %0d)",
                    what, points[0].stage, points[points.size() - 1].stage));
    check(check_name, ones == stage_one_count,
          $sformatf("%s: %0d points with the same-cycle outcome, expected %0d", what, ones, stage_one_count));
    if (!ordered || ones != stage_one_count || first_late < 0) begin
      foreach (points[i]) note($sformatf("%s, %s, stage %0d", what, race_point_text(points[i]), points[i].stage));
    end
    return first_late;
  endfunction

  task automatic race_flag_sweep(input int kind, input int calibrated, output int meeting_step);
    race_point_t points [$];
    race_point_t point;
    string       check_name;
    int          first_late;
    check_name = (kind == RACE_READ_FLAGS || kind == RACE_READ_IRQ) ? "check_race_read_change" : "check_race_w1c_event";
    for (int step = 0; step < RACE_FLAG_STEPS; step++) begin
      race_flag_point(kind, step, point);
      points.push_back(point);
    end
    case (kind)
      RACE_CLEAR_MISSING, RACE_CLEAR_OVERRUN, RACE_READ_FLAGS, RACE_READ_IRQ:
        first_late = race_judge(check_name, race_kind_text(kind), points, 1);
      default:
        first_late = race_judge(check_name, race_kind_text(kind), points, 0);
    endcase
    meeting_step = (kind == RACE_IRQ_MISSING || kind == RACE_IRQ_OVERRUN) ? first_late : first_late - 1;

    // The W1C of IRQ_STATUS has no outcome of its own in the same cycle, so
    // its meeting is placed by the STREAM_FLAGS sweep of the same event and
    // request timing, whose same-cycle point is unique.
    if (kind == RACE_IRQ_MISSING || kind == RACE_IRQ_OVERRUN) begin
      check(check_name, calibrated >= 0 && first_late == calibrated,
            $sformatf("%s: IRQ_STATUS stays set from step %0d on, but the same request meets the event at step %0d",
                      race_kind_text(kind), first_late, calibrated));
    end
    figure({race_kind_name(kind), "_points"}, points.size());
    figure({race_kind_name(kind), "_meeting_step"}, meeting_step);
  endtask

  // ----------------------------------------------------------------------
  // Race sweeps at the solver's offset write
  // ----------------------------------------------------------------------

  // The workload's delays give the solver OFFSET2 21 and OFFSET6 58 from
  // working offsets of 0. Each point repeats that estimate with its
  // snapshot one core cycle later, so the solver's write and the group
  // after it move by one cycle against bus requests held at fixed edges.
  localparam int          RACE_SOLVER_STEPS  = 8;
  localparam int          RACE_BUS_STREAM    = 6;
  localparam int          RACE_LATE_STREAM   = 2;
  localparam logic [7:0]  RACE_BUS_OFFSET    = 8'd90;
  localparam logic [7:0]  RACE_LATE_OFFSET   = 8'd100;
  localparam int          RACE_SNAP_GROUPS   = 520;

  // bus write of OFFSET6 against the solver, then APPLY against the group
  // that takes the solver's load, then OFFSET2 before the group after it
  localparam int RACE_WRITE_LEAD = 6;
  localparam int RACE_APPLY_GAP  = 16;
  localparam int RACE_GROUP_LEAD = 0;
  localparam int RACE_LATE_GAP   = 16;
  localparam int RACE_NEXT_GAP   = 24;

  typedef struct {
    int          step;
    longint      done_rise;
    longint      write_request;
    longint      write_response;
    longint      apply_request;
    longint      apply_response;
    int          write_status;
    int          apply_status;
    int          late_status;
    logic [31:0] offset [8];
    logic [31:0] fit;
    int          offset_stage;
    int          apply_stage;
  } race_solver_point_t;

  logic [31:0] race_solver_offsets [8];
  logic [31:0] race_egress [longint];
  longint      race_egress_next = 0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      race_egress_next = 0;
    end else if (egress_valid) begin
      race_egress[race_egress_next] = egress_data;
      race_egress_next++;
    end
  end

  task automatic race_wait_edge(input longint target);
    do @(posedge clk); while (cyc < target);
  endtask

  task automatic race_group_at(input longint target, output longint group);
    race_wait_edge(target);
    #(DRIVE_DELAY);
    group = grp_next;
    queue_group(1, 8'hFF, random_group_data(4000));
  endtask

  function automatic path_cfg_t race_cfg(input logic [31:0] offset [8]);
    path_cfg_t cfg;
    for (int k = 0; k < STREAMS; k++) cfg.offsets[8*k +: 8] = offset[k][7:0];
    cfg.mask = rk_stream_enable & rk_fit;
    cfg.shift = rk_sum_shift;
    return cfg;
  endfunction

  // One estimate. The calibration point sends no racing request and gives
  // the DONE timing and the solver's offsets.
  task automatic race_solver_point(input int step, input bit calibrate, input longint done_lead,
                                   output race_solver_point_t point);
    int          zero [8];
    int          rises;
    longint      base;
    longint      first_group;
    longint      load_group;
    longint      next_group;
    longint      load_edge;
    int          first_id;
    int          next_id;
    logic [31:0] at_load [8];
    path_cfg_t   load_cfg;
    path_cfg_t   final_cfg;
    logic [31:0] seen;
    logic [31:0] one_load;
    logic [31:0] two_loads;
    point.step = step;
    point.write_status = RESP_OKAY;
    point.apply_status = RESP_OKAY;
    point.late_status = RESP_OKAY;
    point.write_request = -1;
    point.write_response = -1;
    point.apply_request = -1;
    point.apply_response = -1;

    // working offsets 0, then shadows that no load may take
    src_mode = SRC_GEN;
    src_pause = 1'b0;
    zero = '{0, 0, 0, 0, 0, 0, 0, 0};
    write_shadows(zero);
    wr(REG_CTRL, CTRL_AUTO_APPLY | CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    wait_cycles(40);
    src_pause = 1'b1;
    wr(offset_reg(RACE_LATE_STREAM), 32'd7);
    wr(offset_reg(RACE_BUS_STREAM), 32'd9);
    wait_cycles(40);

    // START, and the snapshot `step` cycles later than at step 0
    @(posedge s_axi_aclk);
    base = cyc;
    rises = irq_rises;
    fork
      wr(REG_CTRL, CTRL_START | CTRL_AUTO_APPLY);
      begin
        race_wait_edge(base + 16 + step);
        #(DRIVE_DELAY);
        first_group = grp_next;
        src_pause = 1'b0;
        while (grp_next < first_group + RACE_SNAP_GROUPS) @(posedge clk);
        #(DRIVE_DELAY);
        src_pause = 1'b1;
      end
    join
    src_mode = SRC_QUEUE;

    if (calibrate) begin
      while (irq_rises == rises && cyc < base + estimate_budget() + 8000) @(posedge clk);
      load_edge = irq_rise_cycle + 20;
    end else begin
      // OFFSET6 against the solver's write
      race_wait_edge(base + done_lead - RACE_WRITE_LEAD);
      last_aw_cycle = -1;
      last_b_cycle = -1;
      axi_write(offset_reg(RACE_BUS_STREAM), 32'(RACE_BUS_OFFSET), 4'hF, point.write_status);
      point.write_request = last_aw_cycle - base;
      point.write_response = last_b_cycle - base;

      // APPLY against the group that takes the solver's load
      fork
        begin
          race_wait_edge(base + done_lead - RACE_WRITE_LEAD + RACE_APPLY_GAP);
          last_aw_cycle = -1;
          last_b_cycle = -1;
          axi_write(REG_CTRL, CTRL_AUTO_APPLY | CTRL_APPLY, 4'hF, point.apply_status);
          point.apply_request = last_aw_cycle - base;
          point.apply_response = last_b_cycle - base;
        end
        begin
          load_edge = base + done_lead - RACE_WRITE_LEAD + RACE_APPLY_GAP + RACE_GROUP_LEAD + step;
          first_id = sb_open("race_solver_load", latest_cfg(), 1'b0, load_edge);
          sb_close(first_id, load_edge + 4);
          race_group_at(load_edge, load_group);
        end
      join
    end
    if (calibrate) begin
      first_id = sb_open("race_solver_load", latest_cfg(), 1'b0, load_edge);
      sb_close(first_id, load_edge + 4);
      race_group_at(load_edge, load_group);
    end

    // OFFSET2 before the next group, which takes it only if a load is left
    race_wait_edge(load_edge + RACE_LATE_GAP - step);
    if (!calibrate) axi_write(offset_reg(RACE_LATE_STREAM), 32'(RACE_LATE_OFFSET), 4'hF, point.late_status);
    race_wait_edge(load_edge + RACE_LATE_GAP - step + RACE_NEXT_GAP);
    next_id = sb_open("race_next_group", latest_cfg(), 1'b0, cyc);
    sb_close(next_id, cyc + 4);
    #(DRIVE_DELAY);
    next_group = grp_next;
    queue_group(1, 8'hFF, random_group_data(4000));
    queue_group(4, 8'hFF, random_group_data(4000));
    queue_group(4, 8'hFF, random_group_data(4000));
    wait_queue_empty();
    while (irq_rises == rises && cyc < base + estimate_budget() + 8000) @(posedge clk);
    point.done_rise = (irq_rises == rises + 1) ? irq_rise_cycle - base : -1;

    // registers, and the configurations that each group may have used
    for (int k = 0; k < STREAMS; k++) rd(offset_reg(k), point.offset[k]);
    rd(REG_FIT, point.fit);
    rk_fit = point.fit[7:0];
    for (int k = 0; k < STREAMS; k++) begin
      at_load[k] = point.offset[k];
      rk_shadow[k] = point.offset[k][7:0];
      rk_working[k] = point.offset[k][7:0];
    end
    if (!calibrate) at_load[RACE_LATE_STREAM] = race_solver_offsets[RACE_LATE_STREAM];
    load_cfg = race_cfg(at_load);
    final_cfg = race_cfg(point.offset);
    sb_resolve(first_id, load_cfg);

    // the group after the solver's write loads the shadows present then
    seen = race_egress.exists(load_group) ? race_egress[load_group] : 32'hxxxx_xxxx;
    check("check_race_apply_load", seen === predict(load_group, load_cfg),
          $sformatf("step %0d: group %0d left %08h, the shadows at its address edge give %08h (%s)", step,
                    load_group, seen, predict(load_group, load_cfg), cfg_text(load_cfg)));

    // the next group shows whether the APPLY left a second load
    seen = race_egress.exists(next_group) ? race_egress[next_group] : 32'hxxxx_xxxx;
    one_load = predict(next_group, load_cfg);
    two_loads = predict(next_group, final_cfg);
    if (calibrate) point.apply_stage = (seen === one_load) ? 2 : -1;
    else if (one_load == two_loads) point.apply_stage = -2;
    else if (seen === one_load) point.apply_stage = 2;
    else if (seen === two_loads) point.apply_stage = 0;
    else point.apply_stage = -1;
    sb_resolve(next_id, (point.apply_stage == 2) ? load_cfg : final_cfg);

    // OFFSET6 holds the solver's value unless the bus wrote it later
    if (calibrate) point.offset_stage = 2;
    else if (point.offset[RACE_BUS_STREAM] == race_solver_offsets[RACE_BUS_STREAM]) point.offset_stage = 2;
    else if (point.offset[RACE_BUS_STREAM] == 32'(RACE_BUS_OFFSET)) point.offset_stage = 0;
    else point.offset_stage = -1;
    wr(REG_IRQ_STATUS, 32'hF);
  endtask

  function automatic string race_solver_text(input race_solver_point_t point);
    return $sformatf("step %0d: DONE seen at +%0d, OFFSET6 write %s at +%0d..+%0d, APPLY %s at +%0d..+%0d, OFFSET6 %0d, OFFSET2 %0d, FIT %08h",
                     point.step, point.done_rise, resp_text(point.write_status), point.write_request,
                     point.write_response, resp_text(point.apply_status), point.apply_request, point.apply_response,
                     point.offset[RACE_BUS_STREAM], point.offset[RACE_LATE_STREAM], point.fit);
  endfunction

  task automatic race_solver_sweep();
    race_solver_point_t calibration;
    race_solver_point_t point;
    race_point_t        offset_points [$];
    race_point_t        apply_points [$];
    race_point_t        item;
    int                 first_late;

    race_solver_point(0, 1'b1, 0, calibration);
    for (int k = 0; k < STREAMS; k++) race_solver_offsets[k] = calibration.offset[k];
    check("check_race_offset_write", calibration.done_rise > 0
          && race_solver_offsets[RACE_BUS_STREAM] != 0 && race_solver_offsets[RACE_LATE_STREAM] != 0
          && race_solver_offsets[RACE_BUS_STREAM] != 32'(RACE_BUS_OFFSET)
          && race_solver_offsets[RACE_LATE_STREAM] != 32'(RACE_LATE_OFFSET),
          $sformatf("calibration estimate: %s", race_solver_text(calibration)));
    check("check_race_apply_load", calibration.apply_stage == 2,
          $sformatf("calibration estimate: the group after the solver's load shows a second load (%s)",
                    race_solver_text(calibration)));

    for (int step = 0; step < RACE_SOLVER_STEPS; step++) begin
      race_solver_point(step, 1'b0, calibration.done_rise, point);
      note(race_solver_text(point));

      // the solver's write and DONE move with the snapshot, one cycle a step
      check("check_race_offset_write", point.done_rise >= calibration.done_rise + step - 1
            && point.done_rise <= calibration.done_rise + step + 1,
            $sformatf("%s: DONE did not move with the snapshot (+%0d at step 0 of the calibration)",
                      race_solver_text(point), calibration.done_rise));
      for (int k = 0; k < STREAMS; k++) begin
        if (k == RACE_BUS_STREAM || k == RACE_LATE_STREAM) continue;
        check("check_race_offset_write", point.offset[k] == race_solver_offsets[k],
              $sformatf("%s: OFFSET%0d %0d, the solver gives %0d", race_solver_text(point), k, point.offset[k],
                        race_solver_offsets[k]));
      end
      check("check_race_offset_write", point.offset[RACE_LATE_STREAM] == 32'(RACE_LATE_OFFSET) && point.late_status == RESP_OKAY,
            $sformatf("%s: OFFSET2 write after DONE not stored", race_solver_text(point)));

      item.step = step;
      item.request_cycle = point.write_request;
      item.response_cycle = point.write_response;
      item.status = point.write_status;
      item.data = point.offset[RACE_BUS_STREAM];
      item.flags = '0;
      item.irq_status = '0;
      item.stage = point.offset_stage;
      offset_points.push_back(item);
      item.request_cycle = point.apply_request;
      item.response_cycle = point.apply_response;
      item.status = point.apply_status;
      item.data = point.offset[RACE_LATE_STREAM];
      item.stage = point.apply_stage;
      apply_points.push_back(item);
    end

    // case 1: one step has the bus write in the solver's write cycle, and
    // there the solver's value is stored, the same as for any earlier write
    first_late = race_judge("check_race_offset_write", "bus write of OFFSET6 against the solver's write",
                            offset_points, 0);
    figure("race_offset_points", offset_points.size());
    figure("race_offset_meeting_step", first_late);

    // case 5: one load while the APPLY comes before the group's acceptance
    first_late = race_judge("check_race_apply_load", "APPLY against the group that takes the solver's load",
                            apply_points, 0);
    figure("race_apply_points", apply_points.size());
    figure("race_apply_meeting_step", first_late);
  endtask

  task automatic run_race();
    int meeting [6];
    int tau [8];
    bench_start(60000, RACE_SOLVER_STEPS + 1);
    require_check("check_race_w1c_event");
    require_check("check_race_read_change");
    require_check("check_race_offset_write");
    require_check("check_race_apply_load");
    require_check("egress_model");
    src_mode = SRC_QUEUE;

    // case 18, then case 19 on the same events
    race_flag_sweep(RACE_CLEAR_MISSING, -1, meeting[RACE_CLEAR_MISSING]);
    race_flag_sweep(RACE_CLEAR_OVERRUN, -1, meeting[RACE_CLEAR_OVERRUN]);
    race_flag_sweep(RACE_IRQ_MISSING, meeting[RACE_CLEAR_MISSING], meeting[RACE_IRQ_MISSING]);
    race_flag_sweep(RACE_IRQ_OVERRUN, meeting[RACE_CLEAR_OVERRUN], meeting[RACE_IRQ_OVERRUN]);
    race_flag_sweep(RACE_READ_FLAGS, -1, meeting[RACE_READ_FLAGS]);
    race_flag_sweep(RACE_READ_IRQ, -1, meeting[RACE_READ_IRQ]);
    check_flags("after the flag sweeps", "check_race_w1c_event");

    // cases 1 and 5 at the solver's offset write
    tau = '{0, 17, -33, 60, -5, 50, -70, 25};
    set_delayed(tau, 8'h00);
    src_amplitude = 5000;
    src_noise = 300;
    src_spacing = 4;
    src_pause = 1'b1;
    src_mode = SRC_GEN;
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    race_solver_sweep();
    src_mode = SRC_IDLE;
    wait_cycles(40);
  endtask
