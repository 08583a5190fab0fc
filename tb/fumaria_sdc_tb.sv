// ----------------------------------------------------------------------
// fumaria_sdc_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

`include "fsdc_tb_pkg.svh"
`include "models/fsdc_macro_activity.svh"

module fumaria_sdc_tb;

  import fsdc_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [7:0]   ingress_valid = '0;
  logic [255:0] ingress_data = '0;
  logic         egress_valid;
  logic [31:0]  egress_data;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fumaria_sdc dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real period_ns = 8.695;

  // The bus clock toggles on every core rising edge, so its rising edges
  // fall on the same time step as every second core rising edge.
  initial begin : clock_generator
    longint total_ps;
    longint low_ps;
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    total_ps = longint'(period_ns * 1000.0 + 0.5);
    low_ps = total_ps / 2;
    high_ps = total_ps - low_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Inputs that tasks drive change this long after a clock edge, so that
  // every simulator samples them at the following edge.
  localparam real DRIVE_DELAY = 1.0;

  // Core cycle count. Every process that wakes on a core edge reads the
  // count of that edge, and an edge with an even count is a bus edge.
  longint cyc = 0;

  always @(posedge clk) cyc <= cyc + 1;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the next core edge is (phase 0) or is not (phase 1) a bus edge.
  task automatic align_core_phase(input int phase);
    @(posedge clk);
    while ((cyc % 2) != ((phase + 1) % 2)) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Reset stages as the specification places them
  // ----------------------------------------------------------------------

  // core_reset_stages[2] is core_rst_n, the reset that core logic sees at an edge
  logic [2:0] core_reset_stages = 3'b111;
  // bus_reset_stages[0] is bus_rst_n of the bus slave, [1] the same a bus cycle later
  logic [1:0] bus_reset_stages = 2'b11;

  always @(posedge clk) core_reset_stages <= {core_reset_stages[1:0], rst_n};

  always @(posedge s_axi_aclk) bus_reset_stages <= {bus_reset_stages[0], s_axi_aresetn};

  wire core_in_reset = !core_reset_stages[2];

  // ----------------------------------------------------------------------
  // Run control, errors and named checks
  // ----------------------------------------------------------------------

  string  test_name = "";
  longint unsigned seed = 64'd20261223;
  longint watchdog_limit = 64'd2_000_000;
  string  required_checks[$];
  string  figures[$];

  function automatic void fail(input string message);
    tb_log::fail(cyc, message);
  endfunction

  function automatic void note(input string message);
    if (!tb_log::run_over) $display("NOTE cycle %0d: %s", cyc, message);
  endfunction

  function automatic void check(input string name, input bit ok, input string message = "");
    tb_log::check(cyc, name, ok, message);
  endfunction

  function automatic void require_check(input string name);
    required_checks.push_back(name);
  endfunction

  function automatic void figure(input string name, input longint value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  function automatic logic [31:0] rand32();
    return tb_random::next();
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(tb_random::next() % (high - low + 1));
  endfunction

  // ----------------------------------------------------------------------
  // Ingress stimulus
  // ----------------------------------------------------------------------

  localparam int SRC_IDLE  = 0;
  localparam int SRC_GEN   = 1;
  localparam int SRC_QUEUE = 2;
  localparam int SRC_FILE  = 3;

  localparam int CONTENT_RANDOM  = 0;
  localparam int CONTENT_DELAYED = 1;
  localparam int CONTENT_NOISE   = 2;

  typedef struct {
    int           spacing;
    logic [7:0]   valid;
    logic [255:0] data;
  } queued_group_t;

  int            src_mode = SRC_IDLE;
  int            src_spacing = 4;
  int            src_content = CONTENT_RANDOM;
  int            src_amplitude = 4000;
  int            src_noise = 300;
  real           src_sigma = 768.0;
  int            src_tau [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic [7:0]    src_quiet = 8'h00;
  int            src_quiet_amplitude = 400;
  logic [7:0]    src_valid_mask = 8'hFF;
  int            src_missing_permille = 0;
  int            src_overrun_permille = 0;
  bit            src_pause = 1'b0;
  longint        src_sent = 0;
  longint        src_key = 64'd1;
  int            src_since = 1000;
  int            src_rate = 0;
  queued_group_t src_queue[$];
  logic [255:0]  file_stim [0:1023];
  int            file_next = 0;
  int            file_count = 0;

  function automatic void make_group(input longint index, output logic [7:0] valid,
                                     output logic [255:0] data);
    valid = src_valid_mask;
    data = '0;
    for (int k = 0; k < STREAMS; k++) begin
      longint          i_value;
      longint          q_value;
      longint unsigned base;
      if (src_missing_permille > 0 && (tb_random::driver() % 1000) < src_missing_permille) valid[k] = 1'b0;
      case (src_content)
        CONTENT_DELAYED: begin
          if (src_quiet[k]) begin
            i_value = uniform_signed(tb_random::driver(), src_quiet_amplitude);
            q_value = uniform_signed(tb_random::driver(), src_quiet_amplitude);
          end else begin
            base = mix64(longint'(src_key) * 64'h100_0000_01B3 + longint'(index - src_tau[k]));
            i_value = uniform_signed(base[31:0], src_amplitude) + uniform_signed(tb_random::driver(), src_noise);
            q_value = uniform_signed(base[63:32], src_amplitude) + uniform_signed(tb_random::driver(), src_noise);
          end
        end
        CONTENT_NOISE: begin
          i_value = longint'(tb_random::gauss() * src_sigma);
          q_value = longint'(tb_random::gauss() * src_sigma);
        end
        default: begin
          i_value = uniform_signed(tb_random::driver(), src_amplitude);
          q_value = uniform_signed(tb_random::driver(), src_amplitude);
        end
      endcase
      // an invalid stream carries garbage, which the design must replace by zero
      if (valid[k]) data[32*k +: 32] = {clip16(i_value), clip16(q_value)};
      else data[32*k +: 32] = tb_random::driver();
    end
  endfunction

  always @(posedge clk) begin : ingress_driver
    logic [7:0]   valid;
    logic [255:0] data;
    bit           emit;
    valid = 8'h00;
    for (int k = 0; k < STREAMS; k++) data[32*k +: 32] = tb_random::driver();
    emit = 1'b0;
    if (src_since < 1000000) src_since++;
    case (src_mode)
      SRC_QUEUE: begin
        if (src_queue.size() > 0 && src_since >= src_queue[0].spacing) begin
          valid = src_queue[0].valid;
          data = src_queue[0].data;
          void'(src_queue.pop_front());
          emit = 1'b1;
        end
      end
      SRC_GEN: begin
        if (!src_pause) begin
          if (src_spacing == 0) begin
            src_rate += 3072;
            if (src_rate >= 11500) begin
              src_rate -= 11500;
              emit = 1'b1;
            end
          end else if (src_since >= src_spacing) begin
            emit = 1'b1;
          end
          if (!emit && src_overrun_permille > 0 && src_since == 1
              && (tb_random::driver() % 1000) < src_overrun_permille) emit = 1'b1;
          if (emit) make_group(src_sent, valid, data);
        end
      end
      SRC_FILE: begin
        if (!src_pause && file_next < file_count && src_since >= src_spacing) begin
          valid = 8'hFF;
          data = file_stim[file_next];
          file_next++;
          emit = 1'b1;
        end
      end
      default: ;
    endcase
    if (emit) begin
      src_since = 0;
      src_sent++;
    end
    ingress_valid <= valid;
    ingress_data <= data;
  end

  function automatic void queue_group(input int spacing, input logic [7:0] valid,
                                      input logic [255:0] data);
    queued_group_t item;
    item.spacing = spacing;
    item.valid = valid;
    item.data = data;
    src_queue.push_back(item);
  endfunction

  function automatic logic [255:0] random_group_data(input int amplitude);
    return tb_random::group(amplitude);
  endfunction

  task automatic wait_queue_empty();
    while (src_queue.size() > 0) @(posedge clk);
    repeat (12) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Register knowledge of the bench
  // ----------------------------------------------------------------------

  logic [31:0] rk_ctrl;
  logic [3:0]  rk_irq_enable;
  logic [7:0]  rk_stream_enable;
  logic [2:0]  rk_ref_sel;
  logic [1:0]  rk_sum_shift;
  logic [3:0]  rk_cap_shift;
  logic [7:0]  rk_spread;
  logic [7:0]  rk_max_offset;
  logic [31:0] rk_peak_min;
  logic [7:0]  rk_shadow [8];
  logic [7:0]  rk_working [8];
  logic [7:0]  rk_fit;

  // expected flags from the ingress model
  logic [7:0]  exp_missing;
  bit          exp_overrun;
  bit          exp_irq_missing;
  bit          exp_irq_overrun;

  // solver model state
  int          ms_lag [8];
  bit          ms_valid [8];
  bit          ms_no_peak [8];
  longint      ms_strength [8];
  logic [7:0]  ms_fit;
  bit          ms_empty;
  int          ms_align;
  logic [7:0]  ms_prev_fit_set;
  int          ms_ref;
  logic [7:0]  ms_peak_skip;
  int          ms_estimates;
  logic [15:0] ms_snap_group;
  int          fit_rule_cases = 0;

  function automatic void knowledge_reset();
    rk_ctrl = '0;
    rk_irq_enable = '0;
    rk_stream_enable = 8'hFF;
    rk_ref_sel = '0;
    rk_sum_shift = 2'd3;
    rk_cap_shift = 4'd10;
    rk_spread = 8'd128;
    rk_max_offset = 8'd255;
    rk_peak_min = 32'h0001_0000;
    rk_fit = 8'hFF;
    for (int k = 0; k < STREAMS; k++) begin
      rk_shadow[k] = '0;
      rk_working[k] = '0;
      ms_lag[k] = 0;
      ms_valid[k] = 1'b0;
      ms_no_peak[k] = 1'b0;
      ms_strength[k] = 0;
    end
    exp_missing = '0;
    exp_overrun = 1'b0;
    exp_irq_missing = 1'b0;
    exp_irq_overrun = 1'b0;
    ms_fit = 8'hFF;
    ms_empty = 1'b0;
    ms_align = 0;
    ms_prev_fit_set = '0;
    ms_ref = 0;
    ms_peak_skip = '0;
    ms_estimates = 0;
    ms_snap_group = '0;
  endfunction

  function automatic path_cfg_t default_cfg();
    path_cfg_t cfg;
    cfg.offsets = '0;
    cfg.mask = 8'hFF;
    cfg.shift = 2'd3;
    return cfg;
  endfunction

  function automatic logic [63:0] shadow_vector();
    logic [63:0] value;
    for (int k = 0; k < STREAMS; k++) value[8*k +: 8] = rk_shadow[k];
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Combining-path scoreboard
  // ----------------------------------------------------------------------

  typedef struct {
    longint group;
    longint t_in;
    longint due;
  } expected_egress_t;

  typedef struct {
    longint      group;
    longint      t_in;
    logic [31:0] data;
  } egress_event_t;

  // A change of offsets, sum mask or shift whose exact group is not known.
  // Groups that entered in [t_lo, t_hi] may use the old or the new value of
  // each field, but each field switches once, at a group boundary, and all
  // eight offsets switch together. Later groups must use the new values.
  typedef struct {
    int        id;
    string     name;
    longint    t_lo;
    longint    t_hi;
    bit        resolved;
    path_cfg_t to;
    int        events;
    int        errors;
    bit        switch_seen;
  } transition_t;

  expected_egress_t egress_expect[$];
  egress_event_t    egress_events[$];
  transition_t      transitions[$];
  path_cfg_t        cfg_now;
  int               nfa_states = 1;
  bit               nfa_started = 1'b0;
  int               transition_ids = 0;
  string            egress_tag = "egress_model";
  bit               sb_on = 1'b0;
  longint           grp_next = 0;
  bit               prev_accepted = 1'b0;
  logic [31:0]      egress_hold = '0;
  bit               egress_hold_known = 1'b0;
  longint           latency_first = -1;
  longint           egress_checked = 0;
  longint           groups_dropped = 0;
  int               r9_switches_seen = 0;

  initial begin
    tb_history::clear();
    cfg_now = default_cfg();
    knowledge_reset();
  end

  function automatic logic [31:0] predict(input longint group, input path_cfg_t cfg);
    logic [31:0] value;
    bit          ok;
    value = tb_history::predict(group, cfg, ok);
    if (!ok) fail($sformatf("bench history no longer holds a source of group %0d", group));
    return value;
  endfunction

  function automatic string cfg_text(input path_cfg_t cfg);
    return $sformatf("offsets %016h mask %02h shift %0d", cfg.offsets, cfg.mask, cfg.shift);
  endfunction

  function automatic void check_event_exact(input egress_event_t event_item, input path_cfg_t cfg);
    logic [31:0] expected;
    bit          ok;
    expected = predict(event_item.group, cfg);
    ok = (expected == event_item.data);
    egress_checked++;
    check(egress_tag, ok, $sformatf("egress_data of group %0d (ingress cycle %0d): expected %08h, seen %08h (%s)",
                                    event_item.group, event_item.t_in, expected, event_item.data, cfg_text(cfg)));
    if (tb_history::uses_missing_delayed(event_item.group, cfg))
      check("check_missing_zero_delayed", ok,
            $sformatf("group %0d with a delayed missing sample: expected %08h, seen %08h",
                      event_item.group, expected, event_item.data));
  endfunction

  function automatic void nfa_step(input egress_event_t event_item);
    int          fields;
    int          next_states;
    logic [31:0] old_value;
    logic [31:0] new_value;
    fields = cfg_fields(cfg_now, transitions[0].to);
    if (!nfa_started) begin
      nfa_states = 1;
      nfa_started = 1'b1;
    end
    next_states = 0;
    for (int s = 0; s < 8; s++) begin
      if (nfa_states[s]) begin
        for (int s2 = 0; s2 < 8; s2++) begin
          if (((s2 & s) == s) && ((s2 & ~fields) == 0) && !next_states[s2]) begin
            if (predict(event_item.group, mix_cfg(cfg_now, transitions[0].to, s2)) == event_item.data)
              next_states |= (1 << s2);
          end
        end
      end
    end
    transitions[0].events++;
    egress_checked++;
    if (next_states == 0) begin
      old_value = predict(event_item.group, mix_cfg(cfg_now, transitions[0].to, 0));
      new_value = predict(event_item.group, transitions[0].to);
      transitions[0].errors++;
      check(egress_tag, 1'b0,
            $sformatf("egress_data of group %0d (ingress cycle %0d) during %s: seen %08h, old settings give %08h, new %08h, no split of the change at a group boundary gives it (old %s, new %s)",
                      event_item.group, event_item.t_in, transitions[0].name, event_item.data,
                      old_value, new_value, cfg_text(cfg_now), cfg_text(transitions[0].to)));
      for (int s2 = 0; s2 < 8; s2++) if ((s2 & ~fields) == 0) next_states |= (1 << s2);
    end else begin
      check(egress_tag, 1'b1);
    end
    nfa_states = next_states;
    if ((fields & FIELD_OFFSETS) != 0) begin
      bit all_switched;
      all_switched = 1'b1;
      for (int s = 0; s < 8; s++) if (nfa_states[s] && (s & FIELD_OFFSETS) == 0) all_switched = 1'b0;
      if (all_switched) transitions[0].switch_seen = 1'b1;
    end
  endfunction

  function automatic void finalize_head();
    transition_t head;
    head = transitions[0];
    if (head.name == "r9_apply")
      check("check_r9_offset_phase", head.errors == 0,
            $sformatf("APPLY transition %0d had %0d unexplained groups", head.id, head.errors));
    if (head.name == "r9_apply" && head.switch_seen) r9_switches_seen++;
    cfg_now = head.to;
    void'(transitions.pop_front());
    nfa_started = 1'b0;
    nfa_states = 1;
  endfunction

  // With AUTO_APPLY the solver may load new offsets up to its run time
  // before DONE reaches the interrupt, so groups wait that long before an
  // exact check, in case a solver change turns out to cover them.
  localparam longint SOLVER_HOLDBACK = 450;
  longint auto_apply_seen = -1000000;

  function automatic void process_events(input bit flush = 1'b0);
    egress_event_t event_item;
    bit            hold;
    hold = !flush && (cyc - auto_apply_seen < SOLVER_HOLDBACK);
    while (1) begin
      if (transitions.size() > 0 && transitions[0].resolved && transitions[0].t_hi >= 0
          && cyc > transitions[0].t_hi + 8
          && (egress_events.size() == 0 || egress_events[0].t_in > transitions[0].t_hi)) begin
        finalize_head();
        continue;
      end
      if (egress_events.size() == 0) break;
      event_item = egress_events[0];
      if (transitions.size() == 0 || event_item.t_in < transitions[0].t_lo) begin
        if (hold && event_item.t_in > cyc - SOLVER_HOLDBACK) break;
        check_event_exact(event_item, cfg_now);
        void'(egress_events.pop_front());
        continue;
      end
      if (!transitions[0].resolved) break;
      if (transitions[0].t_hi < 0 || event_item.t_in <= transitions[0].t_hi) begin
        nfa_step(event_item);
        void'(egress_events.pop_front());
        continue;
      end
      finalize_head();
    end
  endfunction

  function automatic path_cfg_t latest_cfg();
    if (transitions.size() > 0) return transitions[transitions.size() - 1].to;
    return cfg_now;
  endfunction

  function automatic int sb_open(input string name, input path_cfg_t to, input bit resolved,
                                 input longint t_lo);
    transition_t item;
    transition_ids++;
    item.id = transition_ids;
    item.name = name;
    item.t_lo = t_lo;
    item.t_hi = -1;
    item.resolved = resolved;
    item.to = to;
    item.events = 0;
    item.errors = 0;
    item.switch_seen = 1'b0;
    if (transitions.size() > 0 && transitions[transitions.size() - 1].t_hi < 0)
      fail($sformatf("bench: transition %s opened while another is open", name));
    transitions.push_back(item);
    return item.id;
  endfunction

  function automatic void sb_close(input int id, input longint t_hi);
    foreach (transitions[i]) if (transitions[i].id == id) transitions[i].t_hi = t_hi;
  endfunction

  function automatic void sb_resolve(input int id, input path_cfg_t to);
    foreach (transitions[i]) begin
      if (transitions[i].id == id) begin
        transitions[i].to = to;
        transitions[i].resolved = 1'b1;
      end
    end
  endfunction

  // the bench's own view of the groups accepted and dropped at one core edge
  function automatic void ingress_edge();
    bit     accepted;
    longint group;
    logic [7:0] missing;
    accepted = 1'b0;
    if (ingress_valid != 8'h00) begin
      if (prev_accepted) begin
        groups_dropped++;
        if (!exp_overrun) exp_irq_overrun = 1'b1;
        exp_overrun = 1'b1;
      end else begin
        accepted = 1'b1;
        group = grp_next;
        grp_next++;
        tb_history::store(group, ingress_valid, ingress_data);
        missing = rk_stream_enable & ~ingress_valid;
        if ((missing & ~exp_missing) != 0) exp_irq_missing = 1'b1;
        exp_missing |= missing;
        egress_expect.push_back('{group: group, t_in: cyc, due: cyc + 5});
      end
    end
    prev_accepted = accepted;
  endfunction

  function automatic void egress_edge();
    expected_egress_t head;
    if (egress_valid) begin
      if (egress_expect.size() == 0) begin
        check("egress_timing", 1'b0, $sformatf("egress_valid with no group due, egress_data %08h", egress_data));
      end else begin
        head = egress_expect.pop_front();
        check("egress_timing", head.due == cyc,
              $sformatf("group %0d from ingress cycle %0d left at cycle %0d, expected %0d (latency 5)",
                        head.group, head.t_in, cyc, head.due));
        if (latency_first < 0) latency_first = cyc - head.t_in;
        egress_events.push_back('{group: head.group, t_in: head.t_in, data: egress_data});
      end
      egress_hold = egress_data;
      egress_hold_known = 1'b1;
    end else if (egress_hold_known && egress_data != egress_hold) begin
      check("egress_hold", 1'b0, $sformatf("egress_data changed to %08h without egress_valid (held %08h)",
                                          egress_data, egress_hold));
      egress_hold = egress_data;
    end
    while (egress_expect.size() > 0 && egress_expect[0].due < cyc) begin
      head = egress_expect.pop_front();
      check("egress_timing", 1'b0, $sformatf("group %0d from ingress cycle %0d never reached egress (due %0d)",
                                            head.group, head.t_in, head.due));
    end
  endfunction

  function automatic void core_reset_edge();
    // groups still inside the pipeline are lost with the reset
    while (egress_expect.size() > 0 && egress_expect[egress_expect.size() - 1].due > cyc)
      void'(egress_expect.pop_back());
    process_events(1'b1);
    if (egress_events.size() > 0) begin
      note($sformatf("%0d egress groups left unchecked at a core reset", egress_events.size()));
      egress_events.delete();
    end
    transitions.delete();
    nfa_started = 1'b0;
    nfa_states = 1;
    cfg_now = default_cfg();
    grp_next = 0;
    prev_accepted = 1'b0;
    egress_hold = '0;
    egress_hold_known = 1'b1;
    knowledge_reset();
  endfunction

  always @(posedge clk) begin : scoreboard
    if (rk_ctrl[2]) auto_apply_seen = cyc;
    // outputs are judged from the edge after the one at which reset acts,
    // and not while test_mode is high, when they have no defined values
    if (!sb_on && core_in_reset) begin
      sb_on = 1'b1;
      core_reset_edge();
    end else if (sb_on && !tb_log::run_over && !test_mode) begin
      egress_edge();
      if (core_in_reset) core_reset_edge();
      else ingress_edge();
      process_events();
    end
  end

  // ----------------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------------

  // Callers queue requests and wait; one engine per direction drives the
  // channels, so that the protocol code exists once.
  typedef struct {
    int          ticket;
    bit          is_write;
    bit          managed;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          expect_resp;
    string       transition_name;
    int          lag_first;
    int          lag_second;
    int          lag_response;
  } bus_request_t;

  bit           bus_reset_active = 1'b1;
  bus_request_t write_requests[$];
  bus_request_t read_requests[$];
  int           tickets = 0;
  int           result_status [int];
  logic [31:0]  result_data [int];
  longint       last_aw_cycle = 0;
  longint       last_b_cycle = 0;
  longint       last_r_cycle = 0;
  int           bus_timeout = 3000;

  task automatic bus_call(input bus_request_t request, output int status, output logic [31:0] data);
    int ticket;
    #(DRIVE_DELAY);
    tickets++;
    ticket = tickets;
    request.ticket = ticket;
    if (request.is_write) write_requests.push_back(request);
    else read_requests.push_back(request);
    while (!result_status.exists(ticket)) @(posedge clk);
    status = result_status[ticket];
    data = result_data[ticket];
    result_status.delete(ticket);
    result_data.delete(ticket);
  endtask

  function automatic bus_request_t make_request(input bit is_write, input bit managed, input logic [11:0] addr,
                                                input logic [31:0] data, input logic [3:0] strb,
                                                input int expect_resp, input string transition_name,
                                                input int lag_first, input int lag_second, input int lag_response);
    bus_request_t request;
    request.ticket = 0;
    request.is_write = is_write;
    request.managed = managed;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.expect_resp = expect_resp;
    request.transition_name = transition_name;
    request.lag_first = lag_first;
    request.lag_second = lag_second;
    request.lag_response = lag_response;
    return request;
  endfunction

  // raw transfers: the response is returned, nothing else is checked
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output int status, input int aw_lag = 0, input int w_lag = 0,
                           input int b_lag = 0);
    logic [31:0] unused;
    bus_call(make_request(1'b1, 1'b0, addr, data, strb, RESP_OKAY, "", aw_lag, w_lag, b_lag), status, unused);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int status,
                          input int ar_lag = 0, input int r_lag = 0);
    bus_call(make_request(1'b0, 1'b0, addr, 32'h0, 4'h0, RESP_OKAY, "", ar_lag, r_lag, 0), status, data);
  endtask

  // An APPLY, AUTO_APPLY, STREAM_ENABLE or SUM_SHIFT write changes the
  // combining path somewhere between its start and its response.
  task automatic wr(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                    input int expect_resp = RESP_OKAY, input string transition_name = "write");
    int          status;
    logic [31:0] unused;
    bus_call(make_request(1'b1, 1'b1, addr, data, strb, expect_resp, transition_name, 0, 0, 0), status, unused);
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data, input int expect_resp = RESP_OKAY);
    int status;
    bus_call(make_request(1'b0, 1'b1, addr, 32'h0, 4'h0, expect_resp, "", 0, 0, 0), status, data);
  endtask

  task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string name, input string check_name = "register_value");
    logic [31:0] data;
    rd(addr, data);
    check(check_name, (data & mask) == (expected & mask),
          $sformatf("%s (%03h): expected %08h under mask %08h, seen %08h", name, addr, expected, mask, data));
  endtask

  function automatic string resp_text(input int status);
    case (status)
      RESP_OKAY:    return "OKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_ABORTED: return "aborted";
      RESP_TIMEOUT: return "timeout";
      default:      return $sformatf("response %0d", status);
    endcase
  endfunction

  // combining-path settings after a write, and whether it changes them
  function automatic bit path_target(input bus_request_t request, output path_cfg_t target);
    logic [11:0] word;
    bit          change;
    bit          auto_apply;
    logic [7:0]  enable;
    word = {request.addr[11:2], 2'b00};
    change = 1'b0;
    target = latest_cfg();
    auto_apply = rk_ctrl[2];
    enable = rk_stream_enable;
    if (request.expect_resp == RESP_OKAY && request.strb[0]) begin
      if (word == REG_CTRL) begin
        auto_apply = request.data[2];
        if (request.data[3]) begin
          target.offsets = shadow_vector();
          change = 1'b1;
        end
        if (auto_apply != rk_ctrl[2]) change = 1'b1;
      end
      if (word == REG_STREAM_ENABLE) begin
        enable = request.data[7:0];
        change = 1'b1;
      end
      if (word == REG_SUM_SHIFT) begin
        target.shift = request.data[1:0];
        change = 1'b1;
      end
    end
    target.mask = auto_apply ? (enable & rk_fit) : enable;
    return change;
  endfunction

  task automatic drive_write(input bus_request_t request, output int status);
    bit aborted;
    bit timed_out;
    int count;
    aborted = bus_reset_active;
    timed_out = 1'b0;
    status = RESP_ABORTED;
    if (!aborted) begin
      fork
        begin
          int aw_count;
          if (request.lag_first > 0) repeat (request.lag_first) @(posedge s_axi_aclk);
          #(DRIVE_DELAY);
          if (bus_reset_active) aborted = 1'b1;
          else begin
            s_axi_awaddr = request.addr;
            s_axi_awvalid = 1'b1;
            aw_count = 0;
            while (1) begin
              @(posedge s_axi_aclk);
              if (bus_reset_active) begin
                aborted = 1'b1;
                break;
              end
              if (s_axi_awready) begin
                last_aw_cycle = cyc;
                #(DRIVE_DELAY);
                s_axi_awvalid = 1'b0;
                break;
              end
              aw_count++;
              if (aw_count > bus_timeout) begin
                timed_out = 1'b1;
                #(DRIVE_DELAY);
                s_axi_awvalid = 1'b0;
                break;
              end
            end
          end
        end
        begin
          int w_count;
          if (request.lag_second > 0) repeat (request.lag_second) @(posedge s_axi_aclk);
          #(DRIVE_DELAY);
          if (bus_reset_active) aborted = 1'b1;
          else begin
            s_axi_wdata = request.data;
            s_axi_wstrb = request.strb;
            s_axi_wvalid = 1'b1;
            w_count = 0;
            while (1) begin
              @(posedge s_axi_aclk);
              if (bus_reset_active) begin
                aborted = 1'b1;
                break;
              end
              if (s_axi_wready) begin
                #(DRIVE_DELAY);
                s_axi_wvalid = 1'b0;
                break;
              end
              w_count++;
              if (w_count > bus_timeout) begin
                timed_out = 1'b1;
                #(DRIVE_DELAY);
                s_axi_wvalid = 1'b0;
                break;
              end
            end
          end
        end
      join
      if (!aborted && !timed_out) begin
        if (request.lag_response > 0) begin
          repeat (request.lag_response) @(posedge s_axi_aclk);
          #(DRIVE_DELAY);
        end
        if (!bus_reset_active) s_axi_bready = 1'b1;
        count = 0;
        while (1) begin
          @(posedge s_axi_aclk);
          if (bus_reset_active) begin
            aborted = 1'b1;
            break;
          end
          if (s_axi_bvalid) begin
            status = int'(s_axi_bresp);
            last_b_cycle = cyc;
            break;
          end
          count++;
          if (count > bus_timeout) begin
            timed_out = 1'b1;
            break;
          end
        end
        #(DRIVE_DELAY);
        s_axi_bready = 1'b0;
      end
    end
    if (timed_out) begin
      status = RESP_TIMEOUT;
      fail($sformatf("write of %03h timed out", request.addr));
    end else if (aborted) begin
      status = RESP_ABORTED;
    end
  endtask

  task automatic drive_read(input bus_request_t request, output int status, output logic [31:0] data);
    bit aborted;
    bit timed_out;
    int count;
    aborted = bus_reset_active;
    timed_out = 1'b0;
    status = RESP_ABORTED;
    data = '0;
    if (!aborted && request.lag_first > 0) repeat (request.lag_first) @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
    if (bus_reset_active) aborted = 1'b1;
    if (!aborted) begin
      s_axi_araddr = request.addr;
      s_axi_arvalid = 1'b1;
      count = 0;
      while (1) begin
        @(posedge s_axi_aclk);
        if (bus_reset_active) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_arready) begin
          #(DRIVE_DELAY);
          s_axi_arvalid = 1'b0;
          break;
        end
        count++;
        if (count > bus_timeout) begin
          timed_out = 1'b1;
          #(DRIVE_DELAY);
          s_axi_arvalid = 1'b0;
          break;
        end
      end
    end
    if (!aborted && !timed_out) begin
      if (request.lag_second > 0) begin
        repeat (request.lag_second) @(posedge s_axi_aclk);
        #(DRIVE_DELAY);
      end
      if (!bus_reset_active) s_axi_rready = 1'b1;
      count = 0;
      while (1) begin
        @(posedge s_axi_aclk);
        if (bus_reset_active) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_rvalid) begin
          status = int'(s_axi_rresp);
          data = s_axi_rdata;
          last_r_cycle = cyc;
          break;
        end
        count++;
        if (count > bus_timeout) begin
          timed_out = 1'b1;
          break;
        end
      end
      #(DRIVE_DELAY);
      s_axi_rready = 1'b0;
    end
    if (timed_out) begin
      status = RESP_TIMEOUT;
      fail($sformatf("read of %03h timed out", request.addr));
    end else if (aborted) begin
      status = RESP_ABORTED;
    end
  endtask

  initial begin : write_engine
    bus_request_t request;
    path_cfg_t    target;
    int           status;
    int           id;
    forever begin
      @(posedge clk);
      if (write_requests.size() > 0) begin
        request = write_requests.pop_front();
        id = -1;
        if (request.managed && path_target(request, target))
          id = sb_open(request.transition_name, target, 1'b1, cyc - 6);
        drive_write(request, status);
        if (id >= 0) begin
          sb_close(id, cyc + 2);
          repeat (10) @(posedge clk);
        end
        if (request.managed) begin
          check("register_response", status == request.expect_resp,
                $sformatf("write %08h to %03h (strobes %04b): expected %s, seen %s", request.data,
                          request.addr, request.strb, resp_text(request.expect_resp), resp_text(status)));
          if (status == RESP_OKAY) knowledge_write({request.addr[11:2], 2'b00}, request.data, request.strb);
        end
        result_data[request.ticket] = '0;
        result_status[request.ticket] = status;
      end
    end
  end

  initial begin : read_engine
    bus_request_t request;
    int           status;
    logic [31:0]  data;
    forever begin
      @(posedge clk);
      if (read_requests.size() > 0) begin
        request = read_requests.pop_front();
        drive_read(request, status, data);
        if (request.managed)
          check("register_response", status == request.expect_resp,
                $sformatf("read of %03h: expected %s, seen %s", request.addr, resp_text(request.expect_resp),
                          resp_text(status)));
        result_data[request.ticket] = data;
        result_status[request.ticket] = status;
      end
    end
  end

  function automatic void knowledge_write(input logic [11:0] word, input logic [31:0] data,
                                          input logic [3:0] strb);
    if (!strb[0]) begin
      if (word == REG_PEAK_MIN) begin
        for (int b = 1; b < 4; b++) if (strb[b]) rk_peak_min[8*b +: 8] = data[8*b +: 8];
      end
      if (word == REG_STREAM_FLAGS && strb[1] && data[8]) exp_overrun = 1'b0;
      return;
    end
    case (word)
      REG_CTRL: begin
        rk_ctrl = data & 32'h6;
        if (data[3]) for (int k = 0; k < STREAMS; k++) rk_working[k] = rk_shadow[k];
      end
      REG_IRQ_STATUS: begin
        if (data[2]) exp_irq_missing = 1'b0;
        if (data[3]) exp_irq_overrun = 1'b0;
      end
      REG_IRQ_ENABLE: rk_irq_enable = data[3:0];
      REG_STREAM_ENABLE: rk_stream_enable = data[7:0];
      REG_REF_SEL: begin
        if (data[2:0] != rk_ref_sel) begin
          for (int k = 0; k < STREAMS; k++) ms_valid[k] = 1'b0;
          ms_prev_fit_set = '0;
          ms_peak_skip[rk_ref_sel] = 1'b1;
          ms_peak_skip[data[2:0]] = 1'b1;
        end
        rk_ref_sel = data[2:0];
      end
      REG_SUM_SHIFT: rk_sum_shift = data[1:0];
      REG_CAP_SHIFT: rk_cap_shift = data[3:0];
      REG_SPREAD_FRACTION: rk_spread = data[7:0];
      REG_MAX_OFFSET: rk_max_offset = data[7:0];
      REG_PEAK_MIN: begin
        for (int b = 0; b < 4; b++) if (strb[b]) rk_peak_min[8*b +: 8] = data[8*b +: 8];
      end
      REG_STREAM_FLAGS: begin
        exp_missing &= ~data[7:0];
        if (strb[1] && data[8]) exp_overrun = 1'b0;
      end
      default: begin
        if (word >= REG_OFFSET0 && word < REG_OFFSET0 + 12'h20)
          rk_shadow[(word - REG_OFFSET0) >> 2] = data[7:0];
      end
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Bus monitor: protocol, reset and interrupt
  // ----------------------------------------------------------------------

  bit          bus_mon_on = 1'b0;
  logic        prev_awvalid = 1'b0;
  logic        prev_awready = 1'b0;
  logic [11:0] prev_awaddr = '0;
  logic        prev_wvalid = 1'b0;
  logic        prev_wready = 1'b0;
  logic [31:0] prev_wdata = '0;
  logic [3:0]  prev_wstrb = '0;
  logic        prev_arvalid = 1'b0;
  logic        prev_arready = 1'b0;
  logic [11:0] prev_araddr = '0;
  logic        prev_bvalid = 1'b0;
  logic        prev_bready = 1'b0;
  logic [1:0]  prev_bresp = '0;
  logic        prev_rvalid = 1'b0;
  logic        prev_rready = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0]  prev_rresp = '0;
  logic        prev_irq = 1'b0;
  longint      count_aw = 0;
  longint      count_w = 0;
  longint      count_b = 0;
  longint      count_ar = 0;
  longint      count_r = 0;
  int          irq_rises = 0;
  longint      irq_rise_cycle = -1;
  logic        prev_early_reset_n = 1'b1;
  int          core_reset_bus_edges = 0;

  wire any_handshake = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)
                       || (s_axi_arvalid && s_axi_arready);

  function automatic void protocol(input bit ok, input string message);
    check("bus_protocol", ok, message);
  endfunction

  always @(posedge s_axi_aclk) begin : bus_monitor
    if (!bus_mon_on && !bus_reset_stages[0]) bus_mon_on = 1'b1;
    if (bus_mon_on && !tb_log::run_over && !test_mode) begin
      if (!bus_reset_stages[1]) begin
        // the slave has been in reset for a bus edge
        protocol(!s_axi_awready && !s_axi_wready && !s_axi_arready,
                 "a READY is high while the bus slave is in reset");
        protocol(!s_axi_bvalid && !s_axi_rvalid, "BVALID or RVALID is high while the bus slave is in reset");
        protocol(s_axi_bresp == 2'b00 && s_axi_rresp == 2'b00 && s_axi_rdata == 32'h0,
                 $sformatf("BRESP %0d RRESP %0d RDATA %08h are not 0 in a bus reset", s_axi_bresp, s_axi_rresp, s_axi_rdata));
        check("irq_level", !irq, "irq high during a bus reset");
      end
      // irq falls within three bus cycles after rst_n is sampled low
      if (core_reset_bus_edges >= 3)
        check("irq_level", !irq, "irq still high three bus cycles after rst_n was sampled low");
      if (!bus_reset_stages[0]) begin
        count_aw = 0;
        count_w = 0;
        count_b = 0;
        count_ar = 0;
        count_r = 0;
      end else begin
        // slave outputs hold until accepted
        if (prev_bvalid && !prev_bready && bus_reset_stages[1])
          protocol(s_axi_bvalid && s_axi_bresp == prev_bresp, "BVALID or BRESP changed before BREADY");
        if (prev_rvalid && !prev_rready && bus_reset_stages[1])
          protocol(s_axi_rvalid && s_axi_rdata == prev_rdata && s_axi_rresp == prev_rresp,
                   "RVALID, RDATA or RRESP changed before RREADY");
        // the master's own VALID is held until READY
        if (!bus_reset_active) begin
          if (prev_awvalid && !prev_awready)
            protocol(s_axi_awvalid && s_axi_awaddr == prev_awaddr, "bench: AWVALID or AWADDR changed before AWREADY");
          if (prev_wvalid && !prev_wready)
            protocol(s_axi_wvalid && s_axi_wdata == prev_wdata && s_axi_wstrb == prev_wstrb,
                     "bench: WVALID or WDATA changed before WREADY");
          if (prev_arvalid && !prev_arready)
            protocol(s_axi_arvalid && s_axi_araddr == prev_araddr, "bench: ARVALID or ARADDR changed before ARREADY");
        end
        // responses only for accepted requests
        if (s_axi_bvalid)
          protocol(count_aw > count_b && count_w > count_b, "BVALID without an accepted AW and W");
        if (s_axi_rvalid)
          protocol(count_ar > count_r, "RVALID without an accepted AR");
        // one transfer at a time, and a read only while no write is open or offered
        if (s_axi_awvalid && s_axi_awready)
          protocol(count_aw == count_b && count_ar == count_r, "AW taken while a transfer is open");
        if (s_axi_wvalid && s_axi_wready)
          protocol(count_w == count_b && count_ar == count_r, "W taken while a transfer is open");
        if (s_axi_arvalid && s_axi_arready)
          protocol(count_ar == count_r && count_aw == count_b && count_w == count_b && !s_axi_awvalid && !s_axi_wvalid,
                   "AR taken while a write is open or offered");
        if (s_axi_awvalid && s_axi_awready) count_aw++;
        if (s_axi_wvalid && s_axi_wready) count_w++;
        if (s_axi_bvalid && s_axi_bready) count_b++;
        if (s_axi_arvalid && s_axi_arready) count_ar++;
        if (s_axi_rvalid && s_axi_rready) count_r++;
        if (s_axi_bresp == 2'b01 && s_axi_bvalid) protocol(1'b0, "BRESP EXOKAY on AXI4-Lite");
        if (s_axi_rresp == 2'b01 && s_axi_rvalid) protocol(1'b0, "RRESP EXOKAY on AXI4-Lite");
        // interrupt rises
        if (irq && !prev_irq) begin
          irq_rises++;
          irq_rise_cycle = cyc;
        end
      end
      // no port accepts a transfer while the core is in reset, nor one bus
      // cycle after rst_n is sampled low
      if (!prev_early_reset_n)
        check("check_r5_no_accept_in_reset", !s_axi_awready && !s_axi_wready && !s_axi_arready,
              "READY high a bus cycle after rst_n was sampled low");
      if (core_in_reset) begin
        check("check_r5_no_accept_in_reset", !s_axi_awready && !s_axi_wready && !s_axi_arready,
              $sformatf("READY high while core_rst_n is low (awready %0b wready %0b arready %0b)",
                        s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
    prev_awvalid = s_axi_awvalid;
    prev_awready = s_axi_awready;
    prev_awaddr = s_axi_awaddr;
    prev_wvalid = s_axi_wvalid;
    prev_wready = s_axi_wready;
    prev_wdata = s_axi_wdata;
    prev_wstrb = s_axi_wstrb;
    prev_arvalid = s_axi_arvalid;
    prev_arready = s_axi_arready;
    prev_araddr = s_axi_araddr;
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rdata = s_axi_rdata;
    prev_rresp = s_axi_rresp;
    prev_irq = bus_reset_stages[0] ? irq : 1'b0;
    prev_early_reset_n = core_reset_stages[0];
    core_reset_bus_edges = core_reset_stages[0] ? 0 : core_reset_bus_edges + 1;
  end

  // Review finding R5: no handshake completes while core_rst_n is low.
  check_r5_no_accept_in_reset: assert property (
    @(posedge s_axi_aclk) disable iff (!bus_mon_on || tb_log::run_over) !(core_in_reset && any_handshake)
  ) else begin
    check("check_r5_no_accept_in_reset", 1'b0,
          $sformatf("handshake while the core is in reset (aw %0b%0b w %0b%0b ar %0b%0b)",
                    s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready));
  end

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // rst_n is low at exactly `cycles` core edges, starting at the next edge
  task automatic core_reset_pulse(input int cycles);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // s_axi_aresetn is low at exactly `cycles` bus edges; the master drops
  // every VALID with it and drives a new VALID after the first edge at
  // which it is high again
  task automatic bus_reset_pulse(input int cycles);
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
    bus_reset_active = 1'b1;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (cycles) @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
    s_axi_aresetn = 1'b1;
    @(posedge s_axi_aclk);
    bus_reset_active = 1'b0;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset || !rst_n) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Snapshot position
  // ----------------------------------------------------------------------

  function automatic longint snapshot_start(input logic [15:0] snap_group);
    longint newest;
    longint candidate;
    newest = grp_next - SNAPSHOT;
    candidate = (newest & ~longint'(65535)) | longint'(snap_group);
    if (candidate > newest) candidate -= 65536;
    return candidate;
  endfunction

  // ----------------------------------------------------------------------
  // Solver model
  // ----------------------------------------------------------------------

  typedef struct {
    bit         empty;
    bit         load;
    bit         no_fit_event;
    int         align;
    logic [7:0] fit_set;
    logic [7:0] current;
    int         width;
  } solve_result_t;

  localparam int CASE_MISFIT_ZERO    = 1;
  localparam int CASE_NO_PEAK_KEPT   = 2;
  localparam int CASE_NOT_ENABLED    = 4;
  localparam int CASE_NEVER_VALID    = 8;
  localparam int CASE_REFERENCE      = 16;

  function automatic solve_result_t solve_model(input int ref_stream, input int peak_lag [8],
                                          input longint peak_strength [8]);
    solve_result_t result;
    int            tau [8];
    bit            part [8];
    int            width;
    int            max_offset;
    int            best_count;
    int            best_start;
    int            offsets [8];
    longint        low;
    longint        high;
    result.empty = 1'b0;
    result.load = 1'b0;
    result.no_fit_event = 1'b0;
    result.align = ms_align;
    result.fit_set = '0;
    result.current = '0;
    width = spread_width(int'(rk_spread));
    max_offset = int'(rk_max_offset);
    result.width = width;
    ms_ref = ref_stream;

    // peaks against PEAK_MIN
    for (int k = 0; k < STREAMS; k++) begin
      if (k == ref_stream) begin
        ms_strength[k] = 0;
        ms_no_peak[k] = 1'b0;
        continue;
      end
      ms_strength[k] = peak_strength[k];
      if (peak_strength[k] >= longint'(rk_peak_min)) begin
        result.current[k] = 1'b1;
        ms_lag[k] = peak_lag[k];
        ms_valid[k] = 1'b1;
        ms_no_peak[k] = 1'b0;
      end else begin
        ms_no_peak[k] = 1'b1;
      end
    end

    // participants
    for (int k = 0; k < STREAMS; k++) begin
      part[k] = (k == ref_stream) || (rk_stream_enable[k] && ms_valid[k]);
      tau[k] = (k == ref_stream) ? 0 : ms_lag[k];
    end
    if ((result.current & rk_stream_enable) == 0) begin
      result.empty = 1'b1;
      ms_empty = 1'b1;
      return result;
    end

    // window start: most participants fit, then the smallest start
    best_count = -1;
    best_start = 0;
    for (int j = 0; j < STREAMS; j++) begin
      int start;
      int count;
      if (!part[j]) continue;
      start = tau[j] - width;
      if (!(start - max_offset <= 0 && 0 <= start + width)) continue;
      count = 0;
      for (int k = 0; k < STREAMS; k++)
        if (part[k] && start - max_offset <= tau[k] && tau[k] <= start + width) count++;
      if (count > best_count || (count == best_count && start < best_start)) begin
        best_count = count;
        best_start = start;
      end
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (part[k] && best_start - max_offset <= tau[k] && tau[k] <= best_start + width) begin
        result.fit_set[k] = 1'b1;
        offsets[k] = (best_start - tau[k] > 0) ? best_start - tau[k] : 0;
      end
    end

    // FIT mask and the rule that set each bit
    for (int k = 0; k < STREAMS; k++) begin
      bit misfit;
      misfit = (k != ref_stream) && result.current[k] && part[k] && !result.fit_set[k];
      ms_fit[k] = !misfit;
      if (misfit) fit_rule_cases |= CASE_MISFIT_ZERO;
      else if (k == ref_stream) fit_rule_cases |= CASE_REFERENCE;
      else if (part[k] && !result.current[k] && !result.fit_set[k]) fit_rule_cases |= CASE_NO_PEAK_KEPT;
      else if (!rk_stream_enable[k] && result.current[k]) fit_rule_cases |= CASE_NOT_ENABLED;
      else if (rk_stream_enable[k] && !ms_valid[k]) fit_rule_cases |= CASE_NEVER_VALID;
      if (rk_stream_enable[k] && misfit) result.no_fit_event = 1'b1;
    end

    // keep rule
    low = 64'sh7FFF_FFFF;
    high = -64'sh7FFF_FFFF;
    for (int k = 0; k < STREAMS; k++) begin
      if (result.fit_set[k]) begin
        longint arrival;
        arrival = tau[k] + int'(rk_working[k]);
        if (arrival < low) low = arrival;
        if (arrival > high) high = arrival;
      end
    end
    if (!(result.fit_set == ms_prev_fit_set && high - low <= width)) begin
      for (int k = 0; k < STREAMS; k++) if (result.fit_set[k]) rk_shadow[k] = 8'(offsets[k]);
      result.load = rk_ctrl[2];
    end
    ms_prev_fit_set = result.fit_set;
    ms_align = best_start;
    result.align = best_start;
    ms_empty = 1'b0;
    return result;
  endfunction

  function automatic logic [31:0] model_peak_word(input int k);
    if (k == ms_ref) return 32'h0001_0000;
    return {14'h0, ms_no_peak[k], ms_valid[k], 7'h0, 9'(ms_lag[k])};
  endfunction

  function automatic logic [31:0] model_fit_word();
    logic [7:0] no_peak;
    for (int k = 0; k < STREAMS; k++) no_peak[k] = ms_no_peak[k] && k != ms_ref;
    return {15'h0, ms_empty, no_peak, ms_fit};
  endfunction

  // ----------------------------------------------------------------------
  // Estimates
  // ----------------------------------------------------------------------

  typedef struct {
    logic [31:0] irq_status;
    logic [31:0] status;
    logic [31:0] snap_group;
    logic [31:0] fit;
    logic [31:0] align;
    logic [31:0] est_cycles;
    logic [31:0] peak [8];
    logic [31:0] strength [8];
    logic [31:0] offset [8];
    logic [7:0]  model_offset [8];
    longint      snap_start;
    int          model_lag [8];
    longint      model_strength [8];
    bit          model_ok;
    bit          model_load;
    logic [7:0]  model_fit_set;
  } estimate_regs_t;

  // Wait for the DONE interrupt (IRQ_ENABLE.DONE must be the only enable),
  // counting rises after `baseline` rises, or from now when it is negative.
  task automatic wait_done(input longint timeout, output longint done_cycle, input int baseline = -1);
    int     rises;
    longint start;
    rises = (baseline < 0) ? irq_rises : baseline;
    start = cyc;
    done_cycle = -1;
    while (irq_rises == rises) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        fail($sformatf("no DONE interrupt within %0d core cycles", timeout));
        return;
      end
    end
    done_cycle = irq_rise_cycle;
  endtask

  task automatic read_results(inout estimate_regs_t regs);
    rd(REG_STATUS, regs.status);
    rd(REG_SNAP_GROUP, regs.snap_group);
    rd(REG_FIT, regs.fit);
    rd(REG_ALIGN, regs.align);
    rd(REG_EST_CYCLES, regs.est_cycles);
    for (int k = 0; k < STREAMS; k++) begin
      rd(peak_reg(k), regs.peak[k]);
      rd(strength_reg(k), regs.strength[k]);
      rd(offset_reg(k), regs.offset[k]);
    end
  endtask

  // Check one estimate against the bench's model, from the snapshot named
  // by SNAP_GROUP. The caller gives the reference and CAP_SHIFT in force
  // when that estimate started and whether a REF_SEL change discards it.
  task automatic do_finish_estimate(input longint done_cycle, input longint expect_snap, input int ref_stream,
                                 input int cap_shift, input bit discard, input longint est_low,
                                 input longint est_high, output estimate_regs_t regs);
    int            id;
    path_cfg_t     to;
    solve_result_t result;
    int            lag [8];
    longint        strength [8];
    logic [31:0]   expected;
    logic [7:0]    old_shadow [8];
    string         tag;
    tag = $sformatf("estimate %0d", ms_estimates + 1);
    id = -1;
    if (rk_ctrl[2]) begin
      id = sb_open("solver_load", latest_cfg(), 1'b0, done_cycle - 400);
      sb_close(id, done_cycle + 12);
    end
    rd(REG_IRQ_STATUS, regs.irq_status);
    check("estimate_done", regs.irq_status[0], $sformatf("%s: irq rose but IRQ_STATUS is %08h", tag, regs.irq_status));
    wr(REG_IRQ_STATUS, regs.irq_status & (IRQ_DONE | IRQ_NO_FIT));
    read_results(regs);
    if (id >= 0) begin
      for (int k = 0; k < STREAMS; k++) to.offsets[8*k +: 8] = regs.offset[k][7:0];
      to.mask = rk_stream_enable & regs.fit[7:0];
      to.shift = rk_sum_shift;
      sb_resolve(id, to);
    end
    ms_estimates++;
    regs.model_ok = 1'b0;
    regs.model_load = 1'b0;
    regs.model_fit_set = '0;
    regs.snap_start = snapshot_start(regs.snap_group[15:0]);
    check("estimate_registers", regs.snap_group[31:16] == 0, $sformatf("%s: SNAP_GROUP upper bits %08h", tag, regs.snap_group));
    if (discard)
      check("estimate_registers", regs.snap_group[15:0] == ms_snap_group,
            $sformatf("%s: SNAP_GROUP %0d after a discarded estimate, expected it kept at %0d", tag,
                      regs.snap_group, ms_snap_group));
    else if (expect_snap >= 0)
      check("estimate_registers", regs.snap_start == expect_snap,
            $sformatf("%s: SNAP_GROUP %0d, expected group %0d", tag, regs.snap_group, expect_snap));
    if (!discard) ms_snap_group = regs.snap_group[15:0];
    check("estimate_registers", regs.status[3] == discard,
          $sformatf("%s: STATUS.DISCARDED %0b, expected %0b", tag, regs.status[3], discard));
    check("estimate_registers", regs.status[31:16] == 16'(ms_estimates),
          $sformatf("%s: STATUS.ESTIMATES %0d, expected %0d", tag, regs.status[31:16], ms_estimates));
    if (est_low >= 0)
      check("estimate_registers", longint'(regs.est_cycles) >= est_low && longint'(regs.est_cycles) <= est_high,
            $sformatf("%s: EST_CYCLES %0d outside %0d..%0d", tag, regs.est_cycles, est_low, est_high));

    for (int k = 0; k < STREAMS; k++) old_shadow[k] = rk_shadow[k];
    if (!discard) begin
      if (!tb_history::load_snapshot(regs.snap_start, cap_shift)) begin
        check("estimate_registers", 1'b0, $sformatf("%s: snapshot from group %0d is not in the bench history",
                                                    tag, regs.snap_start));
      end else begin
        tb_history::correlate(ref_stream, lag, strength);
        for (int k = 0; k < STREAMS; k++) begin
          regs.model_lag[k] = lag[k];
          regs.model_strength[k] = strength[k];
        end
        result = solve_model(ref_stream, lag, strength);
        regs.model_ok = 1'b1;
        regs.model_load = result.load;
        regs.model_fit_set = result.fit_set;
        ms_peak_skip = '0;
        check("estimate_fit", regs.irq_status[1] == result.no_fit_event,
              $sformatf("%s: IRQ_STATUS.NO_FIT %0b, expected %0b", tag, regs.irq_status[1], result.no_fit_event));
      end
    end else begin
      check("estimate_fit", regs.irq_status[1] == 1'b0, $sformatf("%s: NO_FIT after a discarded estimate", tag));
    end

    // registers after the estimate
    for (int k = 0; k < STREAMS; k++) begin
      if (!ms_peak_skip[k]) begin
        expected = model_peak_word(k);
        check("estimate_registers", regs.peak[k] == expected,
              $sformatf("%s: PEAK%0d %08h, expected %08h (model lag %0d strength %0d)", tag, k, regs.peak[k],
                        expected, regs.model_lag[k], regs.model_strength[k]));
        expected = (k == ms_ref) ? 32'h0 : 32'(ms_strength[k]);
        check("estimate_registers", regs.strength[k] == expected,
              $sformatf("%s: STRENGTH%0d %0d, expected %0d", tag, k, regs.strength[k], expected));
      end
      check("estimate_registers", regs.offset[k] == {24'h0, rk_shadow[k]},
            $sformatf("%s: OFFSET%0d %0d, expected %0d", tag, k, regs.offset[k], rk_shadow[k]));
    end
    expected = model_fit_word();
    check("estimate_fit", regs.fit == expected, $sformatf("%s: FIT %08h, expected %08h", tag, regs.fit, expected));
    expected = 32'(ms_align) & 32'h3FF;
    check("estimate_registers", regs.align == expected, $sformatf("%s: ALIGN %08h, expected %08h", tag, regs.align, expected));

    // carry on from what the design holds
    for (int k = 0; k < STREAMS; k++) begin
      regs.model_offset[k] = rk_shadow[k];
      rk_shadow[k] = regs.offset[k][7:0];
      if (rk_ctrl[2]) rk_working[k] = regs.offset[k][7:0];
    end
    rk_fit = regs.fit[7:0];
  endtask

  // ----------------------------------------------------------------------
  // Common register checks
  // ----------------------------------------------------------------------

  int lanes = 0;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    string       name;
  } register_expect_t;

  // reset values; the reference stream (REF_SEL 0) reads VALID in PEAK0
  function automatic void reset_table(output register_expect_t list [$], input bit with_flags);
    list.delete();
    list.push_back('{REG_ID, 32'hF5DC_0300, 32'hFFFF_FF00, "ID"});
    list.push_back('{REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL"});
    list.push_back('{REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS"});
    list.push_back('{REG_IRQ_STATUS, 32'h0, with_flags ? 32'hFFFF_FFFF : 32'hFFFF_FFF3, "IRQ_STATUS"});
    list.push_back('{REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE"});
    list.push_back('{REG_STREAM_ENABLE, 32'hFF, 32'hFFFF_FFFF, "STREAM_ENABLE"});
    list.push_back('{REG_REF_SEL, 32'h0, 32'hFFFF_FFFF, "REF_SEL"});
    list.push_back('{REG_SUM_SHIFT, 32'h3, 32'hFFFF_FFFF, "SUM_SHIFT"});
    list.push_back('{REG_CAP_SHIFT, 32'hA, 32'hFFFF_FFFF, "CAP_SHIFT"});
    list.push_back('{REG_SPREAD_FRACTION, 32'd128, 32'hFFFF_FFFF, "SPREAD_FRACTION"});
    list.push_back('{REG_MAX_OFFSET, 32'd255, 32'hFFFF_FFFF, "MAX_OFFSET"});
    list.push_back('{REG_PEAK_MIN, 32'h0001_0000, 32'hFFFF_FFFF, "PEAK_MIN"});
    list.push_back('{REG_STREAM_FLAGS, 32'h0, with_flags ? 32'hFFFF_FFFF : 32'hFFFF_FE00, "STREAM_FLAGS"});
    list.push_back('{REG_SNAP_GROUP, 32'h0, 32'hFFFF_FFFF, "SNAP_GROUP"});
    for (int k = 0; k < STREAMS; k++) begin
      list.push_back('{offset_reg(k), 32'h0, 32'hFFFF_FFFF, $sformatf("OFFSET%0d", k)});
      list.push_back('{peak_reg(k), (k == 0) ? 32'h0001_0000 : 32'h0, 32'hFFFF_FFFF, $sformatf("PEAK%0d", k)});
      list.push_back('{strength_reg(k), 32'h0, 32'hFFFF_FFFF, $sformatf("STRENGTH%0d", k)});
    end
    list.push_back('{REG_FIT, 32'hFF, 32'hFFFF_FFFF, "FIT"});
    list.push_back('{REG_ALIGN, 32'h0, 32'hFFFF_FFFF, "ALIGN"});
    list.push_back('{REG_EST_CYCLES, 32'h0, 32'hFFFF_FFFF, "EST_CYCLES"});
  endfunction

  task automatic do_check_reset_values(input string when_text, input bit with_flags = 1'b1,
                                    input string check_name = "register_value");
    register_expect_t list [$];
    logic [31:0]      data;
    reset_table(list, with_flags);
    foreach (list[i]) begin
      rd(list[i].addr, data);
      check(check_name, (data & list[i].mask) == (list[i].value & list[i].mask),
            $sformatf("%s: %s (%03h) %08h, reset value %08h under mask %08h", when_text, list[i].name,
                      list[i].addr, data, list[i].value, list[i].mask));
    end
    rd(REG_ID, data);
    check(check_name, data[7:0] >= 16 && data[7:0] <= 32, $sformatf("%s: ID %08h, LANES outside 16..32", when_text, data));
  endtask

  // STREAM_FLAGS and the MISSING and OVERRUN bits of IRQ_STATUS
  task automatic do_check_flags(input string when_text, input string check_name = "stream_flags");
    logic [31:0] data;
    rd(REG_STREAM_FLAGS, data);
    check(check_name, data == {23'h0, exp_overrun, exp_missing},
          $sformatf("%s: STREAM_FLAGS %08h, expected %08h", when_text, data, {23'h0, exp_overrun, exp_missing}));
    rd(REG_IRQ_STATUS, data);
    check(check_name, data[3:2] == {exp_irq_overrun, exp_irq_missing},
          $sformatf("%s: IRQ_STATUS %08h, expected OVERRUN %0b MISSING %0b", when_text, data,
                    exp_irq_overrun, exp_irq_missing));
  endtask

  // ----------------------------------------------------------------------
  // Checking service
  // ----------------------------------------------------------------------

  // The long checks run in one process and callers wait for them, so that
  // each is built once however often the runs use it.
  localparam int SERVICE_ESTIMATE     = 0;
  localparam int SERVICE_RESET_VALUES = 1;
  localparam int SERVICE_FLAGS        = 2;
  localparam int SERVICE_RW_KNOWN     = 3;

  typedef struct {
    int     ticket;
    int     kind;
    longint done_cycle;
    longint expect_snap;
    int     ref_stream;
    int     cap_shift;
    bit     discard;
    longint est_low;
    longint est_high;
    string  text;
    bit     with_flags;
    string  check_name;
  } service_request_t;

  service_request_t service_requests[$];
  int               service_tickets = 0;
  int               service_finished = 0;
  estimate_regs_t   service_regs;

  function automatic service_request_t new_service(input int kind, input string text, input string check_name);
    service_request_t request;
    request.ticket = 0;
    request.kind = kind;
    request.done_cycle = 0;
    request.expect_snap = -1;
    request.ref_stream = 0;
    request.cap_shift = 10;
    request.discard = 1'b0;
    request.est_low = -1;
    request.est_high = -1;
    request.text = text;
    request.with_flags = 1'b1;
    request.check_name = check_name;
    return request;
  endfunction

  task automatic service_call(input service_request_t request);
    service_tickets++;
    request.ticket = service_tickets;
    service_requests.push_back(request);
    while (service_finished < request.ticket) @(posedge clk);
  endtask

  initial begin : service_engine
    service_request_t request;
    forever begin
      @(posedge clk);
      if (service_requests.size() > 0) begin
        request = service_requests.pop_front();
        case (request.kind)
          SERVICE_ESTIMATE:
            do_finish_estimate(request.done_cycle, request.expect_snap, request.ref_stream, request.cap_shift,
                               request.discard, request.est_low, request.est_high, service_regs);
          SERVICE_RESET_VALUES: do_check_reset_values(request.text, request.with_flags, request.check_name);
          SERVICE_FLAGS: do_check_flags(request.text, request.check_name);
          default: do_check_rw_known(request.text, request.check_name);
        endcase
        service_finished = request.ticket;
      end
    end
  end

  task automatic finish_estimate(input longint done_cycle, input longint expect_snap, input int ref_stream,
                                 input int cap_shift, input bit discard, input longint est_low,
                                 input longint est_high, output estimate_regs_t regs);
    service_request_t request;
    request = new_service(SERVICE_ESTIMATE, "", "");
    request.done_cycle = done_cycle;
    request.expect_snap = expect_snap;
    request.ref_stream = ref_stream;
    request.cap_shift = cap_shift;
    request.discard = discard;
    request.est_low = est_low;
    request.est_high = est_high;
    service_call(request);
    regs = service_regs;
  endtask

  task automatic check_reset_values(input string when_text, input bit with_flags = 1'b1,
                                    input string check_name = "register_value");
    service_request_t request;
    request = new_service(SERVICE_RESET_VALUES, when_text, check_name);
    request.with_flags = with_flags;
    service_call(request);
  endtask

  task automatic check_flags(input string when_text, input string check_name = "stream_flags");
    service_call(new_service(SERVICE_FLAGS, when_text, check_name));
  endtask

  task automatic check_rw_known(input string when_text, input string check_name);
    service_call(new_service(SERVICE_RW_KNOWN, when_text, check_name));
  endtask

  // longest estimate the specification allows at this LANES, with margin
  function automatic longint estimate_budget();
    return 1008000 / ((lanes >= 16) ? lanes : 16) + 6000;
  endfunction

  // Bench start: both resets from time zero, released together. The
  // watchdog allows `limit` cycles and the budget of `estimates` estimates.
  task automatic bench_start(input longint limit, input int estimates = 0);
    logic [31:0] data;
    watchdog_limit = limit + estimates * (1008000 / 16 + 6000);
    repeat (24) @(posedge clk);
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    @(posedge s_axi_aclk);
    bus_reset_active = 1'b0;
    wait_core_ready();
    rd(REG_ID, data);
    lanes = int'(data[7:0]);
    watchdog_limit = cyc + limit + estimates * estimate_budget();
  endtask

  // ----------------------------------------------------------------------
  // End of a run
  // ----------------------------------------------------------------------

  task automatic finish_run();
    string line;
    repeat (16) @(posedge clk);
    process_events(1'b1);
    if (transitions.size() > 0 && !transitions[0].resolved)
      fail("an automatic offset change was never resolved");
    foreach (required_checks[i]) begin
      string name;
      name = required_checks[i];
      if (!tb_log::check_pass.exists(name)) tb_log::check_pass[name] = 0;
      if (!tb_log::check_fail.exists(name)) tb_log::check_fail[name] = 0;
      if (tb_log::check_fail[name] == 0 && tb_log::check_pass[name] == 0)
        fail({name, ": never evaluated in this run"});
    end
    foreach (tb_log::check_pass[name]) begin
      string padded;
      padded = name;
      while (padded.len() < 34) padded = {padded, " "};
      $display("CHECK %s %s  passed %0d  failed %0d", padded,
               (tb_log::check_fail[name] == 0 && tb_log::check_pass[name] > 0) ? "PASS" : "FAIL",
               tb_log::check_pass[name], tb_log::check_fail[name]);
    end
    foreach (figures[i]) $display("%s", figures[i]);
    $display("RUN %s: %0d errors, %0d core cycles, %0d egress groups checked, seed %0d", test_name,
             tb_log::error_count, cyc, egress_checked, seed);
    tb_log::run_over = 1'b1;
    if (tb_log::error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin : watchdog
    if (!tb_log::run_over && cyc >= watchdog_limit) begin
      fail($sformatf("watchdog: run %s did not finish within %0d core cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  `include "fsdc_tb_runs.svh"
  `include "fsdc_tb_test_mode.svh"
  `include "fsdc_tb_stress.svh"

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd20261223;
    tb_random::seed = seed;
    src_key = longint'(mix64(seed));
    case (test_name)
      "workload":   run_workload();
      "combine":    run_combine();
      "corr":       run_corr();
      "solver":     run_solver();
      "estimate":   run_estimate();
      "noise":      run_noise();
      "bus":        run_bus();
      "reset_core": run_reset_core();
      "reset_bus":  run_reset_bus();
      "reset_both": run_reset_both();
      "race":       run_race();
      "test_mode":  run_test_mode();
      "stress":     run_stress();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
