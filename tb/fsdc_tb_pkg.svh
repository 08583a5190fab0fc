// ----------------------------------------------------------------------
// fsdc_tb_pkg.svh
// Testbench register map and arithmetic helpers
// ----------------------------------------------------------------------

package fsdc_tb_pkg;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_STREAM_ENABLE   = 12'h014;
  localparam logic [11:0] REG_REF_SEL         = 12'h018;
  localparam logic [11:0] REG_SUM_SHIFT       = 12'h01C;
  localparam logic [11:0] REG_CAP_SHIFT       = 12'h020;
  localparam logic [11:0] REG_SPREAD_FRACTION = 12'h024;
  localparam logic [11:0] REG_MAX_OFFSET      = 12'h028;
  localparam logic [11:0] REG_PEAK_MIN        = 12'h02C;
  localparam logic [11:0] REG_STREAM_FLAGS    = 12'h030;
  localparam logic [11:0] REG_SNAP_GROUP      = 12'h034;
  localparam logic [11:0] REG_OFFSET0         = 12'h040;
  localparam logic [11:0] REG_PEAK0           = 12'h060;
  localparam logic [11:0] REG_STRENGTH0       = 12'h080;
  localparam logic [11:0] REG_FIT             = 12'h0A0;
  localparam logic [11:0] REG_ALIGN           = 12'h0A4;
  localparam logic [11:0] REG_EST_CYCLES      = 12'h0A8;

  localparam logic [31:0] CTRL_START      = 32'h1;
  localparam logic [31:0] CTRL_CONTINUOUS = 32'h2;
  localparam logic [31:0] CTRL_AUTO_APPLY = 32'h4;
  localparam logic [31:0] CTRL_APPLY      = 32'h8;

  localparam logic [31:0] IRQ_DONE    = 32'h1;
  localparam logic [31:0] IRQ_NO_FIT  = 32'h2;
  localparam logic [31:0] IRQ_MISSING = 32'h4;
  localparam logic [31:0] IRQ_OVERRUN = 32'h8;

  // bus responses, and the task results that are not responses
  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;
  localparam int RESP_TIMEOUT = -2;

  localparam int STREAMS  = 8;
  localparam int SNAPSHOT = 512;
  localparam int MAX_LAG  = 128;

  // strength bound for uncorrelated streams of 0.75 LSB rms at the quantizer
  localparam longint NOISE_STRENGTH_BOUND = 32768;

  function automatic logic [11:0] offset_reg(int k);
    return REG_OFFSET0 + 12'(4 * k);
  endfunction

  function automatic logic [11:0] peak_reg(int k);
    return REG_PEAK0 + 12'(4 * k);
  endfunction

  function automatic logic [11:0] strength_reg(int k);
    return REG_STRENGTH0 + 12'(4 * k);
  endfunction

  // ----------------------------------------------------------------------
  // Combining-path configuration seen by one group
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] offsets;
    logic [7:0]  mask;
    logic [1:0]  shift;
  } path_cfg_t;

  localparam int FIELD_OFFSETS = 1;
  localparam int FIELD_MASK    = 2;
  localparam int FIELD_SHIFT   = 4;

  function automatic path_cfg_t mix_cfg(path_cfg_t from, path_cfg_t to, int switched);
    path_cfg_t result;
    result.offsets = (switched & FIELD_OFFSETS) ? to.offsets : from.offsets;
    result.mask    = (switched & FIELD_MASK)    ? to.mask    : from.mask;
    result.shift   = (switched & FIELD_SHIFT)   ? to.shift   : from.shift;
    return result;
  endfunction

  function automatic int cfg_fields(path_cfg_t from, path_cfg_t to);
    int fields;
    fields = 0;
    if (from.offsets != to.offsets) fields |= FIELD_OFFSETS;
    if (from.mask != to.mask) fields |= FIELD_MASK;
    if (from.shift != to.shift) fields |= FIELD_SHIFT;
    return fields;
  endfunction

  // ----------------------------------------------------------------------
  // Arithmetic of the specification
  // ----------------------------------------------------------------------

  // rounding shift and saturation of the final sum
  function automatic logic [15:0] round_saturate(longint sum, int shift);
    longint value;
    value = sum;
    if (shift > 0) value = value + (longint'(1) <<< (shift - 1));
    value = value >>> shift;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  // 4-bit capture quantizer, CAP_SHIFT 13 to 15 act as 12
  function automatic int quantize(logic [15:0] sample, int cap_shift);
    int shift;
    int value;
    shift = (cap_shift > 12) ? 12 : cap_shift;
    value = int'($signed(sample));
    if (shift > 0) value = value + (1 << (shift - 1));
    value = value >>> shift;
    if (value > 7) value = 7;
    if (value < -7) value = -7;
    return value;
  endfunction

  function automatic int spread_width(int spread_fraction);
    return (spread_fraction * 144) >> 8;
  endfunction

  function automatic logic [15:0] clip16(longint value);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return 16'sh8000;
    return 16'(value);
  endfunction

  // ----------------------------------------------------------------------
  // Estimate length
  // ----------------------------------------------------------------------

  localparam int LAG_COUNT      = 2 * MAX_LAG + 1;
  localparam int JOBS           = 7 * LAG_COUNT;
  localparam int SOLVER_CYCLES  = 90;
  localparam int DISCARD_CYCLES = 2;

  // lane 0 of chain A, and of chain B when the pass spans two remotes
  function automatic void pass_chains(input int lanes, input int ref_stream, input int pass_index,
                                      output int chains, output int stream [2], output int lag [2]);
    int job;
    int remote;
    int index;
    job = pass_index * lanes;
    remote = job / LAG_COUNT;
    index = job % LAG_COUNT;
    stream[0] = remote + ((remote >= ref_stream) ? 1 : 0);
    lag[0] = index - MAX_LAG;
    chains = 1;
    stream[1] = 0;
    lag[1] = 0;
    if (LAG_COUNT - index < lanes && remote < 6) begin
      chains = 2;
      stream[1] = remote + 1 + ((remote + 1 >= ref_stream) ? 1 : 0);
      lag[1] = -MAX_LAG - (LAG_COUNT - index);
    end
  endfunction

  // capture words that hold samples lag .. lag + lanes - 1 of a stream
  function automatic int chain_words(input int lanes, input int stream, input int lag);
    return (((lag + stream) & 7) + lanes - 1) / 8 + 1;
  endfunction

  function automatic int last_word_distance(input int phase);
    return (phase == 0) ? 8 : phase;
  endfunction

  // Start of a pass to the start of the next. Each queue asks for two
  // words of the next pass, the chain preload takes the cycles that no
  // queue asks for from count 508 on, and one read issues a cycle.
  function automatic int pass_gap(input int lanes, input int ref_stream, input int pass_index);
    int previous_chains;
    int previous_stream [2];
    int previous_lag [2];
    int current_chains;
    int current_stream [2];
    int current_lag [2];
    int queues;
    int distance [3];
    int issued [3];
    int fills;
    int last_read;
    int cycle;
    int asking;
    pass_chains(lanes, ref_stream, pass_index - 1, previous_chains, previous_stream, previous_lag);
    pass_chains(lanes, ref_stream, pass_index, current_chains, current_stream, current_lag);
    queues = (previous_chains < current_chains) ? previous_chains + 1 : current_chains + 1;
    distance[0] = last_word_distance(ref_stream);
    for (int c = 0; c < 2; c++)
      distance[c + 1] = last_word_distance((previous_lag[c] + lanes - 1 + previous_stream[c]) & 7);
    fills = 0;
    for (int c = 0; c < current_chains; c++) fills += chain_words(lanes, current_stream[c], current_lag[c]);
    for (int q = 0; q < 3; q++) issued[q] = (q < queues) ? 0 : 2;
    last_read = 0;
    cycle = 501;
    while (fills > 0 || issued[0] < 2 || issued[1] < 2 || issued[2] < 2) begin
      asking = -1;
      for (int q = queues - 1; q >= 0; q--)
        if ((issued[q] == 0 && cycle >= 513 - distance[q]) || (issued[q] == 1 && cycle >= 513)) asking = q;
      if (asking >= 0) begin
        issued[asking]++;
        last_read = cycle;
      end else if (fills > 0 && cycle >= 509) begin
        fills--;
        last_read = cycle;
      end
      cycle++;
    end
    return (last_read + 4 > 513) ? last_read + 4 : 513;
  endfunction

  // correlation start to its hand-off to the solver
  function automatic longint correlation_cycles(input int lanes, input int ref_stream);
    int     passes;
    int     chains;
    int     stream [2];
    int     lag [2];
    longint total;
    passes = (JOBS + lanes - 1) / lanes;
    pass_chains(lanes, ref_stream, 0, chains, stream, lag);
    total = 13 + chain_words(lanes, stream[0], lag[0]);
    for (int p = 1; p < passes; p++) total += pass_gap(lanes, ref_stream, p);
    return total + 525 + 2 * (JOBS - (passes - 1) * lanes);
  endfunction

  // ----------------------------------------------------------------------
  // Pseudo-random numbers
  // ----------------------------------------------------------------------

  // splitmix64 step, also used as a hash of an index
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // uniform integer in [-amplitude, amplitude] from 32 random bits
  function automatic int uniform_signed(logic [31:0] bits, int amplitude);
    longint span;
    span = 2 * longint'(amplitude) + 1;
    return int'(longint'(bits) % span) - amplitude;
  endfunction

  // ----------------------------------------------------------------------
  // Errors and named checks
  // ----------------------------------------------------------------------

  // Class methods stay out of line in Verilator, which keeps the bench
  // small where module functions would be expanded at every call.
  class tb_log;
    static int  error_count = 0;
    static int  printed = 0;
    static bit  run_over = 1'b0;
    static int  check_pass [string];
    static int  check_fail [string];

    static function void fail(input longint cycle, input string message);
      error_count++;
      if (!run_over && printed < 80) begin
        printed++;
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    static function void check(input longint cycle, input string name, input bit ok, input string message);
      if (!check_pass.exists(name)) check_pass[name] = 0;
      if (!check_fail.exists(name)) check_fail[name] = 0;
      if (ok) begin
        check_pass[name] = check_pass[name] + 1;
      end else begin
        check_fail[name] = check_fail[name] + 1;
        fail(cycle, {name, ": ", message});
      end
    endfunction

    static function int failures(input string name);
      return check_fail.exists(name) ? check_fail[name] : 0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Random numbers, repeatable from the seed
  // ----------------------------------------------------------------------

  class tb_random;
    static longint unsigned seed = 64'd20261223;
    static longint unsigned test_counter = 0;
    static longint unsigned driver_counter = 0;

    // test decisions
    static function logic [31:0] next();
      longint unsigned value;
      test_counter++;
      value = mix64(seed ^ (test_counter * 64'hD1B5_4A32_D192_ED03));
      return value[31:0];
    endfunction

    // ingress data, kept apart so that test decisions do not shift it
    static function logic [31:0] driver();
      longint unsigned value;
      driver_counter++;
      value = mix64((seed + 64'h5851_F42D) ^ (driver_counter * 64'hA24B_AED4_963E_E407));
      return value[31:0];
    endfunction

    static function real gauss();
      real first;
      real second;
      first = (real'(driver() >> 8) + 1.0) / 16777217.0;
      second = real'(driver() >> 8) / 16777216.0;
      return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
    endfunction

    static function logic [255:0] group(input int amplitude);
      logic [255:0] data;
      for (int k = 0; k < STREAMS; k++)
        data[32*k +: 32] = {clip16(uniform_signed(next(), amplitude)), clip16(uniform_signed(next(), amplitude))};
      return data;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Accepted groups, combining-path prediction and correlation
  // ----------------------------------------------------------------------

  class tb_history;
    static logic [255:0] data [0:65535];
    static logic [7:0]   valid [0:65535];
    static longint       group_of [0:65535];
    static int           q_i [8][512];
    static int           q_q [8][512];

    static function void clear();
      for (int i = 0; i < 65536; i++) begin
        group_of[i] = -1;
        valid[i] = '0;
        data[i] = '0;
      end
    endfunction

    static function void store(input longint group, input logic [7:0] group_valid, input logic [255:0] group_data);
      int index;
      index = int'(group & 65535);
      for (int k = 0; k < STREAMS; k++)
        data[index][32*k +: 32] = group_valid[k] ? group_data[32*k +: 32] : 32'h0;
      valid[index] = group_valid;
      group_of[index] = group;
    endfunction

    static function bit present(input longint group);
      return group >= 0 && group_of[int'(group & 65535)] == group;
    endfunction

    // egress_data of a group under one configuration; ok is 0 when the
    // history no longer holds a source group
    static function logic [31:0] predict(input longint group, input path_cfg_t cfg, output bit ok);
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      ok = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        longint source;
        int     index;
        if (cfg.mask[k]) begin
          source = group - longint'(cfg.offsets[8*k +: 8]);
          if (source >= 0) begin
            index = int'(source & 65535);
            if (group_of[index] != source) begin
              ok = 1'b0;
            end else begin
              sum_i += longint'($signed(data[index][32*k+16 +: 16]));
              sum_q += longint'($signed(data[index][32*k +: 16]));
            end
          end
        end
      end
      return {round_saturate(sum_i, cfg.shift), round_saturate(sum_q, cfg.shift)};
    endfunction

    // a delayed sample of an enabled stream came from a missing one
    static function bit uses_missing_delayed(input longint group, input path_cfg_t cfg);
      for (int k = 0; k < STREAMS; k++) begin
        longint source;
        if (cfg.mask[k] && cfg.offsets[8*k +: 8] != 0) begin
          source = group - longint'(cfg.offsets[8*k +: 8]);
          if (present(source) && !valid[int'(source & 65535)][k]) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function bit load_snapshot(input longint start, input int cap_shift);
      for (int n = 0; n < SNAPSHOT; n++) begin
        int index;
        if (!present(start + n)) return 1'b0;
        index = int'((start + n) & 65535);
        for (int k = 0; k < STREAMS; k++) begin
          q_i[k][n] = quantize(data[index][32*k+16 +: 16], cap_shift);
          q_q[k][n] = quantize(data[index][32*k +: 16], cap_shift);
        end
      end
      return 1'b1;
    endfunction

    // peak lag and strength of every remote; a tie keeps the lower lag
    static function void correlate(input int ref_stream, output int peak_lag [8], output longint peak_strength [8]);
      for (int k = 0; k < STREAMS; k++) begin
        longint best;
        peak_lag[k] = 0;
        peak_strength[k] = 0;
        if (k == ref_stream) continue;
        best = -1;
        for (int lag = -MAX_LAG; lag <= MAX_LAG; lag++) begin
          int     first;
          int     last;
          longint real_part;
          longint imag_part;
          longint strength;
          first = (lag < 0) ? -lag : 0;
          last = (lag > 0) ? SNAPSHOT - 1 - lag : SNAPSHOT - 1;
          real_part = 0;
          imag_part = 0;
          for (int n = first; n <= last; n++) begin
            real_part += q_i[ref_stream][n] * q_i[k][n + lag] + q_q[ref_stream][n] * q_q[k][n + lag];
            imag_part += q_q[ref_stream][n] * q_i[k][n + lag] - q_i[ref_stream][n] * q_q[k][n + lag];
          end
          strength = real_part * real_part + imag_part * imag_part;
          if (strength > best) begin
            best = strength;
            peak_lag[k] = lag;
          end
        end
        peak_strength[k] = best;
      end
    endfunction
  endclass

endpackage
