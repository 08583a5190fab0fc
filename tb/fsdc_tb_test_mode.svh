// ----------------------------------------------------------------------
// fsdc_tb_test_mode.svh
// Test mode run and SRAM activity monitor
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // SRAM activity
  // ----------------------------------------------------------------------

  typedef struct {
    longint          edge_cycle;
    longint unsigned accesses;
  } sram_move_t;

  bit              sram_watch = 1'b0;
  bit              sram_started = 1'b0;
  longint unsigned sram_last = 0;
  sram_move_t      sram_moves[$];

  // The models count at the rising edge, so the count is read at the
  // falling edge and belongs to the rising edge before it.
  always @(negedge clk) begin : sram_monitor
    longint unsigned now;
    now = fsdc_macro_activity::accesses;
    if (sram_started && now != sram_last && sram_watch)
      sram_moves.push_back('{edge_cycle: cyc - 1, accesses: now - sram_last});
    sram_last = now;
    sram_started = 1'b1;
  end

  // A wrapper drives A_REN with its select and not write, so no macro ever
  // sees a write-through once the core is out of reset, in any run.
  int              core_run_edges = 0;
  longint unsigned write_through_last = 0;

  always @(negedge clk) begin : write_through_monitor
    longint unsigned now;
    now = fsdc_macro_activity::write_throughs;
    if (core_run_edges > 4 && !test_mode)
      check("sram_no_write_through", now == write_through_last,
            $sformatf("%0d SRAM write-through edges at cycle %0d", now - write_through_last, cyc));
    write_through_last = now;
  end

  always @(posedge clk) begin : core_run_count
    if (!rst_n) core_run_edges <= 0;
    else if (core_run_edges < 1000) core_run_edges <= core_run_edges + 1;
  end

  // ----------------------------------------------------------------------
  // Inputs during a test
  // ----------------------------------------------------------------------

  // every master input of the bus at random, one bus cycle at a time
  task automatic test_bus_noise(input longint end_cycle);
    logic [11:0] addresses [8];
    addresses = '{REG_CTRL, REG_CTRL, REG_IRQ_ENABLE, REG_STREAM_ENABLE, REG_OFFSET0, REG_IRQ_STATUS, REG_ID,
                  REG_STATUS};
    while (cyc < end_cycle) begin
      @(posedge s_axi_aclk);
      #(DRIVE_DELAY);
      s_axi_awvalid = rand32() % 2;
      s_axi_awaddr = (rand32() % 4 == 0) ? 12'(rand32()) : addresses[rand32() % 8] + 12'(rand32() % 4) * 12'h4;
      s_axi_wvalid = rand32() % 2;
      s_axi_wdata = rand32();
      s_axi_wstrb = 4'(rand32());
      s_axi_arvalid = rand32() % 2;
      s_axi_araddr = 12'(rand32());
      s_axi_bready = rand32() % 2;
      s_axi_rready = rand32() % 2;
    end
  endtask

  // scan_en in runs of random length, and the chain inputs
  task automatic test_scan_noise(input longint end_cycle);
    while (cyc < end_cycle) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (rand32() % 16 == 0) scan_en = ~scan_en;
      scan_in = 16'(rand32());
    end
  endtask

  // master inputs of the bus idle, with both resets asserted
  task automatic assert_both_resets(input int skew);
    bus_reset_active = 1'b1;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (skew) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    rst_n = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Run: test_mode
  // ----------------------------------------------------------------------

  task automatic run_test_mode();
    estimate_regs_t  regs;
    logic [31:0]     read_data;
    int              write_status;
    int              read_status;
    int              tau [8];
    int              offsets [8];
    longint          entry_low;
    longint          mode_rise;
    longint          exit_low;
    longint          mode_fall;
    longint          exit_high;
    longint          first_group_cycle;
    longint          first_write;
    longint          test_end;
    longint          done;
    longint          first_group;
    longint          start_low;
    longint          start_high;
    longint          test_count;
    longint          test_first;
    longint          reset_count;
    longint          reset_first;
    longint unsigned first_accesses;
    longint          first_edge;
    longint unsigned traffic_accesses;
    bench_start(30000, 1);
    require_check("test_mode_sram_idle");
    require_check("reset_sram_idle");
    require_check("exit_first_access");
    require_check("register_value");
    require_check("egress_model");
    require_check("egress_timing");
    require_check("bus_protocol");
    require_check("check_r5_no_accept_in_reset");
    require_check("estimate_registers");
    require_check("test_exit_lags");

    // a random start: settings, traffic with gaps, an estimate under way
    tau = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int k = 1; k < STREAMS; k++) tau[k] = rand_range(-100, 100);
    set_delayed(tau, 8'h00);
    src_amplitude = 5000;
    src_noise = 300;
    src_spacing = rand_range(2, 5);
    src_missing_permille = 20;
    src_overrun_permille = 20;
    src_mode = SRC_GEN;
    random_settings();
    for (int k = 0; k < STREAMS; k++) offsets[k] = rand_range(0, 255);
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    wr(REG_IRQ_ENABLE, rand32() & 32'hF);
    wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS | (rand32() & CTRL_AUTO_APPLY));
    traffic_accesses = fsdc_macro_activity::accesses;
    wait_cycles(rand_range(300, 3000));
    check("exit_first_access", fsdc_macro_activity::accesses != traffic_accesses,
          "the macro models counted no access in traffic");

    // entry, with a write and a read in flight
    sram_moves.delete();
    sram_watch = 1'b1;
    fork
      axi_write(offset_reg(rand_range(0, 7)), rand32(), 4'hF, write_status, rand_range(0, 2), rand_range(0, 2));
      axi_read(REG_STATUS, read_data, read_status, rand_range(0, 4));
      begin
        repeat (rand_range(0, 12)) @(posedge clk);
        @(posedge s_axi_aclk);
        #(DRIVE_DELAY);
        assert_both_resets(rand_range(0, 1));
        entry_low = cyc;
        repeat (rand_range(16, 24)) @(posedge clk);
        #(DRIVE_DELAY);
        test_mode = 1'b1;
        mode_rise = cyc;
        repeat (rand_range(1, 4)) @(posedge clk);
        @(posedge s_axi_aclk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
      end
    join

    // the test: resets released, clocks running, every input busy
    src_spacing = rand_range(1, 4);
    src_missing_permille = 100;
    src_overrun_permille = 100;
    test_end = cyc + rand_range(1500, 3000);
    fork
      test_bus_noise(test_end);
      test_scan_noise(test_end);
    join

    // exit
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    assert_both_resets(0);
    exit_low = cyc;
    repeat (rand_range(16, 24)) @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    mode_fall = cyc;
    repeat (rand_range(1, 4)) @(posedge clk);

    // groups from the release on, the first ones while reset still holds
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
    src_mode = SRC_QUEUE;
    src_queue.delete();
    src_since = 0;
    src_missing_permille = 0;
    src_overrun_permille = 0;
    queue_group(rand_range(1, 4), 8'hFF, random_group_data(8000));
    queue_group(rand_range(1, 3), 8'hFF, random_group_data(8000));
    queue_group(rand_range(2, 5), 8'hFF, random_group_data(8000));
    queue_group(rand_range(2, 5), 8'hFF, random_group_data(8000));
    group_cycle[0] = -1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    exit_high = cyc;
    @(posedge s_axi_aclk);
    bus_reset_active = 1'b0;

    // an access in the first cycle after the exit
    rd_expect(REG_ID, 32'hF5DC_0300, 32'hFFFF_FF00, "ID in the first access after the exit");
    wait_queue_empty();
    first_group_cycle = group_cycle[0];
    check("exit_first_access", first_group_cycle >= 0, "no group accepted after the exit");
    wait_cycles(4);

    // SRAM activity: none from the entry reset taking effect to the first
    // delay-line write after the exit, and none at all while test_mode is high
    first_write = first_group_cycle + 2;
    test_count = 0;
    test_first = -1;
    reset_count = 0;
    reset_first = -1;
    first_accesses = 0;
    first_edge = -1;
    foreach (sram_moves[i]) begin
      if (sram_moves[i].edge_cycle >= mode_rise && sram_moves[i].edge_cycle <= exit_high + 2) begin
        test_count += longint'(sram_moves[i].accesses);
        if (test_first < 0) test_first = sram_moves[i].edge_cycle;
      end else if (sram_moves[i].edge_cycle >= entry_low + 4 && sram_moves[i].edge_cycle < first_write) begin
        reset_count += longint'(sram_moves[i].accesses);
        if (reset_first < 0) reset_first = sram_moves[i].edge_cycle;
      end
      if (first_edge < 0 && sram_moves[i].edge_cycle > exit_high + 2) begin
        first_edge = sram_moves[i].edge_cycle;
        first_accesses = sram_moves[i].accesses;
      end
    end
    sram_watch = 1'b0;
    check("test_mode_sram_idle", test_count == 0,
          $sformatf("%0d SRAM accesses between test_mode rising (cycle %0d) and the end of the exit reset (cycle %0d), first at cycle %0d",
                    test_count, mode_rise, exit_high + 2, test_first));
    check("reset_sram_idle", reset_count == 0,
          $sformatf("%0d SRAM accesses in a reset or before the first group after it, first at cycle %0d (rst_n sampled low at %0d, first write due at %0d)",
                    reset_count, reset_first, entry_low, first_write));
    check("exit_first_access", first_edge == first_write && first_accesses == 8,
          $sformatf("first SRAM activity after the exit at cycle %0d (%0d accesses), expected the eight delay-line writes at cycle %0d",
                    first_edge, first_accesses, first_write));
    note($sformatf("test_mode from cycle %0d to %0d, exit reset %0d to %0d, first group at %0d",
                   mode_rise, mode_fall, exit_low, exit_high, first_group_cycle));

    // state after the exit
    check("register_value", !irq, "irq high after the exit");
    check_reset_values("after the exit", 1'b0);
    check_flags("after the exit", "register_value");

    // delayed samples, zero until the lines refill
    for (int k = 0; k < STREAMS; k++) offsets[k] = rand_range(0, 40);
    write_shadows(offsets);
    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
    src_spacing = 0;
    src_mode = SRC_GEN;
    wait_cycles(600);

    // a new snapshot at the next START
    wr(REG_IRQ_ENABLE, IRQ_DONE);
    start_paused(CTRL_START, first_group, start_low, start_high);
    wait_done(estimate_budget() + 8000, done);
    finish_estimate(done, first_group, 0, 10, 1'b0, done - start_high - 8, done - start_low, regs);
    for (int k = 1; k < STREAMS; k++)
      check("test_exit_lags", regs.peak[k][16] && $signed(regs.peak[k][8:0]) == tau[k],
            $sformatf("PEAK%0d %08h after the exit, delay by construction %0d", k, regs.peak[k], tau[k]));
    src_mode = SRC_IDLE;
    wait_cycles(20);
  endtask
