Subject: test_mode holds the ten SRAMs idle, revision code 0x03

Release 1.2, a metal-only change of release 1.1. Each SRAM wrapper takes
test_mode and holds A_MEN, A_WEN and A_REN of its macro low while it is
high, so that no scan load or capture cycle reads or writes an SRAM. With
test_mode low the block behaves as before. The revision code in ID[15:8]
moves from 0x02 to 0x03.

The testbench expects ID to read 0xF5DC03xx and gains the run test_mode:
entry and exit sequences from a random start, busy clocks and inputs with
test_mode high, and the first SRAM access after the exit. Its models of
the two SRAMs count the clock edges at which a macro is enabled, and the
edges of a write-through, which no wrapper asks for; the bench reads both
counts from their package, so that it sees the macros' enables without
reaching into the design.

 design.json                                  |   3 +-
 rtl/fsdc_capture.sv                          |  16 +-
 rtl/fsdc_delay_line.sv                       |  14 +-
 rtl/fsdc_regs.sv                             |   2 +-
 rtl/fsdc_sram_256x32.sv                      |  12 +-
 rtl/fsdc_sram_512x64.sv                      |  12 +-
 rtl/fumaria_sdc.sv                           |   4 +-
 tb/fsdc_tb_runs.svh                          |   8 +-
 tb/fsdc_tb_test_mode.svh                     | 293 +++++++++++++++++++++++++++
 tb/fumaria_sdc_tb.sv                         |  12 +-
 tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv |  78 +++++++
 tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv |  78 +++++++
 tb/models/fsdc_macro_activity.svh            |  29 +++
 13 files changed, 531 insertions(+), 30 deletions(-)

diff --git a/design.json b/design.json
index 06746fa..42d4407 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=reset_core",
       "+test=reset_bus",
       "+test=reset_both",
-      "+test=race"
+      "+test=race",
+      "+test=test_mode"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/fsdc_capture.sv b/rtl/fsdc_capture.sv
index 273c28a..f8f63e0 100644
--- a/rtl/fsdc_capture.sv
+++ b/rtl/fsdc_capture.sv
@@ -7,6 +7,7 @@ module fsdc_capture (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
+    input  logic         test_mode,
     input  logic         grp_valid,
     input  logic [255:0] grp_data,
     input  logic [15:0]  grp_count,
@@ -280,13 +281,14 @@ module fsdc_capture (
         assign bank_addr  = bank_write ? write_addr : read_addr;
 
         fsdc_sram_512x64 u_bank (
-            .clk    (clk),
-            .select (bank_write | bank_read),
-            .write  (bank_write),
-            .addr   (bank_addr),
-            .wdata  (write_data),
-            .wmask  (write_bits),
-            .rdata  (bank_rdata)
+            .clk       (clk),
+            .test_mode (test_mode),
+            .select    (bank_write | bank_read),
+            .write     (bank_write),
+            .addr      (bank_addr),
+            .wdata     (write_data),
+            .wmask     (write_bits),
+            .rdata     (bank_rdata)
         );
 
         always_ff @(posedge clk) begin
diff --git a/rtl/fsdc_delay_line.sv b/rtl/fsdc_delay_line.sv
index ddba189..b33e3f5 100644
--- a/rtl/fsdc_delay_line.sv
+++ b/rtl/fsdc_delay_line.sv
@@ -7,6 +7,7 @@ module fsdc_delay_line (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic        test_mode,
     input  logic        grp_valid,
     input  logic [31:0] sample,
     input  logic [7:0]  wr_ptr,
@@ -64,12 +65,13 @@ module fsdc_delay_line (
     assign ram_addr   = write_stage ? wr_ptr : wr_ptr - offset;
 
     fsdc_sram_256x32 u_ram (
-        .clk    (clk),
-        .select (ram_select),
-        .write  (write_stage),
-        .addr   (ram_addr),
-        .wdata  (sample),
-        .rdata  (ram_rdata)
+        .clk       (clk),
+        .test_mode (test_mode),
+        .select    (ram_select),
+        .write     (write_stage),
+        .addr      (ram_addr),
+        .wdata     (sample),
+        .rdata     (ram_rdata)
     );
 
     // output registers, the SRAM one taking the macro output directly
diff --git a/rtl/fsdc_regs.sv b/rtl/fsdc_regs.sv
index f13d15b..dc8a9ab 100644
--- a/rtl/fsdc_regs.sv
+++ b/rtl/fsdc_regs.sv
@@ -85,7 +85,7 @@ module fsdc_regs #(
     localparam logic [6:0]  BANK_STRENGTH        = 7'h04;
 
     localparam logic [15:0] ID_CODE              = 16'hF5DC;
-    localparam logic [7:0]  ID_REVISION          = 8'h02;
+    localparam logic [7:0]  ID_REVISION          = 8'h03;
     localparam logic [7:0]  ID_LANES             = 8'(LANES);
 
     // ----------------------------------------------------------------------
diff --git a/rtl/fsdc_sram_256x32.sv b/rtl/fsdc_sram_256x32.sv
index ce9d890..489bcb6 100644
--- a/rtl/fsdc_sram_256x32.sv
+++ b/rtl/fsdc_sram_256x32.sv
@@ -5,6 +5,7 @@
 
 module fsdc_sram_256x32 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        select,
     input  logic        write,
     input  logic [7:0]  addr,
@@ -12,15 +13,20 @@ module fsdc_sram_256x32 (
     output logic [31:0] rdata
 );
 
+    logic enable;
+    logic write_enable;
     logic read;
 
-    assign read = select & ~write;
+    // A test's scan loads never reach the array
+    assign enable = select & ~test_mode;
+    assign write_enable = write & ~test_mode;
+    assign read = enable & ~write;
 
     // BIST port held inactive, every bit written
     RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
-        .A_MEN       (select),
-        .A_WEN       (write),
+        .A_MEN       (enable),
+        .A_WEN       (write_enable),
         .A_REN       (read),
         .A_ADDR      (addr),
         .A_DIN       (wdata),
diff --git a/rtl/fsdc_sram_512x64.sv b/rtl/fsdc_sram_512x64.sv
index 61a5c5a..c16090b 100644
--- a/rtl/fsdc_sram_512x64.sv
+++ b/rtl/fsdc_sram_512x64.sv
@@ -5,6 +5,7 @@
 
 module fsdc_sram_512x64 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        select,
     input  logic        write,
     input  logic [8:0]  addr,
@@ -13,15 +14,20 @@ module fsdc_sram_512x64 (
     output logic [63:0] rdata
 );
 
+    logic enable;
+    logic write_enable;
     logic read;
 
-    assign read = select & ~write;
+    // A test's scan loads never reach the array
+    assign enable = select & ~test_mode;
+    assign write_enable = write & ~test_mode;
+    assign read = enable & ~write;
 
     // BIST port held inactive, writes masked per bit
     RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
         .A_CLK       (clk),
-        .A_MEN       (select),
-        .A_WEN       (write),
+        .A_MEN       (enable),
+        .A_WEN       (write_enable),
         .A_REN       (read),
         .A_ADDR      (addr),
         .A_DIN       (wdata),
diff --git a/rtl/fumaria_sdc.sv b/rtl/fumaria_sdc.sv
index fb92d3d..5a44b72 100644
--- a/rtl/fumaria_sdc.sv
+++ b/rtl/fumaria_sdc.sv
@@ -33,9 +33,9 @@ module fumaria_sdc #(
     input  logic         s_axi_rready,
     output logic         irq,
     input  logic         scan_en,
+    input  logic         test_mode,
     // scan chains are stitched in layout
     // verilator lint_off UNUSEDSIGNAL
-    input  logic         test_mode,
     input  logic [15:0]  scan_in,
     // verilator lint_on UNUSEDSIGNAL
     output logic [15:0]  scan_out
@@ -177,6 +177,7 @@ module fumaria_sdc #(
             .clk            (clk),
             .rst_n          (core_rst_n),
             .scan_en        (scan_en),
+            .test_mode      (test_mode),
             .grp_valid      (grp_valid),
             .sample         (grp_data[32*k +: 32]),
             .wr_ptr         (wr_ptr),
@@ -209,6 +210,7 @@ module fumaria_sdc #(
         .clk         (clk),
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
+        .test_mode   (test_mode),
         .grp_valid   (grp_valid),
         .grp_data    (grp_data),
         .grp_count   (grp_count),
diff --git a/tb/fsdc_tb_runs.svh b/tb/fsdc_tb_runs.svh
index baa3205..851cf38 100644
--- a/tb/fsdc_tb_runs.svh
+++ b/tb/fsdc_tb_runs.svh
@@ -48,7 +48,7 @@
         if (status == RESP_SLVERR)
           check("slverr_read_zero", data == 32'h0, $sformatf("SLVERR read of %03h returned %08h", addresses[index % 6], data));
         if (status == RESP_OKAY && addresses[index % 6] == REG_ID)
-          check("register_value", data[31:8] == 24'hF5DC02, $sformatf("ID read %08h during traffic", data));
+          check("register_value", data[31:8] == 24'hF5DC03, $sformatf("ID read %08h during traffic", data));
       end
       check("background_response", status != RESP_TIMEOUT, "background access timed out");
       if (status == RESP_ABORTED) @(posedge s_axi_aclk);
@@ -899,7 +899,7 @@
     check_rw_known("after SLVERR writes", "register_value");
 
     // byte address bits are ignored
-    for (int i = 1; i < 4; i++) rd_expect(REG_ID + 12'(i), 32'hF5DC_0200, 32'hFFFF_FF00, $sformatf("ID at %03h", i));
+    for (int i = 1; i < 4; i++) rd_expect(REG_ID + 12'(i), 32'hF5DC_0300, 32'hFFFF_FF00, $sformatf("ID at %03h", i));
     wr(REG_REF_SEL + 12'h3, 32'h5);
     rd_expect(REG_REF_SEL, 32'h5, 32'hFFFF_FFFF, "REF_SEL written at 01B");
     wr(REG_REF_SEL, 32'h0);
@@ -1012,7 +1012,7 @@
     rd_expect(REG_FIT, 32'hFF, 32'hFFFF_FFFF, {when_text, " FIT"});
     rd_expect(REG_ALIGN, 32'h0, 32'hFFFF_FFFF, {when_text, " ALIGN"});
     rd_expect(REG_EST_CYCLES, 32'h0, 32'hFFFF_FFFF, {when_text, " EST_CYCLES"});
-    rd_expect(REG_ID, 32'hF5DC_0200, 32'hFFFF_FF00, {when_text, " ID"});
+    rd_expect(REG_ID, 32'hF5DC_0300, 32'hFFFF_FF00, {when_text, " ID"});
   endtask
 
   // ----------------------------------------------------------------------
@@ -1061,7 +1061,7 @@
     check("transfer_across_reset", status == RESP_OKAY || (status == RESP_SLVERR && !after_reset),
           $sformatf("transfer kind %0d, reset %0d cycles in: %s", kind, offset, resp_text(status)));
     if (kind == 2)
-      check("transfer_across_reset", (status == RESP_OKAY && data[31:8] == 24'hF5DC02) || (status == RESP_SLVERR && data == 0),
+      check("transfer_across_reset", (status == RESP_OKAY && data[31:8] == 24'hF5DC03) || (status == RESP_SLVERR && data == 0),
             $sformatf("read of ID across reset: %s with %08h", resp_text(status), data));
     check("reset_first_access", first_status == RESP_OKAY
           && (kind == 2 || first_data == 32'h0 || ((kind == 0 || kind == 3) && after_reset && first_data == 32'd5)),
diff --git a/tb/fsdc_tb_test_mode.svh b/tb/fsdc_tb_test_mode.svh
new file mode 100644
index 0000000..84ec8d1
--- /dev/null
+++ b/tb/fsdc_tb_test_mode.svh
@@ -0,0 +1,293 @@
+// ----------------------------------------------------------------------
+// fsdc_tb_test_mode.svh
+// Test mode run and SRAM activity monitor
+// ----------------------------------------------------------------------
+
+  // ----------------------------------------------------------------------
+  // SRAM activity
+  // ----------------------------------------------------------------------
+
+  typedef struct {
+    longint          edge_cycle;
+    longint unsigned accesses;
+  } sram_move_t;
+
+  bit              sram_watch = 1'b0;
+  bit              sram_started = 1'b0;
+  longint unsigned sram_last = 0;
+  sram_move_t      sram_moves[$];
+
+  // The models count at the rising edge, so the count is read at the
+  // falling edge and belongs to the rising edge before it.
+  always @(negedge clk) begin : sram_monitor
+    longint unsigned now;
+    now = fsdc_macro_activity::accesses;
+    if (sram_started && now != sram_last && sram_watch)
+      sram_moves.push_back('{edge_cycle: cyc - 1, accesses: now - sram_last});
+    sram_last = now;
+    sram_started = 1'b1;
+  end
+
+  // A wrapper drives A_REN with its select and not write, so no macro ever
+  // sees a write-through once the core is out of reset, in any run.
+  int              core_run_edges = 0;
+  longint unsigned write_through_last = 0;
+
+  always @(negedge clk) begin : write_through_monitor
+    longint unsigned now;
+    now = fsdc_macro_activity::write_throughs;
+    if (core_run_edges > 4 && !test_mode)
+      check("sram_no_write_through", now == write_through_last,
+            $sformatf("%0d SRAM write-through edges at cycle %0d", now - write_through_last, cyc));
+    write_through_last = now;
+  end
+
+  always @(posedge clk) begin : core_run_count
+    if (!rst_n) core_run_edges <= 0;
+    else if (core_run_edges < 1000) core_run_edges <= core_run_edges + 1;
+  end
+
+  // ----------------------------------------------------------------------
+  // Inputs during a test
+  // ----------------------------------------------------------------------
+
+  // every master input of the bus at random, one bus cycle at a time
+  task automatic test_bus_noise(input longint end_cycle);
+    logic [11:0] addresses [8];
+    addresses = '{REG_CTRL, REG_CTRL, REG_IRQ_ENABLE, REG_STREAM_ENABLE, REG_OFFSET0, REG_IRQ_STATUS, REG_ID,
+                  REG_STATUS};
+    while (cyc < end_cycle) begin
+      @(posedge s_axi_aclk);
+      #(DRIVE_DELAY);
+      s_axi_awvalid = rand32() % 2;
+      s_axi_awaddr = (rand32() % 4 == 0) ? 12'(rand32()) : addresses[rand32() % 8] + 12'(rand32() % 4) * 12'h4;
+      s_axi_wvalid = rand32() % 2;
+      s_axi_wdata = rand32();
+      s_axi_wstrb = 4'(rand32());
+      s_axi_arvalid = rand32() % 2;
+      s_axi_araddr = 12'(rand32());
+      s_axi_bready = rand32() % 2;
+      s_axi_rready = rand32() % 2;
+    end
+  endtask
+
+  // scan_en in runs of random length, and the chain inputs
+  task automatic test_scan_noise(input longint end_cycle);
+    while (cyc < end_cycle) begin
+      @(posedge clk);
+      #(DRIVE_DELAY);
+      if (rand32() % 16 == 0) scan_en = ~scan_en;
+      scan_in = 16'(rand32());
+    end
+  endtask
+
+  // master inputs of the bus idle, with both resets asserted
+  task automatic assert_both_resets(input int skew);
+    bus_reset_active = 1'b1;
+    s_axi_aresetn = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    repeat (skew) begin
+      @(posedge clk);
+      #(DRIVE_DELAY);
+    end
+    rst_n = 1'b0;
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Run: test_mode
+  // ----------------------------------------------------------------------
+
+  task automatic run_test_mode();
+    estimate_regs_t  regs;
+    logic [31:0]     read_data;
+    int              write_status;
+    int              read_status;
+    int              tau [8];
+    int              offsets [8];
+    longint          entry_low;
+    longint          mode_rise;
+    longint          exit_low;
+    longint          mode_fall;
+    longint          exit_high;
+    longint          first_group_cycle;
+    longint          first_write;
+    longint          test_end;
+    longint          done;
+    longint          first_group;
+    longint          start_low;
+    longint          start_high;
+    longint          test_count;
+    longint          test_first;
+    longint          reset_count;
+    longint          reset_first;
+    longint unsigned first_accesses;
+    longint          first_edge;
+    longint unsigned traffic_accesses;
+    bench_start(30000, 1);
+    require_check("test_mode_sram_idle");
+    require_check("reset_sram_idle");
+    require_check("exit_first_access");
+    require_check("register_value");
+    require_check("egress_model");
+    require_check("egress_timing");
+    require_check("bus_protocol");
+    require_check("check_r5_no_accept_in_reset");
+    require_check("estimate_registers");
+    require_check("test_exit_lags");
+
+    // a random start: settings, traffic with gaps, an estimate under way
+    tau = '{0, 0, 0, 0, 0, 0, 0, 0};
+    for (int k = 1; k < STREAMS; k++) tau[k] = rand_range(-100, 100);
+    set_delayed(tau, 8'h00);
+    src_amplitude = 5000;
+    src_noise = 300;
+    src_spacing = rand_range(2, 5);
+    src_missing_permille = 20;
+    src_overrun_permille = 20;
+    src_mode = SRC_GEN;
+    random_settings();
+    for (int k = 0; k < STREAMS; k++) offsets[k] = rand_range(0, 255);
+    write_shadows(offsets);
+    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
+    wr(REG_IRQ_ENABLE, rand32() & 32'hF);
+    wr(REG_CTRL, CTRL_START | CTRL_CONTINUOUS | (rand32() & CTRL_AUTO_APPLY));
+    traffic_accesses = fsdc_macro_activity::accesses;
+    wait_cycles(rand_range(300, 3000));
+    check("exit_first_access", fsdc_macro_activity::accesses != traffic_accesses,
+          "the macro models counted no access in traffic");
+
+    // entry, with a write and a read in flight
+    sram_moves.delete();
+    sram_watch = 1'b1;
+    fork
+      axi_write(offset_reg(rand_range(0, 7)), rand32(), 4'hF, write_status, rand_range(0, 2), rand_range(0, 2));
+      axi_read(REG_STATUS, read_data, read_status, rand_range(0, 4));
+      begin
+        repeat (rand_range(0, 12)) @(posedge clk);
+        @(posedge s_axi_aclk);
+        #(DRIVE_DELAY);
+        assert_both_resets(rand_range(0, 1));
+        entry_low = cyc;
+        repeat (rand_range(16, 24)) @(posedge clk);
+        #(DRIVE_DELAY);
+        test_mode = 1'b1;
+        mode_rise = cyc;
+        repeat (rand_range(1, 4)) @(posedge clk);
+        @(posedge s_axi_aclk);
+        #(DRIVE_DELAY);
+        rst_n = 1'b1;
+        s_axi_aresetn = 1'b1;
+      end
+    join
+
+    // the test: resets released, clocks running, every input busy
+    src_spacing = rand_range(1, 4);
+    src_missing_permille = 100;
+    src_overrun_permille = 100;
+    test_end = cyc + rand_range(1500, 3000);
+    fork
+      test_bus_noise(test_end);
+      test_scan_noise(test_end);
+    join
+
+    // exit
+    @(posedge s_axi_aclk);
+    #(DRIVE_DELAY);
+    scan_en = 1'b0;
+    assert_both_resets(0);
+    exit_low = cyc;
+    repeat (rand_range(16, 24)) @(posedge clk);
+    #(DRIVE_DELAY);
+    test_mode = 1'b0;
+    mode_fall = cyc;
+    repeat (rand_range(1, 4)) @(posedge clk);
+
+    // groups from the release on, the first ones while reset still holds
+    @(posedge s_axi_aclk);
+    #(DRIVE_DELAY);
+    src_mode = SRC_QUEUE;
+    src_queue.delete();
+    src_since = 0;
+    src_missing_permille = 0;
+    src_overrun_permille = 0;
+    queue_group(rand_range(1, 4), 8'hFF, random_group_data(8000));
+    queue_group(rand_range(1, 3), 8'hFF, random_group_data(8000));
+    queue_group(rand_range(2, 5), 8'hFF, random_group_data(8000));
+    queue_group(rand_range(2, 5), 8'hFF, random_group_data(8000));
+    group_cycle[0] = -1;
+    rst_n = 1'b1;
+    s_axi_aresetn = 1'b1;
+    exit_high = cyc;
+    @(posedge s_axi_aclk);
+    bus_reset_active = 1'b0;
+
+    // an access in the first cycle after the exit
+    rd_expect(REG_ID, 32'hF5DC_0300, 32'hFFFF_FF00, "ID in the first access after the exit");
+    wait_queue_empty();
+    first_group_cycle = group_cycle[0];
+    check("exit_first_access", first_group_cycle >= 0, "no group accepted after the exit");
+    wait_cycles(4);
+
+    // SRAM activity: none from the entry reset taking effect to the first
+    // delay-line write after the exit, and none at all while test_mode is high
+    first_write = first_group_cycle + 2;
+    test_count = 0;
+    test_first = -1;
+    reset_count = 0;
+    reset_first = -1;
+    first_accesses = 0;
+    first_edge = -1;
+    foreach (sram_moves[i]) begin
+      if (sram_moves[i].edge_cycle >= mode_rise && sram_moves[i].edge_cycle <= exit_high + 2) begin
+        test_count += longint'(sram_moves[i].accesses);
+        if (test_first < 0) test_first = sram_moves[i].edge_cycle;
+      end else if (sram_moves[i].edge_cycle >= entry_low + 4 && sram_moves[i].edge_cycle < first_write) begin
+        reset_count += longint'(sram_moves[i].accesses);
+        if (reset_first < 0) reset_first = sram_moves[i].edge_cycle;
+      end
+      if (first_edge < 0 && sram_moves[i].edge_cycle > exit_high + 2) begin
+        first_edge = sram_moves[i].edge_cycle;
+        first_accesses = sram_moves[i].accesses;
+      end
+    end
+    sram_watch = 1'b0;
+    check("test_mode_sram_idle", test_count == 0,
+          $sformatf("%0d SRAM accesses between test_mode rising (cycle %0d) and the end of the exit reset (cycle %0d), first at cycle %0d",
+                    test_count, mode_rise, exit_high + 2, test_first));
+    check("reset_sram_idle", reset_count == 0,
+          $sformatf("%0d SRAM accesses in a reset or before the first group after it, first at cycle %0d (rst_n sampled low at %0d, first write due at %0d)",
+                    reset_count, reset_first, entry_low, first_write));
+    check("exit_first_access", first_edge == first_write && first_accesses == 8,
+          $sformatf("first SRAM activity after the exit at cycle %0d (%0d accesses), expected the eight delay-line writes at cycle %0d",
+                    first_edge, first_accesses, first_write));
+    note($sformatf("test_mode from cycle %0d to %0d, exit reset %0d to %0d, first group at %0d",
+                   mode_rise, mode_fall, exit_low, exit_high, first_group_cycle));
+
+    // state after the exit
+    check("register_value", !irq, "irq high after the exit");
+    check_reset_values("after the exit", 1'b0);
+    check_flags("after the exit", "register_value");
+
+    // delayed samples, zero until the lines refill
+    for (int k = 0; k < STREAMS; k++) offsets[k] = rand_range(0, 40);
+    write_shadows(offsets);
+    wr(REG_CTRL, CTRL_APPLY, 4'hF, RESP_OKAY, "apply");
+    src_spacing = 0;
+    src_mode = SRC_GEN;
+    wait_cycles(600);
+
+    // a new snapshot at the next START
+    wr(REG_IRQ_ENABLE, IRQ_DONE);
+    start_paused(CTRL_START, first_group, start_low, start_high);
+    wait_done(estimate_budget() + 8000, done);
+    finish_estimate(done, first_group, 0, 10, 1'b0, done - start_high - 8, done - start_low, regs);
+    for (int k = 1; k < STREAMS; k++)
+      check("test_exit_lags", regs.peak[k][16] && $signed(regs.peak[k][8:0]) == tau[k],
+            $sformatf("PEAK%0d %08h after the exit, delay by construction %0d", k, regs.peak[k], tau[k]));
+    src_mode = SRC_IDLE;
+    wait_cycles(20);
+  endtask
diff --git a/tb/fumaria_sdc_tb.sv b/tb/fumaria_sdc_tb.sv
index c2cedca..3a29aad 100644
--- a/tb/fumaria_sdc_tb.sv
+++ b/tb/fumaria_sdc_tb.sv
@@ -6,6 +6,7 @@
 `timescale 1ns/1ps
 
 `include "fsdc_tb_pkg.svh"
+`include "models/fsdc_macro_activity.svh"
 
 module fumaria_sdc_tb;
 
@@ -692,11 +693,12 @@ module fumaria_sdc_tb;
 
   always @(posedge clk) begin : scoreboard
     if (rk_ctrl[2]) auto_apply_seen = cyc;
-    // outputs are judged from the edge after the one at which reset acts
+    // outputs are judged from the edge after the one at which reset acts,
+    // and not while test_mode is high, when they have no defined values
     if (!sb_on && core_in_reset) begin
       sb_on = 1'b1;
       core_reset_edge();
-    end else if (sb_on && !tb_log::run_over) begin
+    end else if (sb_on && !tb_log::run_over && !test_mode) begin
       egress_edge();
       if (core_in_reset) core_reset_edge();
       else ingress_edge();
@@ -1163,7 +1165,7 @@ module fumaria_sdc_tb;
 
   always @(posedge s_axi_aclk) begin : bus_monitor
     if (!bus_mon_on && !bus_reset_stages[0]) bus_mon_on = 1'b1;
-    if (bus_mon_on && !tb_log::run_over) begin
+    if (bus_mon_on && !tb_log::run_over && !test_mode) begin
       if (!bus_reset_stages[1]) begin
         // the slave has been in reset for a bus edge
         protocol(!s_axi_awready && !s_axi_wready && !s_axi_arready,
@@ -1633,7 +1635,7 @@ module fumaria_sdc_tb;
   // reset values; the reference stream (REF_SEL 0) reads VALID in PEAK0
   function automatic void reset_table(output register_expect_t list [$], input bit with_flags);
     list.delete();
-    list.push_back('{REG_ID, 32'hF5DC_0200, 32'hFFFF_FF00, "ID"});
+    list.push_back('{REG_ID, 32'hF5DC_0300, 32'hFFFF_FF00, "ID"});
     list.push_back('{REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL"});
     list.push_back('{REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS"});
     list.push_back('{REG_IRQ_STATUS, 32'h0, with_flags ? 32'hFFFF_FFFF : 32'hFFFF_FFF3, "IRQ_STATUS"});
@@ -1856,6 +1858,7 @@ module fumaria_sdc_tb;
   end
 
   `include "fsdc_tb_runs.svh"
+  `include "fsdc_tb_test_mode.svh"
 
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1874,6 +1877,7 @@ module fumaria_sdc_tb;
       "reset_bus":  run_reset_bus();
       "reset_both": run_reset_both();
       "race":       run_race();
+      "test_mode":  run_test_mode();
       default: fail({"unknown run ", test_name});
     endcase
     finish_run();
diff --git a/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv b/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
new file mode 100644
index 0000000..c6539ed
--- /dev/null
+++ b/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
@@ -0,0 +1,78 @@
+// ----------------------------------------------------------------------
+// RM_IHPSG13_1P_256x32_c2_bm_bist.sv
+// Simulation model of the 256x32 single-port SRAM
+// ----------------------------------------------------------------------
+
+module RM_IHPSG13_1P_256x32_c2_bm_bist (
+    input  logic         A_CLK,
+    input  logic         A_MEN,
+    input  logic         A_WEN,
+    input  logic         A_REN,
+    input  logic [7:0]   A_ADDR,
+    input  logic [31:0]  A_DIN,
+    input  logic         A_DLY,
+    output logic [31:0]  A_DOUT,
+    input  logic [31:0]  A_BM,
+    input  logic         A_BIST_CLK,
+    input  logic         A_BIST_EN,
+    input  logic         A_BIST_MEN,
+    input  logic         A_BIST_WEN,
+    input  logic         A_BIST_REN,
+    input  logic [7:0]   A_BIST_ADDR,
+    input  logic [31:0]  A_BIST_DIN,
+    input  logic [31:0]  A_BIST_BM
+);
+
+    logic [31:0] memory [0:255];
+    logic [31:0] port_dout;
+    logic [31:0] bist_dout;
+
+    // one operation of the data sheet's table: read, write under the bit
+    // mask, or write-through, which reads the word as written
+    task automatic operate(input logic enable, input logic write, input logic read,
+                           input logic [7:0] address, input logic [31:0] data,
+                           input logic [31:0] mask, output logic read_done,
+                           output logic [31:0] word);
+        read_done = 1'b0;
+        word = memory[address];
+        if (enable) begin
+            if (write) begin
+                word = (word & ~mask) | (data & mask);
+                memory[address] = word;
+            end
+            read_done = read;
+        end
+    endtask
+
+    // functional port
+    always @(posedge A_CLK) begin
+        logic        done;
+        logic [31:0] word;
+        if (!A_BIST_EN) begin
+            operate(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, done, word);
+            if (done) port_dout <= word;
+        end
+    end
+
+    // BIST port
+    always @(posedge A_BIST_CLK) begin
+        logic        done;
+        logic [31:0] word;
+        if (A_BIST_EN) begin
+            operate(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, done, word);
+            if (done) bist_dout <= word;
+        end
+    end
+
+    assign A_DOUT = A_BIST_EN ? bist_dout : port_dout;
+
+    // Edges with A_MEN low but A_WEN or A_REN high count as well, because
+    // the Liberty gives them clock power.
+    always @(posedge A_CLK) begin
+        if (A_MEN | A_WEN | A_REN | (A_BIST_EN & (A_BIST_MEN | A_BIST_WEN | A_BIST_REN)))
+            fsdc_macro_activity::count();
+        if (A_MEN & A_WEN & A_REN)
+            fsdc_macro_activity::count_write_through();
+    end
+
+endmodule
diff --git a/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv b/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
new file mode 100644
index 0000000..69a1b82
--- /dev/null
+++ b/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
@@ -0,0 +1,78 @@
+// ----------------------------------------------------------------------
+// RM_IHPSG13_1P_512x64_c2_bm_bist.sv
+// Simulation model of the 512x64 single-port SRAM
+// ----------------------------------------------------------------------
+
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+    input  logic         A_CLK,
+    input  logic         A_MEN,
+    input  logic         A_WEN,
+    input  logic         A_REN,
+    input  logic [8:0]   A_ADDR,
+    input  logic [63:0]  A_DIN,
+    input  logic         A_DLY,
+    output logic [63:0]  A_DOUT,
+    input  logic [63:0]  A_BM,
+    input  logic         A_BIST_CLK,
+    input  logic         A_BIST_EN,
+    input  logic         A_BIST_MEN,
+    input  logic         A_BIST_WEN,
+    input  logic         A_BIST_REN,
+    input  logic [8:0]   A_BIST_ADDR,
+    input  logic [63:0]  A_BIST_DIN,
+    input  logic [63:0]  A_BIST_BM
+);
+
+    logic [63:0] memory [0:511];
+    logic [63:0] port_dout;
+    logic [63:0] bist_dout;
+
+    // one operation of the data sheet's table: read, write under the bit
+    // mask, or write-through, which reads the word as written
+    task automatic operate(input logic enable, input logic write, input logic read,
+                           input logic [8:0] address, input logic [63:0] data,
+                           input logic [63:0] mask, output logic read_done,
+                           output logic [63:0] word);
+        read_done = 1'b0;
+        word = memory[address];
+        if (enable) begin
+            if (write) begin
+                word = (word & ~mask) | (data & mask);
+                memory[address] = word;
+            end
+            read_done = read;
+        end
+    endtask
+
+    // functional port
+    always @(posedge A_CLK) begin
+        logic        done;
+        logic [63:0] word;
+        if (!A_BIST_EN) begin
+            operate(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, done, word);
+            if (done) port_dout <= word;
+        end
+    end
+
+    // BIST port
+    always @(posedge A_BIST_CLK) begin
+        logic        done;
+        logic [63:0] word;
+        if (A_BIST_EN) begin
+            operate(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, done, word);
+            if (done) bist_dout <= word;
+        end
+    end
+
+    assign A_DOUT = A_BIST_EN ? bist_dout : port_dout;
+
+    // Edges with A_MEN low but A_WEN or A_REN high count as well, because
+    // the Liberty gives them clock power.
+    always @(posedge A_CLK) begin
+        if (A_MEN | A_WEN | A_REN | (A_BIST_EN & (A_BIST_MEN | A_BIST_WEN | A_BIST_REN)))
+            fsdc_macro_activity::count();
+        if (A_MEN & A_WEN & A_REN)
+            fsdc_macro_activity::count_write_through();
+    end
+
+endmodule
diff --git a/tb/models/fsdc_macro_activity.svh b/tb/models/fsdc_macro_activity.svh
new file mode 100644
index 0000000..75b98fa
--- /dev/null
+++ b/tb/models/fsdc_macro_activity.svh
@@ -0,0 +1,29 @@
+// ----------------------------------------------------------------------
+// fsdc_macro_activity.svh
+// SRAM access counter shared by the macro models
+// ----------------------------------------------------------------------
+
+`ifndef FSDC_MACRO_ACTIVITY_SVH
+`define FSDC_MACRO_ACTIVITY_SVH
+
+package fsdc_macro_activity;
+
+  // Clock edges, over all macros, at which a macro saw any enable high.
+  // Readers take differences, because a gate-level start may fill it at random.
+  longint unsigned accesses = 0;
+
+  function automatic void count();
+    accesses++;
+  endfunction
+
+  // Clock edges at which a macro saw A_MEN, A_WEN and A_REN high together,
+  // a write-through, which the wrappers never ask for.
+  longint unsigned write_throughs = 0;
+
+  function automatic void count_write_through();
+    write_throughs++;
+  endfunction
+
+endpackage
+
+`endif
