// ----------------------------------------------------------------------
// fsdc_tb_stress.svh
// Stress run for power and current density
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  localparam int STRESS_GROUPS    = 1024;
  localparam int STRESS_ESTIMATES = 3;
  localparam int STRESS_CAP_SHIFT = 12;

  // line 0 holds the delays, lines 1 to STRESS_GROUPS the groups
  logic [255:0] stress_stim [0:STRESS_GROUPS];
  int           stress_delay [8];
  bit           stress_feed = 1'b0;
  bit           stress_hold = 1'b0;
  int           stress_next = 0;

  // Groups go out two cycles apart, the closest spacing that the ingress
  // accepts. The queue is kept a few groups ahead so that it never runs dry.
  task automatic stress_feeder();
    while (stress_feed) begin
      @(posedge clk);
      if (!stress_hold && src_queue.size() < 4) begin
        queue_group(2, 8'hFF, stress_stim[1 + stress_next]);
        stress_next = (stress_next + 1) % STRESS_GROUPS;
      end
    end
  endtask

  task automatic stress_load(output bit loaded);
    string path;
    int    handle;
    loaded = 1'b0;
    path = "tests/cases/stress_stim.hex";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      check("stress_vectors", 1'b0, {"cannot open ", path});
      return;
    end
    $fclose(handle);
    for (int i = 0; i <= STRESS_GROUPS; i++) stress_stim[i] = '1;
    $readmemh(path, stress_stim);
    if (stress_stim[0] == '1 || stress_stim[STRESS_GROUPS] == '1) begin
      check("stress_vectors", 1'b0, {path, ": file incomplete"});
      return;
    end
    for (int k = 0; k < STREAMS; k++) begin
      stress_delay[k] = int'($signed(stress_stim[0][32*k +: 32]));
      check("stress_vectors", stress_delay[k] >= -MAX_LAG && stress_delay[k] <= MAX_LAG && (k > 0 || stress_delay[k] == 0),
            $sformatf("%s: delay %0d of stream %0d outside the lag range", path, stress_delay[k], k));
    end
    loaded = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Full-activity window
  // ----------------------------------------------------------------------

  bit              stress_window = 1'b0;
  longint          stress_group_last = -1;
  longint          stress_egress_last = -1;
  longint          stress_groups = 0;
  longint          stress_egress = 0;
  bit              stress_access_started = 1'b0;
  longint unsigned stress_access_last = 0;
  longint unsigned stress_access_extra = 0;
  longint          stress_access_low = 0;

  task automatic stress_rate_monitor();
    bit ok;
    while (stress_window) begin
      @(posedge clk);
      if (ingress_valid != 8'h00) begin
        ok = ingress_valid == 8'hFF && (stress_group_last < 0 || cyc - stress_group_last == 2);
        check("stress_stream_rate", ok,
              ok ? "" : $sformatf("group with valid %02h %0d cycles after the last", ingress_valid, cyc - stress_group_last));
        stress_group_last = cyc;
        stress_groups++;
      end
      if (egress_valid) begin
        ok = stress_egress_last < 0 || cyc - stress_egress_last == 2;
        check("stress_egress_rate", ok,
              ok ? "" : $sformatf("egress_valid %0d cycles after the last", cyc - stress_egress_last));
        stress_egress_last = cyc;
        stress_egress++;
      end
    end
  endtask

  // All eight delay lines read or write at every edge of the window, and
  // the capture banks add the rest. The count belongs to the rising edge
  // before the falling edge that reads it.
  task automatic stress_sram_monitor();
    longint unsigned now;
    longint unsigned moved;
    while (stress_window) begin
      @(negedge clk);
      now = fsdc_macro_activity::accesses;
      if (stress_access_started) begin
        moved = now - stress_access_last;
        if (moved < 8) stress_access_low++;
        else stress_access_extra += moved - 8;
      end
      stress_access_last = now;
      stress_access_started = 1'b1;
    end
  endtask

  // ----------------------------------------------------------------------
  // Back-to-back bus reads
  // ----------------------------------------------------------------------

  bit     stress_reading = 1'b0;
  bit     stress_pause = 1'b0;
  bit     stress_paused = 1'b0;
  bit     stress_reader_done = 1'b0;
  longint stress_reads = 0;
  int     stress_fills_seen = 0;

  // Every second read goes to STATUS, IRQ_STATUS or STREAM_FLAGS, whose
  // values are known while the streams run, and the others walk the results.
  task automatic stress_bus_reader();
    logic [11:0] watched [4];
    logic [11:0] results [$];
    logic [11:0] addr;
    logic [31:0] data;
    int          status;
    int          index;
    bit          in_window;
    bit          capturing;
    watched = '{REG_STATUS, REG_IRQ_STATUS, REG_STATUS, REG_STREAM_FLAGS};
    for (int k = 0; k < STREAMS; k++) begin
      results.push_back(peak_reg(k));
      results.push_back(strength_reg(k));
      results.push_back(offset_reg(k));
    end
    results.push_back(REG_FIT);
    results.push_back(REG_ALIGN);
    results.push_back(REG_EST_CYCLES);
    results.push_back(REG_SNAP_GROUP);

    index = 0;
    capturing = 1'b0;
    while (stress_reading) begin
      if (stress_pause) begin
        stress_paused = 1'b1;
        @(posedge clk);
        continue;
      end
      stress_paused = 1'b0;
      addr = (index % 2 == 0) ? watched[(index / 2) % 4] : results[(index / 2) % results.size()];
      axi_read(addr, data, status);
      in_window = stress_window;
      check("stress_bus", status == RESP_OKAY,
            status == RESP_OKAY ? "" : $sformatf("read of %03h: %s", addr, resp_text(status)));
      if (in_window && status == RESP_OKAY) begin
        stress_reads++;
        if (addr == REG_STATUS) begin
          check("stress_bus", data[0] == 1'b1,
                data[0] ? "" : $sformatf("STATUS %08h, BUSY low while estimates run continuously", data));
          if (data[2] && !capturing) stress_fills_seen++;
          capturing = data[2];
        end else if (addr == REG_IRQ_STATUS) begin
          check("stress_bus", data[3:2] == 2'b00,
                data[3:2] == 2'b00 ? "" : $sformatf("IRQ_STATUS %08h, MISSING or OVERRUN set", data));
        end else if (addr == REG_STREAM_FLAGS) begin
          check("stress_bus", data == 32'h0, data == 32'h0 ? "" : $sformatf("STREAM_FLAGS %08h", data));
        end
      end
      index++;
    end
    stress_reader_done = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Run: stress
  // ----------------------------------------------------------------------

  task automatic run_stress();
    estimate_regs_t regs [STRESS_ESTIMATES];
    longint         done [STRESS_ESTIMATES];
    longint         done_edge [STRESS_ESTIMATES];
    longint         first_group;
    longint         start_low;
    longint         start_high;
    longint         window_start;
    longint         window_end;
    longint         window_cycles;
    longint         snap_first_cycle;
    longint         snap_last_cycle;
    int             offsets [8];
    bit             loaded;
    bench_start(20000, STRESS_ESTIMATES);
    require_check("stress_vectors");
    require_check("stress_stream_rate");
    require_check("stress_egress_rate");
    require_check("stress_sram_activity");
    require_check("stress_bus");
    require_check("stress_capture");
    require_check("stress_lags");
    require_check("egress_model");
    require_check("egress_timing");
    require_check("estimate_registers");
    require_check("estimate_length");
    stress_load(loaded);
    if (!loaded) return;

    // CAP_SHIFT 12 spreads full-scale samples over the whole quantizer
    // range, so the lanes multiply varied values and not saturated ones
    wr(REG_CAP_SHIFT, 32'(STRESS_CAP_SHIFT));
    wr(REG_IRQ_ENABLE, IRQ_DONE);

    // An offset of 0 bypasses the delay line's SRAM, so every offset is
    // nonzero and each line reads as well as writes at every group.
    offsets = '{23, 201, 77, 150, 9, 255, 118, 64};
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY);

    // streams at full rate until the lines are filled past every offset
    stress_next = 0;
    stress_feed = 1'b1;
    src_mode = SRC_QUEUE;
    fork
      stress_feeder();
    join_none
    wait_cycles(600);

    // START with the streams held, so that the first snapshot's first group is known
    stress_hold = 1'b1;
    while (src_queue.size() > 0) @(posedge clk);
    wait_cycles(40);
    first_group = grp_next;
    start_low = cyc;
    wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS);
    start_high = cyc;
    stress_hold = 1'b0;
    stress_reading = 1'b1;
    fork
      stress_bus_reader();
    join_none

    // The window opens when the first correlation starts, which is also
    // when the other bank starts to fill, and closes at the last DONE.
    while (grp_next < first_group + SNAPSHOT) @(posedge clk);
    window_start = correlation_start(first_group, -1);
    while (cyc < window_start) @(posedge clk);
    $display("FIGURE stress_from_ns %0d", $time);
    stress_window = 1'b1;
    fork
      stress_rate_monitor();
      stress_sram_monitor();
    join_none

    // The reader stands aside while an estimate is checked. The check
    // clears IRQ_STATUS, and the slave takes an AR whose READY it already
    // offers even when AWVALID rises in that cycle, which the bench's
    // protocol monitor reports as a read taken beside a waiting write.
    for (int e = 0; e < STRESS_ESTIMATES; e++) begin
      wait_done(estimate_budget() + 8000, done[e]);
      if (done[e] < 0) return;
      if (e == STRESS_ESTIMATES - 1) begin
        stress_window = 1'b0;
        window_end = cyc;
        $display("FIGURE stress_to_ns %0d", $time);
      end
      stress_pause = 1'b1;
      while (!stress_paused) @(posedge clk);
      if (e == 0) begin
        finish_estimate(done[e], first_group, 0, STRESS_CAP_SHIFT, 1'b0, done[e] - start_high - 8, done[e] - start_low,
                        regs[e]);
        done_edge[e] = check_estimate_length("stress estimate 1", window_start, 0, 1'b0, done[e], regs[e].est_cycles,
                                             start_low + 1, start_high);
      end else begin
        finish_estimate(done[e], -1, 0, STRESS_CAP_SHIFT, 1'b0, done[e] - done[e - 1] - 3, done[e] - done[e - 1] + 3,
                        regs[e]);
        done_edge[e] = check_estimate_length($sformatf("stress estimate %0d", e + 1), done_edge[e - 1], 0, 1'b0,
                                             done[e], regs[e].est_cycles, done_edge[e - 1], done_edge[e - 1]);
      end
      stress_pause = 1'b0;
    end

    // wind down
    stress_reading = 1'b0;
    while (!stress_reader_done) @(posedge clk);
    stress_feed = 1'b0;
    while (src_queue.size() > 0) @(posedge clk);
    src_mode = SRC_IDLE;
    wait_cycles(40);

    // rates over the window
    window_cycles = window_end - window_start;
    check("stress_stream_rate", stress_groups >= window_cycles / 2 - 1,
          $sformatf("%0d groups in a window of %0d cycles", stress_groups, window_cycles));
    check("stress_egress_rate", stress_egress >= window_cycles / 2 - 1,
          $sformatf("%0d egress groups in a window of %0d cycles", stress_egress, window_cycles));
    check("stress_bus", stress_reads >= window_cycles / 16,
          $sformatf("%0d reads in a window of %0d cycles", stress_reads, window_cycles));
    check("stress_sram_activity", stress_access_low == 0,
          $sformatf("%0d edges of the window with fewer than eight SRAM accesses", stress_access_low));
    check("stress_sram_activity", stress_access_extra > 0, "no capture bank access in the window");

    // Both banks take turns, and the snapshots of estimates 2 and 3 were
    // written inside the window. The next correlation starts at each DONE,
    // so the STATUS read after it shows the bank of the estimate after.
    for (int e = 0; e < STRESS_ESTIMATES; e++)
      check("stress_capture", regs[e].status[1] == 1'(e % 2),
            $sformatf("after estimate %0d: STATUS %08h, expected BANK %0d", e + 1, regs[e].status, e % 2));
    for (int e = 1; e < STRESS_ESTIMATES; e++) begin
      snap_first_cycle = group_cycle[int'(regs[e].snap_start & 65535)];
      snap_last_cycle = group_cycle[int'((regs[e].snap_start + SNAPSHOT - 1) & 65535)];
      check("stress_capture", snap_first_cycle >= window_start && snap_last_cycle < window_end,
            $sformatf("estimate %0d: snapshot from cycle %0d to %0d, outside the window %0d to %0d", e + 1,
                      snap_first_cycle, snap_last_cycle, window_start, window_end));
    end
    check("stress_capture", stress_fills_seen >= STRESS_ESTIMATES,
          $sformatf("STATUS.CAPTURING seen high in %0d stretches of the window, expected %0d", stress_fills_seen,
                    STRESS_ESTIMATES));

    // every remote peaks at its delay in every estimate
    for (int e = 0; e < STRESS_ESTIMATES; e++)
      for (int k = 1; k < STREAMS; k++)
        check("stress_lags", regs[e].peak[k][17:16] == 2'b01 && $signed(regs[e].peak[k][8:0]) == stress_delay[k],
              $sformatf("estimate %0d: PEAK%0d %08h, delay by construction %0d", e + 1, k, regs[e].peak[k],
                        stress_delay[k]));

    figure("stress_window_cycles", window_cycles);
    figure("stress_bus_reads", stress_reads);
    figure("stress_capture_accesses", longint'(stress_access_extra));
  endtask

  final begin : stress_verdict
    if (test_name == "stress" && tb_log::error_count != 0)
      $error("stress run failed with %0d errors", tb_log::error_count);
  end
