// ----------------------------------------------------------------------
// lag_queues_tb.sv
// Stream queue invariants of the lag engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lag_queues_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         est_start = 1'b0;
  logic         continuous = 1'b0;
  logic [2:0]   ref_sel = 3'd0;
  logic         solve_done = 1'b0;
  logic         snap_done = 1'b0;
  logic [63:0]  read_data = '0;
  logic         busy;
  logic         corr_done;
  logic         read_enable;
  logic [8:0]   read_addr;

  fsdc_lag_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .est_start       (est_start),
    .continuous      (continuous),
    .ref_sel         (ref_sel),
    .ref_sel_changed (1'b0),
    .solve_done      (solve_done),
    .busy            (busy),
    .bank            (),
    .capturing       (),
    .corr_done       (corr_done),
    .corr_discard    (),
    .corr_ref        (),
    .corr_lag        (),
    .corr_strength   (),
    .snap_group      (),
    .snap_start      (),
    .snap_bank       (),
    .snap_abort      (),
    .snap_busy       (1'b0),
    .snap_done       (snap_done),
    .snap_first      (16'h0000),
    .read_enable     (read_enable),
    .read_bank       (),
    .read_addr       (read_addr),
    .read_data       (read_data)
  );

  always #5 clk = ~clk;

  // a correlation that never ends fails the check
  initial begin
    #20ms;
    $display("lag_queues: watchdog, the estimates did not finish");
    $display("lag_queues: %0d passed, %0d failed", checked - failed, failed + 1);
    $error("lag_queues: watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  int checked = 0;
  int failed = 0;
  int emptied_early = 0;
  int emptied_last = 0;

  function automatic void expect_true(input bit ok, input string message);
    checked++;
    if (!ok) begin
      failed++;
      if (failed <= 20) $display("lag_queues: FAIL at %0t: %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    logic push_ref;
    read_data <= {$urandom, $urandom};
    if (rst_n) begin
      push_ref = dut.reply_valid && dut.reply_dest == 2'd0;

      // a pop that leaves the reference queue without a word is the last count
      if (dut.pop[0] && !dut.tail_valid[0] && !push_ref) begin
        expect_true(dut.run_count == 9'd511,
                    $sformatf("reference queue emptied at count %0d, REF_SEL %0d", dut.run_count, dut.ref_cur));
        if (dut.run_count == 9'd511) emptied_last++;
        else emptied_early++;
      end

      // every count reads a valid head word of each queue it uses
      for (int s = 0; s < 3; s++)
        if (dut.use_word[s])
          expect_true(dut.head_valid[s], $sformatf("queue %0d read without a head word at count %0d, REF_SEL %0d",
                                                   s, dut.run_count, dut.ref_cur));

      // a correlation starts with every queue empty
      if (dut.corr_begin)
        for (int s = 0; s < 3; s++)
          expect_true(!dut.head_valid[s] && !dut.tail_valid[s],
                      $sformatf("queue %0d holds words at the start of a correlation", s));
    end
  end

  // ----------------------------------------------------------------------
  // Estimates
  // ----------------------------------------------------------------------

  task automatic start_estimate();
    #1 est_start = 1'b1;
    @(posedge clk);
    #1 est_start = 1'b0;
  endtask

  task automatic store_snapshot();
    #1 snap_done = 1'b1;
    @(posedge clk);
    #1 snap_done = 1'b0;
  endtask

  // The solver is stood in for by a DONE 90 cycles after the hand-off. With
  // CONTINUOUS the stored snapshot starts the next correlation at that DONE.
  task automatic stand_in_solver();
    @(posedge clk);
    while (!corr_done) @(posedge clk);
    repeat (89) @(posedge clk);
    #1 solve_done = 1'b1;
    @(posedge clk);
    #1 solve_done = 1'b0;
  endtask

  initial begin
    bit reset_done;
    reset_done = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int r = 0; r < 8; r++) begin
      ref_sel = 3'(r);
      repeat (10) @(posedge clk);
      #1 continuous = 1'b1;
      start_estimate();
      repeat (1200) @(posedge clk);
      store_snapshot();
      repeat (3000) @(posedge clk);
      store_snapshot();
      stand_in_solver();
      #1 continuous = 1'b0;
      stand_in_solver();
      if (r == 3 && !reset_done) begin
        // a one-cycle reset in mid-pass, then the same estimate again
        start_estimate();
        repeat (1200) @(posedge clk);
        store_snapshot();
        repeat (7000) @(posedge clk);
        #1 rst_n = 1'b0;
        @(posedge clk);
        #1 rst_n = 1'b1;
        reset_done = 1'b1;
        r--;
      end
    end
    repeat (20) @(posedge clk);
    $display("lag_queues: %0d early and %0d last-count emptyings of the reference queue", emptied_early, emptied_last);
    $display("lag_queues: %0d passed, %0d failed", checked - failed, failed);
    if (failed > 0 || emptied_last == 0) $error("lag_queues: invariant failed");
    $finish;
  end

endmodule
