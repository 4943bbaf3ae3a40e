module doppler_gapfill_tb;

  import gapfill_model_pkg::*;

  // RESETS AND LIMITS

  // Minimum reset lengths of the specification, section Resets.
  localparam int CORE_RESET_CYCLES = 3;          // clk_core cycles
  localparam int BF_RESET_CYCLES = 2;            // clk_bf cycles

  // No port accepts a transfer while the logic behind it is in reset: s_axis_tready is low at
  // every clk_bf edge while either reset is low, and every beat taken after a reset is kept.
  localparam int ZERO_FILL_CYCLES = 512;
  localparam int OPEN_LIMIT_CYCLES = 540;        // power-up release to s_axis_tready, 524 measured
  localparam int REFILL_LIMIT_CYCLES = 29375;
  localparam int GATE_LIMIT_CYCLES = 900;
  localparam int SPECTRUM_LIMIT_CYCLES = 256;
  localparam int REFILL_WAIT_CYCLES = 30000;

  // Commits of consecutive gates follow the measured schedule of the specification: 761 cycles
  // from start to commit done and 2 to the next start. Seen at s_axis, a commit time is known to
  // one clk_bf period, so an interval may read up to 3 cycles long.
  localparam int GATE_SCHEDULE_CYCLES = 763;
  localparam int SCHEDULE_MARGIN_CYCLES = 3;

  // Second beamformer resets are stepped this far apart across the release of the first one, and
  // the input must open again within the limit (the specification measures 17 cycles).
  localparam int RELEASE_STEPS = 48;
  localparam real RELEASE_STEP_NS = 4.0;
  localparam int REOPEN_LIMIT_CYCLES = 40;

  // Core resets are stepped across the release of a beamformer reset in finer steps, since only
  // about 20 ns of it lie between the read side lowering its request and the write side opening.
  localparam int CORE_RELEASE_STEPS = 48;
  localparam real CORE_RELEASE_STEP_NS = 3.0;

  // A burst of the race run starts this many cycles after the first bin of the gate two places
  // before the one read, stepped through its window read from gate to gate of one memory.
  int BURST_DELAY_CYCLES = 170;
  int BURST_STEP_CYCLES = 3;

  // A sample accepted this close before a line start may still be on its way to the first windows.
  localparam real RACE_NS = 1000.0;

  // A packet accepted this long ago has been decoded, unless a refill holds it.
  localparam real SETTLE_NS = 400.0;

  // Line starts and configuration writes keep this far from the end of a line.
  localparam real GUARD_NS = 2000.0;

  localparam int DEPTH = 96;                      // ring versions kept per gate

  localparam int VERSION_RESET = 0;
  localparam int VERSION_SAMPLE = 1;
  localparam int VERSION_COMMIT = 2;

  localparam real TWO_PI = 6.28318530717958647692;

  // PORTS

  logic        clk_core;
  logic        clk_bf;
  logic        rst_core_n;
  logic        rst_bf_n;
  logic [31:0] s_axis_tdata;
  logic [9:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic        test_mode;
  logic [43:0] scan_in;
  logic [43:0] scan_out;

  doppler_gapfill dut (
    .clk_core      (clk_core),
    .clk_bf        (clk_bf),
    .rst_core_n    (rst_core_n),
    .rst_bf_n      (rst_bf_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE

  string test_name = "workload";
  string domain_name = "core";
  longint unsigned rng_state = 0;
  real core_period_ns = 8.51;
  real bf_period_ns = 12.5;
  real bf_phase_ns = 0.0;
  longint core_cycle = 0;
  int errors = 0;
  int checked_gates = 0;
  int expected_checks = 0;
  int completed_lines = 0;
  int expected_lines = 0;
  bit started = 0;
  real power_up_ns;

  // RANDOM NUMBERS

  function automatic longint unsigned next_random();
    longint unsigned z;
    rng_state += 64'h9e3779b97f4a7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic real gaussian();
    real u1;
    u1 = uniform();
    if (u1 < 1.0e-12) u1 = 1.0e-12;
    return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * uniform());
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // ERRORS

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at %.1f ns, cycle %0d, run %s: %s", now_ns(), core_cycle, test_name, message);
  endfunction

  // GATE SIGNALS

  localparam int SIGNAL_BAND = 0;
  localparam int SIGNAL_TONE = 1;
  localparam int SIGNAL_FIVE_SIX = 2;
  localparam int SIGNAL_ZERO = 3;
  localparam int SIGNAL_EIGHT_TONES = 4;
  localparam int SIGNAL_STEP = 5;
  localparam int SIGNAL_CONSTANT = 6;
  localparam int SIGNAL_ALTERNATE = 7;
  localparam int SIGNAL_NOISE = 8;
  localparam int SIGNAL_TONES = 9;

  int signal_kind[128];
  real signal_frequency[128][6];
  real signal_amplitude[128][6];
  real signal_phase[128][6];
  real signal_level[128];
  int pulse_count[128];

  function automatic void set_band(int gate, real center, real width, real rms);
    real total;
    signal_kind[gate] = SIGNAL_BAND;
    total = 0.0;
    for (int tone = 0; tone < 6; tone++) begin
      signal_frequency[gate][tone] = center + width * gaussian();
      signal_amplitude[gate][tone] = 0.3 + uniform();
      signal_phase[gate][tone] = TWO_PI * uniform();
      total += signal_amplitude[gate][tone] ** 2;
    end
    for (int tone = 0; tone < 6; tone++) signal_amplitude[gate][tone] *= rms / $sqrt(total);
    signal_level[gate] = rms * 0.02;
  endfunction

  function automatic void set_signal(int gate, int kind, real frequency, real level);
    signal_kind[gate] = kind;
    signal_frequency[gate][0] = frequency;
    signal_phase[gate][0] = TWO_PI * uniform();
    signal_level[gate] = level;
  endfunction

  // A step from (level_i, level_q) to its negative at pulse 48.
  function automatic void set_step(int gate, real level_i, real level_q);
    signal_kind[gate] = SIGNAL_STEP;
    signal_amplitude[gate][0] = level_i;
    signal_amplitude[gate][1] = level_q;
  endfunction

  // Up to six tones on bins of the 64-point FFT, counted from pulse 32, without noise. Each
  // tone is given as its bin, its amplitude and its phase.
  function automatic void set_tones(int gate, real tones[18]);
    signal_kind[gate] = SIGNAL_TONES;
    for (int tone = 0; tone < 6; tone++) begin
      signal_frequency[gate][tone] = tones[3 * tone] / 64.0;
      signal_amplitude[gate][tone] = tones[3 * tone + 1];
      signal_phase[gate][tone] = tones[3 * tone + 2];
    end
  endfunction

  function automatic cplx_t gate_value(int gate, int n);
    cplx_t v;
    real re;
    real im;
    v = '{0, 0};
    case (signal_kind[gate])
      SIGNAL_BAND: begin
        re = signal_level[gate] * gaussian();
        im = signal_level[gate] * gaussian();
        for (int tone = 0; tone < 6; tone++) begin
          re += signal_amplitude[gate][tone] * $cos(TWO_PI * signal_frequency[gate][tone] * n + signal_phase[gate][tone]);
          im += signal_amplitude[gate][tone] * $sin(TWO_PI * signal_frequency[gate][tone] * n + signal_phase[gate][tone]);
        end
        v = '{sat16(longint'(round_real(re))), sat16(longint'(round_real(im)))};
      end
      SIGNAL_TONE: begin
        re = signal_level[gate] * $cos(TWO_PI * signal_frequency[gate][0] * n + signal_phase[gate][0]);
        im = signal_level[gate] * $sin(TWO_PI * signal_frequency[gate][0] * n + signal_phase[gate][0]);
        v = '{sat16(longint'(round_real(re))), sat16(longint'(round_real(im)))};
      end
      SIGNAL_FIVE_SIX: v = (n % 2) ? '{6, 5} : '{5, 6};
      SIGNAL_EIGHT_TONES: begin
        // at a spacing of 0.03 and no turn, the gate of the model sweep in pulses 32 to 63
        re = 0.0;
        im = 0.0;
        for (int tone = 0; tone < 8; tone++) begin
          re += 1500.0 * $cos(TWO_PI * ((tone - 3.5) * signal_frequency[gate][0] * (n - 32) + 0.37 * tone * tone) + signal_phase[gate][0]);
          im += 1500.0 * $sin(TWO_PI * ((tone - 3.5) * signal_frequency[gate][0] * (n - 32) + 0.37 * tone * tone) + signal_phase[gate][0]);
        end
        v = '{round_real(re), round_real(im)};
      end
      SIGNAL_STEP: begin
        v = '{round_real(signal_amplitude[gate][0]), round_real(signal_amplitude[gate][1])};
        if (n >= 48) v = '{-v.i, -v.q};
      end
      SIGNAL_TONES: begin
        re = 0.0;
        im = 0.0;
        for (int tone = 0; tone < 6; tone++) begin
          re += signal_amplitude[gate][tone] * $cos(TWO_PI * signal_frequency[gate][tone] * (n - 32) + signal_phase[gate][tone]);
          im += signal_amplitude[gate][tone] * $sin(TWO_PI * signal_frequency[gate][tone] * (n - 32) + signal_phase[gate][tone]);
        end
        v = '{sat16(longint'(round_real(re))), sat16(longint'(round_real(im)))};
      end
      SIGNAL_CONSTANT: v = (signal_level[gate] > 0.0) ? '{32767, 32767} : '{-32768, -32768};
      SIGNAL_ALTERNATE: v = (n % 2) ? '{-32768, 32767} : '{32767, -32768};
      SIGNAL_NOISE: begin
        v.i = sat16(longint'(round_real(signal_level[gate] * 0.70710678 * gaussian())));
        v.q = sat16(longint'(round_real(signal_level[gate] * 0.70710678 * gaussian())));
      end
      default: v = '{0, 0};
    endcase
    return v;
  endfunction

  // RING MODEL

  // Every change of a gate's ring is kept as a version, so that a window read at an unseen
  // time can be matched against each state the gate held during the line.
  cplx_t ring_store[128][DEPTH][64];
  int pointer_store[128][DEPTH];
  int kind_store[128][DEPTH];
  longint index_store[128][DEPTH];
  real time_store[128][DEPTH];
  real settled_store[128][DEPTH];                 // time by which a refill commit must have happened
  bit optional_store[128][DEPTH];
  int version_first[128];
  int version_last[128];

  // registers in stream order
  bit window_en_reg;
  int log_offset_reg;
  int fill_limit_reg;

  longint stream_index;
  real last_gap_ns;
  int refills_modelled;
  real refill_deadline_ns;

  function automatic int slot(int version);
    return version % DEPTH;
  endfunction

  function automatic void reset_model();
    for (int gate = 0; gate < 128; gate++) begin
      version_first[gate] = 0;
      version_last[gate] = 0;
      for (int n = 0; n < 64; n++) ring_store[gate][0][n] = '{0, 0};
      pointer_store[gate][0] = 0;
      kind_store[gate][0] = VERSION_RESET;
      index_store[gate][0] = stream_index;
      time_store[gate][0] = now_ns();
      settled_store[gate][0] = now_ns();
      optional_store[gate][0] = 0;
    end
    window_en_reg = 1;
    log_offset_reg = 0;
    fill_limit_reg = 32;
    last_gap_ns = -1.0e12;
    refill_deadline_ns = -1.0e12;
  endfunction

  function automatic int new_version(int gate, int kind, longint index, real time_ns);
    int from;
    int to;
    if (optional_store[gate][slot(version_last[gate])])
      fail($sformatf("testbench stimulus: gate %0d changed while an earlier sample of it is unresolved", gate));
    if (lines.size() == 0) version_first[gate] = lowest_version(gate, index, time_ns);
    if (version_last[gate] + 1 - version_first[gate] >= DEPTH) begin
      fail($sformatf("testbench limit: more than %0d ring versions of gate %0d pending", DEPTH, gate));
      version_first[gate]++;
    end
    from = slot(version_last[gate]);
    version_last[gate]++;
    to = slot(version_last[gate]);
    ring_store[gate][to] = ring_store[gate][from];
    pointer_store[gate][to] = pointer_store[gate][from];
    kind_store[gate][to] = kind;
    index_store[gate][to] = index;
    time_store[gate][to] = time_ns;
    settled_store[gate][to] = time_ns;
    optional_store[gate][to] = 0;
    return to;
  endfunction

  function automatic void model_sample(int gate, cplx_t value, longint index, real time_ns);
    int to;
    to = new_version(gate, VERSION_SAMPLE, index, time_ns);
    ring_store[gate][to][pointer_store[gate][to]] = value;
    pointer_store[gate][to] = (pointer_store[gate][to] + 1) % 64;
  endfunction

  // A gap start waits for the refill before it, and a refill ends within the throughput limit of
  // the specification, so a line after that time must see the predictions.
  function automatic void model_refill(int fill, longint index, real time_ns);
    cplx_t ring[64];
    int pointer;
    int to;
    refill_deadline_ns = ((time_ns > refill_deadline_ns) ? time_ns : refill_deadline_ns)
                       + (REFILL_LIMIT_CYCLES + 500) * core_period_ns;
    for (int gate = 0; gate < 128; gate++) begin
      to = new_version(gate, VERSION_COMMIT, index, time_ns);
      settled_store[gate][to] = refill_deadline_ns;
      ring = ring_store[gate][to];
      pointer = pointer_store[gate][to];
      refill_ring(ring, pointer, fill);
      ring_store[gate][to] = ring;
      pointer_store[gate][to] = pointer;
    end
    refills_modelled++;
  endfunction

  // Oldest version a window read can still see for a line that starts at the given packet.
  function automatic int lowest_version(int gate, longint start_index, real start_ns);
    int low;
    low = version_first[gate];
    for (int version = version_last[gate]; version > version_first[gate]; version--) begin
      if (kind_store[gate][slot(version)] == VERSION_RESET ||
          (kind_store[gate][slot(version)] == VERSION_COMMIT && settled_store[gate][slot(version)] < start_ns)) begin
        low = version;
        break;
      end
      if (kind_store[gate][slot(version)] == VERSION_SAMPLE && index_store[gate][slot(version)] < start_index) begin
        low = version;
        if (optional_store[gate][slot(version)] || (gate < 4 && time_store[gate][slot(version)] > start_ns - RACE_NS)) low = version - 1;
        break;
      end
    end
    if (low < version_first[gate]) low = version_first[gate];
    return low;
  endfunction

  // LINES

  typedef struct {
    longint start_index;
    real start_ns;
    bit window_en;
    int log_offset;
  } line_t;

  line_t lines[$];
  int beat_count;
  int line_checks;
  real first_bin_ns[128];
  longint first_bin_cycle[128];
  int gate_bins[64];
  real last_merge_ns;
  real last_config_ns;
  int matched_kind_count[4];

  function automatic void line_start_packet(longint index);
    line_t line;
    line.start_index = index;
    line.start_ns = now_ns();
    line.window_en = window_en_reg;
    line.log_offset = log_offset_reg;
    if (lines.size() == 0) begin
      lines.push_back(line);
      beat_count = 0;
      line_checks = 0;
    end else if (lines.size() == 1) begin
      lines.push_back(line);
    end else begin
      last_merge_ns = now_ns();
    end
  endfunction

  // Window of a version, read from the pointer of the same or the previous version.
  function automatic void window_of(int gate, int version, int pointer_version, output cplx_t s[64]);
    for (int n = 0; n < 64; n++)
      s[n] = ring_store[gate][slot(version)][(pointer_store[gate][slot(pointer_version)] + n) % 64];
  endfunction

  function automatic void check_gate(int gate);
    int low;
    int high;
    cplx_t s[64];
    int expected[64];
    int best_differ;
    int best_first;
    int best_expected;
    int differ;
    int first;
    int matched;
    int matched_version;
    string kinds;

    low = lowest_version(gate, lines[0].start_index, lines[0].start_ns);
    high = low;
    while (high < version_last[gate] && time_store[gate][slot(high + 1)] < first_bin_ns[gate]) high++;

    matched = -1;
    matched_version = -1;
    best_differ = 65;
    best_first = 0;
    best_expected = 0;
    for (int version = low; version <= high && matched < 0; version++) begin
      for (int mixed = 0; mixed < 2 && matched < 0; mixed++) begin
        if (mixed == 1 && (version == low || kind_store[gate][slot(version)] != VERSION_SAMPLE)) continue;
        window_of(gate, version, (mixed == 1) ? version - 1 : version, s);
        spectrum(s, lines[0].window_en, lines[0].log_offset, expected);
        differ = 0;
        first = -1;
        for (int k = 0; k < 64; k++) begin
          if (expected[k] != gate_bins[k]) begin
            differ++;
            if (first < 0) first = k;
          end
        end
        if (differ == 0) begin
          matched = mixed;
          matched_version = version;
        end else if (differ < best_differ) begin
          best_differ = differ;
          best_first = first;
          best_expected = expected[first];
        end
      end
    end

    if (matched < 0) begin
      kinds = "";
      for (int version = low; version <= high; version++)
        kinds = {kinds, (kind_store[gate][slot(version)] == VERSION_SAMPLE) ? "S" :
                        (kind_store[gate][slot(version)] == VERSION_COMMIT) ? "C" : "R"};
      fail($sformatf("line %0d gate %0d (first bin at cycle %0d): no allowed window state matches, %0d of %0d ring states and their sample races tried (%s), closest differs in %0d of 64 bins, first bin %0d expected %0d seen %0d; rule: Interface, History ring and Requests that meet; Specification, Numerics",
                     completed_lines, gate, first_bin_cycle[gate], high - low + 1, version_last[gate] - version_first[gate] + 1,
                     kinds, best_differ, best_first, best_expected, gate_bins[best_first]));
      diagnose(gate, low, high);
      return;
    end

    checked_gates++;
    line_checks++;
    if (matched == 1) matched_kind_count[3]++;
    else matched_kind_count[kind_store[gate][slot(matched_version)]]++;

    // an unresolved sample of a beamformer reset is settled by this match
    if (optional_store[gate][slot(version_last[gate])] && lines[0].start_ns > time_store[gate][slot(version_last[gate])] + 4.0 * SETTLE_NS) begin
      resolve_optional(gate, matched_version == version_last[gate]);
    end

    // drop versions that no later line can see
    if (lines.size() == 1) begin
      while (version_first[gate] < low) version_first[gate]++;
    end
  endfunction

  // Says which state, of any kept, the wrong window came from.
  function automatic void diagnose(int gate, int low, int high);
    cplx_t s[64];
    int expected[64];
    bit same;
    for (int version = version_first[gate]; version <= version_last[gate]; version++) begin
      window_of(gate, version, version, s);
      spectrum(s, lines[0].window_en, lines[0].log_offset, expected);
      same = 1;
      for (int k = 0; k < 64; k++) same &= (expected[k] == gate_bins[k]);
      if (same) begin
        $display("  gate %0d matches version %0d (%s of stream packet %0d), outside the allowed %0d..%0d", gate, version,
                 (kind_store[gate][slot(version)] == VERSION_COMMIT) ? "refill commit" : "sample",
                 index_store[gate][slot(version)], low, high);
        return;
      end
    end
    window_of(gate, high, high, s);
    spectrum(s, !lines[0].window_en, lines[0].log_offset, expected);
    same = 1;
    for (int k = 0; k < 64; k++) same &= (expected[k] == gate_bins[k]);
    if (same) begin
      $display("  gate %0d matches the newest state with WINDOW_EN inverted", gate);
      return;
    end
    $display("  gate %0d bins seen: %0d %0d %0d %0d ... %0d", gate, gate_bins[0], gate_bins[1], gate_bins[2], gate_bins[3], gate_bins[63]);
  endfunction

  function automatic void take_bin(int value, bit last);
    int gate;
    int bin;
    if (lines.size() == 0) begin
      fail($sformatf("bin %0h sent with no line started", value));
      return;
    end
    gate = beat_count / 64;
    bin = beat_count % 64;
    if (bin == 0) begin
      first_bin_ns[gate] = now_ns();
      first_bin_cycle[gate] = core_cycle;
    end
    gate_bins[bin] = value;
    if (last != (beat_count == 128 * 64 - 1))
      fail($sformatf("m_axis_tlast is %0d on gate %0d bin %0d", last, gate, bin));
    if (bin == 63) check_gate(gate);
    beat_count++;

    if (beat_count == 128 * 64) begin
      completed_lines++;
      void'(lines.pop_front());
      beat_count = 0;
      line_checks = 0;
      if (lines.size() > 0) begin
        if (now_ns() - last_config_ns < GUARD_NS || now_ns() - last_merge_ns < GUARD_NS)
          fail("testbench stimulus: configuration write or line start too near the end of a line");
        lines[0].window_en = window_en_reg;
        lines[0].log_offset = log_offset_reg;
        lines[0].start_ns = now_ns();
      end
    end
  endfunction

  // BEAMFORMER RESET OUTCOMES

  int group_members[$];
  int group_landed[$];
  int group_id[$];
  int lost_samples;
  int landed_samples;

  function automatic void resolve_optional(int gate, bit landed);
    int version;
    version = version_last[gate];
    for (int member = 0; member < group_members.size(); member++) begin
      if (group_members[member] == gate && group_landed[member] < 0) group_landed[member] = landed;
    end
    optional_store[gate][slot(version)] = 0;
    if (landed) begin
      landed_samples++;
    end else begin
      version_last[gate]--;
      lost_samples++;
    end
  endfunction

  // The packets lost to a beamformer reset are the newest ones, so the landed samples of one
  // reset must come before every lost one.
  function automatic void check_prefix();
    bit seen_lost;
    for (int member = 0; member < group_members.size(); member++) begin
      if (group_landed[member] < 0) begin
        fail($sformatf("sample for gate %0d of beamformer reset %0d never resolved", group_members[member], group_id[member]));
        continue;
      end
      if (member == 0 || group_id[member] != group_id[member - 1]) seen_lost = 0;
      if (group_landed[member] == 1 && seen_lost)
        fail($sformatf("beamformer reset %0d: sample for gate %0d landed after an earlier sample was lost", group_id[member], group_members[member]));
      if (group_landed[member] == 0) seen_lost = 1;
    end
    group_members.delete();
    group_landed.delete();
    group_id.delete();
  endfunction

  // STREAM DRIVER

  typedef struct {
    logic [2:0]  kind;
    logic [6:0]  field;
    logic [31:0] data;
  } packet_t;

  typedef struct {
    longint index;
    real accept_ns;
    int kind;
    int gate;
  } record_t;

  packet_t send_queue[$];
  packet_t presented;
  bit beat_presented = 0;
  int idle_percent = 0;
  record_t recent[$];
  real accept_ns_log[$];
  bit core_in_reset = 0;
  real core_fall_ns = -1.0e12;
  real core_release_ns = -1.0e12;
  bit first_accept_checked = 1;
  int lost_in_core_reset = 0;

  function automatic packet_t make_packet(int kind, int field, logic [31:0] data);
    packet_t packet;
    packet.kind = kind[2:0];
    packet.field = field[6:0];
    packet.data = data;
    return packet;
  endfunction

  function automatic void send(int kind, int field, logic [31:0] data);
    send_queue.push_back(make_packet(kind, field, data));
  endfunction

  function automatic void send_sample(int gate, cplx_t value);
    send(0, gate, {value.i[15:0], value.q[15:0]});
  endfunction

  function automatic void send_pulse();
    for (int gate = 0; gate < 128; gate++) begin
      send_sample(gate, gate_value(gate, pulse_count[gate]));
      pulse_count[gate]++;
    end
  endfunction

  function automatic void accept_packet(packet_t packet);
    record_t record;
    cplx_t value;
    int fill;
    stream_index++;
    accept_ns_log.push_back(now_ns());
    record.index = stream_index;
    record.accept_ns = now_ns();
    record.kind = packet.kind;
    record.gate = packet.field;
    recent.push_back(record);
    if (recent.size() > 96) void'(recent.pop_front());

    if (core_in_reset) begin
      lost_in_core_reset++;
      return;
    end
    if (!first_accept_checked) begin
      first_accept_checked = 1;
      if (now_ns() - core_release_ns < ZERO_FILL_CYCLES * core_period_ns)
        fail($sformatf("s_axis accepted a beat %.0f ns after the core reset ended, before the %0d-cycle zero-fill",
                       now_ns() - core_release_ns, ZERO_FILL_CYCLES));
    end

    case (packet.kind)
      0: begin
        value.i = $signed(packet.data[31:16]);
        value.q = $signed(packet.data[15:0]);
        model_sample(packet.field, value, stream_index, now_ns());
      end
      1: begin
        last_gap_ns = now_ns();
        fill = fill_count(packet.data[7:0], fill_limit_reg);
        if (fill > 0) model_refill(fill, stream_index, now_ns());
      end
      2: begin
        if (packet.field < 2) last_config_ns = now_ns();
        case (packet.field)
          0: window_en_reg = packet.data[0];
          1: log_offset_reg = packet.data[15:0];
          2: fill_limit_reg = packet.data[5:0];
          default: ;
        endcase
      end
      3: line_start_packet(stream_index);
      default: ;
    endcase
  endfunction

  always @(posedge clk_bf) begin
    if (started) begin
      if (!rst_bf_n && s_axis_tready) fail("s_axis_tready high while rst_bf_n is asserted");
      if (!rst_core_n && now_ns() > core_fall_ns && s_axis_tready) fail("s_axis_tready high while rst_core_n is asserted");
    end
    if (beat_presented && s_axis_tready && started) begin
      accept_packet(presented);
      beat_presented = 0;
    end
    if (!beat_presented && send_queue.size() > 0 && random_below(100) >= idle_percent) begin
      presented = send_queue.pop_front();
      beat_presented = 1;
    end
    s_axis_tvalid <= beat_presented;
    s_axis_tlast <= next_random() & 1;
    if (beat_presented) begin
      s_axis_tdata <= presented.data;
      s_axis_tuser <= {presented.kind, presented.field};
    end else begin
      s_axis_tdata <= next_random();
      s_axis_tuser <= next_random();
    end
  end

  // SPECTRUM MONITOR

  int ready_percent = 100;
  int stall_cycles = 0;
  bit previous_stalled = 0;
  logic [15:0] previous_data = 0;
  logic previous_last = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (started) begin
      if (!rst_core_n && m_axis_tvalid) fail("m_axis_tvalid high while rst_core_n is asserted");
      if (previous_stalled && rst_core_n) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped before its beat was taken");
        else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
          fail("m_axis payload changed while stalled");
      end
      if (m_axis_tvalid && m_axis_tready && rst_core_n) take_bin(m_axis_tdata, m_axis_tlast);
      previous_stalled = m_axis_tvalid && !m_axis_tready && rst_core_n;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;
    end

    if (stall_cycles > 0) begin
      stall_cycles--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (random_below(100) < ready_percent);
    end
  end

  // WAITS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || beat_presented) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("input stream stalled: %0d packets not accepted", send_queue.size() + beat_presented));
  endtask

  task automatic wait_lines(int limit_cycles = 80000);
    int waited;
    waited = 0;
    while (lines.size() > 0 && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("line not finished after %0d cycles, %0d beats of it seen", limit_cycles, beat_count));
  endtask

  task automatic wait_gates(int gates, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (lines.size() > 0 && beat_count < gates * 64 && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("only %0d beats of a line seen after %0d cycles", beat_count, limit_cycles));
  endtask

  task automatic run_line();
    send(3, random_below(128), next_random());
    expected_lines++;
    expected_checks += 128;
    wait_sent();
    wait_lines();
  endtask

  // RESETS

  function automatic real core_reset_ns();
    return CORE_RESET_CYCLES * core_period_ns;
  endfunction

  function automatic real bf_reset_ns();
    return BF_RESET_CYCLES * bf_period_ns;
  endfunction

  function automatic real both_reset_ns();
    return (core_reset_ns() > bf_reset_ns()) ? core_reset_ns() : bf_reset_ns();
  endfunction

  // A line cut off by a core reset has no expected length, so its gates checked so far count as expected.
  function automatic void abort_lines();
    if (lines.size() > 0) expected_checks += line_checks;
    line_checks = 0;
    lines.delete();
  endfunction

  task automatic core_reset(real length_ns);
    rst_core_n = 1'b0;
    core_fall_ns = now_ns();
    core_in_reset = 1;
    abort_lines();
    beat_count = 0;
    reset_model();
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
    core_release_ns = now_ns();
    core_in_reset = 0;
    first_accept_checked = 0;
  endtask

  task automatic both_resets(real length_ns);
    rst_bf_n = 1'b0;
    rst_core_n = 1'b0;
    core_fall_ns = now_ns();
    core_in_reset = 1;
    abort_lines();
    beat_count = 0;
    reset_model();
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
    rst_bf_n = 1'b1;
    core_release_ns = now_ns();
    core_in_reset = 0;
    first_accept_checked = 0;
  endtask

  // Samples that may still sit in the FIFO at a beamformer reset become optional versions.
  task automatic bf_reset(real length_ns, int group);
    real reset_ns;
    int version;
    int gate;
    reset_ns = now_ns();
    rst_bf_n = 1'b0;
    foreach (recent[member]) begin
      if (recent[member].accept_ns > reset_ns - SETTLE_NS ||
          (recent[member].accept_ns > last_gap_ns && reset_ns - last_gap_ns < REFILL_WAIT_CYCLES * core_period_ns)) begin
        if (recent[member].kind == 0) begin
          gate = recent[member].gate;
          version = version_last[gate];
          if (kind_store[gate][slot(version)] != VERSION_SAMPLE || index_store[gate][slot(version)] != recent[member].index) begin
            fail($sformatf("testbench stimulus: gate %0d has a second sample in flight at a beamformer reset", gate));
          end else if (!optional_store[gate][slot(version)]) begin
            optional_store[gate][slot(version)] = 1;
            group_members.push_back(gate);
            group_landed.push_back(-1);
            group_id.push_back(group);
          end
        end else if (recent[member].kind < 4) begin
          fail("testbench stimulus: a packet other than a sample in flight at a beamformer reset");
        end
      end
    end
    #(length_ns * 1ns);
    rst_bf_n = 1'b1;
  endtask

  // HISTORY SET-UP

  function automatic void band_gates(int first, int count, real low_width, real high_width);
    for (int gate = first; gate < first + count; gate++)
      set_band(gate, uniform() - 0.5, low_width + (high_width - low_width) * uniform(), 400.0 + 8000.0 * uniform());
  endfunction

  task automatic fill_history(int pulses);
    for (int pulse = 0; pulse < pulses; pulse++) send_pulse();
    wait_sent();
  endtask

  // WORKLOAD

  task automatic run_workload();
    int capacity;
    real gap_ns;
    real last_pregap_ns;
    real commit_ns[128];
    real longest;
    real interval;
    real longest_spectrum;
    int base;

    band_gates(0, 43, 0.005, 0.02);
    band_gates(43, 43, 0.03, 0.08);
    band_gates(86, 42, 0.1, 0.25);
    ready_percent = 100;
    idle_percent = 0;
    fill_history(64);
    wait_cycles(100);
    $display("FIGURE workload_start_ns %0d", longint'(now_ns()));

    // gap start with a nonzero gate field, then one sample per gate at once
    last_pregap_ns = accept_ns_log[accept_ns_log.size() - 1];
    base = accept_ns_log.size();
    send(1, 7'h55, 32);
    send_pulse();
    for (int filler = 0; filler < 48; filler++) send(4 + random_below(4), random_below(128), next_random());
    send(3, 7'h2a, 0);
    expected_lines++;
    expected_checks += 128;
    wait_sent(60000);
    if (accept_ns_log.size() < base + 1 + 128 + 48 + 1) begin
      fail("workload stream not taken, no figures");
      return;
    end

    // The FIFO fills behind the held sample of gate 0, so each later acceptance marks the decode
    // of the sample that many places ahead of it.
    gap_ns = accept_ns_log[base];
    capacity = 0;
    while (capacity < 127 && accept_ns_log[base + 2 + capacity] - accept_ns_log[base + 1 + capacity] < 2.5 * bf_period_ns) capacity++;
    capacity++;
    for (int gate = 0; gate < 128; gate++) commit_ns[gate] = accept_ns_log[base + 1 + gate + capacity];
    longest = commit_ns[0] - gap_ns;
    for (int gate = 1; gate < 32; gate++) begin
      interval = commit_ns[gate] - commit_ns[gate - 1];
      if (interval > longest) longest = interval;
      if (interval > (GATE_SCHEDULE_CYCLES + SCHEDULE_MARGIN_CYCLES) * core_period_ns)
        fail($sformatf("gate %0d committed %0d cycles after gate %0d, schedule %0d; rule: Specification, Timing at the partition ports",
                       gate, int'($ceil(interval / core_period_ns)), gate - 1, GATE_SCHEDULE_CYCLES));
    end
    $display("INFO FIFO holds %0d beats behind a held sample", capacity);
    $display("FIGURE refill_cycles %0d", int'($ceil(longest / core_period_ns)));
    if (longest > GATE_LIMIT_CYCLES * core_period_ns)
      fail($sformatf("refill of one gate took %0d cycles, limit %0d; rule: Specification, Throughput",
                     int'($ceil(longest / core_period_ns)), GATE_LIMIT_CYCLES));
    $display("INFO all 128 gates committed %0d cycles after the last pre-gap sample",
             int'($ceil((commit_ns[127] - last_pregap_ns) / core_period_ns)));
    if (commit_ns[127] - last_pregap_ns > REFILL_LIMIT_CYCLES * core_period_ns)
      fail($sformatf("refill of all 128 gates took %0d cycles after the last pre-gap sample, limit %0d",
                     int'($ceil((commit_ns[127] - last_pregap_ns) / core_period_ns)), REFILL_LIMIT_CYCLES));

    wait_lines();
    if (completed_lines != 1) return;
    longest_spectrum = 0.0;
    for (int gate = 1; gate < 128; gate++)
      if (first_bin_ns[gate] - first_bin_ns[gate - 1] > longest_spectrum) longest_spectrum = first_bin_ns[gate] - first_bin_ns[gate - 1];
    $display("FIGURE spectrum_cycles %0d", int'($ceil(longest_spectrum / core_period_ns - 0.01)));
    if (longest_spectrum > SPECTRUM_LIMIT_CYCLES * core_period_ns + 0.1)
      fail($sformatf("spectrum of one gate took %0d cycles, limit %0d", int'($ceil(longest_spectrum / core_period_ns - 0.01)), SPECTRUM_LIMIT_CYCLES));
    $display("FIGURE workload_end_ns %0d", longint'(now_ns()));
  endtask

  // RESET RUNS

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_BF = 1;
  localparam int DOMAIN_BOTH = 2;

  // The reset falls at one of the given steps through a transfer: one clk_bf cycle to take the
  // beat and four clk_core cycles to pass its pointer across.
  task automatic reset_step(int step, int steps, int domain, int group, int accepts);
    real offset_ns;
    longint target;
    offset_ns = (bf_period_ns + 4.0 * core_period_ns) * step / steps;
    target = stream_index + accepts;
    wait (stream_index >= target);
    #(offset_ns * 1ns);
    case (domain)
      DOMAIN_CORE: core_reset(core_reset_ns());
      DOMAIN_BF: bf_reset(bf_reset_ns(), group);
      default: both_resets(both_reset_ns());
    endcase
  endtask

  // A core reset alone with the input idle and the FIFO empty, at a given phase of clk_bf.
  task automatic idle_core_reset(real offset_ns);
    wait_sent();
    #(SETTLE_NS * 1ns);
    @(negedge clk_bf);
    #(offset_ns * 1ns);
    if (s_axis_tready !== 1'b1) begin
      fail("testbench set-up: s_axis_tready low before an idle core reset");
      return;
    end
    core_reset(core_reset_ns());
    repeat (4) @(posedge clk_bf);
  endtask

  // A core reset that falls during the release of a beamformer reset must start a new flush, which
  // then waits for the zero-fill. One sample is offered at once after each pair.
  task automatic release_core_resets();
    real taken_ns;
    int gate;
    int cycles;
    int fewest;
    int most;
    fewest = 1 << 30;
    most = 0;
    for (int step = 0; step < CORE_RELEASE_STEPS; step++) begin
      wait_sent();
      #(SETTLE_NS * 1ns);
      bf_reset(bf_reset_ns(), 200 + step);
      #(step * CORE_RELEASE_STEP_NS * 1ns);
      core_reset(core_reset_ns());
      gate = random_below(128);
      send_sample(gate, gate_value(gate, pulse_count[gate]++));
      wait_sent();
      taken_ns = accept_ns_log[accept_ns_log.size() - 1];
      cycles = int'($ceil((taken_ns - core_release_ns) / core_period_ns));
      if (cycles < fewest) fewest = cycles;
      if (cycles > most) most = cycles;
      if (cycles > OPEN_LIMIT_CYCLES)
        fail($sformatf("s_axis took its first beat %0d cycles after a core reset that fell %.0f ns into the release of a beamformer reset, limit %0d",
                       cycles, step * CORE_RELEASE_STEP_NS, OPEN_LIMIT_CYCLES));
    end
    $display("INFO core resets across a beamformer release: first beat %0d to %0d cycles after the core reset", fewest, most);
  endtask

  task automatic run_core_resets(int domain);
    band_gates(0, 128, 0.01, 0.1);
    idle_percent = 20;
    ready_percent = 80;
    fill_history(4);

    if (domain == DOMAIN_CORE) begin
      for (int step = 0; step < 4; step++) begin
        idle_core_reset(bf_period_ns * (step + 0.5) / 4.0);
        wait_cycles(ZERO_FILL_CYCLES + 100);
        fill_history(1);
      end
      release_core_resets();
      fill_history(4);
    end

    for (int step = 0; step < 24; step++) begin
      // a start state with traffic, a line and sometimes a refill or changed registers
      ready_percent = 40 + random_below(60);
      if (step % 6 == 2) send(1, random_below(128), 32);
      if (step % 6 == 4) begin
        send(2, 0, 0);
        send(2, 1, 20000);
        send(2, 2, 3);
      end
      send(3, random_below(128), 0);
      send_pulse();
      reset_step(step, 24, domain, step, 2 + random_below(100));

      // the rest of the pulse follows the reset, then gates 0 and 1 are read back
      wait_sent();
      ready_percent = 100;
      send_sample(0, gate_value(0, pulse_count[0]++));
      send_sample(1, gate_value(1, pulse_count[1]++));
      send(3, 0, 0);
      wait_sent();
      wait_gates(2);
      if (line_checks < 2) fail($sformatf("after reset step %0d only %0d gates of the first line were checked", step, line_checks));
      ready_percent = 0;
    end

    $display("INFO %0d beats taken while the core reset was reaching s_axis_tready", lost_in_core_reset);

    // reset, then a gap start 10 samples later
    ready_percent = 100;
    if (domain == DOMAIN_CORE) core_reset(core_reset_ns());
    else both_resets(both_reset_ns());
    for (int pulse = 0; pulse < 10; pulse++) send_pulse();
    send(1, 7'h13, 32);
    wait_sent();
    wait_cycles(REFILL_WAIT_CYCLES);
    run_line();
  endtask

  task automatic run_bf_resets();
    int pool[$];
    int gate;
    real gap_ns;
    band_gates(0, 128, 0.01, 0.1);
    idle_percent = 30;
    ready_percent = 80;
    fill_history(4);
    wait_cycles(200);

    for (int round = 0; round < 2; round++) begin
      // the resets fall while a line is read out
      send(3, 0, 0);
      expected_lines++;
      expected_checks += 128;
      wait_sent();
      wait_cycles(100);
      pool.delete();
      for (int g = 0; g < 128; g++) pool.insert(random_below(pool.size() + 1), g);

      // in the second round a refill holds samples in the FIFO
      if (round == 1) begin
        send(1, 7'h21, 32);
        wait_sent();
        gap_ns = now_ns();
        for (int local_gate = 0; local_gate < 8; local_gate++) begin
          send_sample(local_gate, gate_value(local_gate, pulse_count[local_gate]++));
          foreach (pool[member]) if (pool[member] == local_gate) begin
            pool.delete(member);
            break;
          end
        end
        wait_cycles(2500);
      end

      for (int step = 0; step < 12; step++) begin
        for (int sample = 0; sample < 4; sample++) begin
          gate = pool.pop_front();
          send_sample(gate, gate_value(gate, pulse_count[gate]++));
        end
        reset_step(round * 12 + step, 24, DOMAIN_BF, round * 12 + step, 2);
        wait_cycles(150 + random_below(200));
      end

      if (round == 1) begin
        while (now_ns() < gap_ns + REFILL_WAIT_CYCLES * core_period_ns) wait_cycles(100);
      end
      wait_sent();
      wait_cycles(400);
      if (round == 1) run_release_resets(pool);
      run_line();
      check_prefix();
    end
    $display("INFO beamformer resets: %0d samples in flight landed, %0d were lost", landed_samples, lost_samples);
    if (lost_samples == 0) fail("no beamformer reset caught a sample in the FIFO");
  endtask

  // A second beamformer reset falls at a step across the release of the first, where the flush
  // must start again. After each pair one sample is offered, and it must be taken soon and land.
  task automatic run_release_resets(ref int pool[$]);
    int gate;
    real release_ns;
    for (int step = 0; step < RELEASE_STEPS; step++) begin
      bf_reset(bf_reset_ns(), 100 + step);
      #(step * RELEASE_STEP_NS * 1ns);
      bf_reset(bf_reset_ns(), 100 + step);
      release_ns = now_ns();
      gate = pool.pop_front();
      send_sample(gate, gate_value(gate, pulse_count[gate]++));
      wait_sent();
      if (accept_ns_log[accept_ns_log.size() - 1] - release_ns > REOPEN_LIMIT_CYCLES * core_period_ns)
        fail($sformatf("s_axis took its first beat %0d cycles after a beamformer reset that fell %.0f ns into the release of another, limit %0d",
                       int'($ceil((accept_ns_log[accept_ns_log.size() - 1] - release_ns) / core_period_ns)),
                       step * RELEASE_STEP_NS, REOPEN_LIMIT_CYCLES));
      #(2.0 * SETTLE_NS * 1ns);
    end
  endtask

  // BACK-PRESSURE

  task automatic run_backpressure();
    band_gates(0, 128, 0.005, 0.2);
    idle_percent = 10;
    fill_history(16);

    // random ready, with a pulse of samples arriving during the line
    ready_percent = 50;
    idle_percent = 50;
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_cycles(8000);
    send_pulse();
    wait_lines(150000);

    // long stalls, a stall on the last beat, and a line start during the line
    ready_percent = 90;
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_cycles(2000);
    stall_cycles = 3000;
    wait_cycles(6000);
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_cycles(3000);
    stall_cycles = 5000;
    while (completed_lines < 2 && beat_count < 128 * 64 - 2) wait_cycles(1);
    stall_cycles = 700;
    ready_percent = 30;
    wait_lines(200000);
  endtask

  // WINDOW READ RACES

  task automatic run_race();
    real line_a_ns;
    real line_b_ns;
    int gate;
    real calibration[128];
    real target_ns;
    int counts[4];

    band_gates(0, 128, 0.005, 0.2);
    ready_percent = 100;
    idle_percent = 0;
    fill_history(64);

    // a line 1,000 cycles after the gap start
    send(1, 7'h7f, 32);
    wait_sent();
    wait_cycles(1000);
    run_line();
    wait_cycles(REFILL_WAIT_CYCLES - 28000);

    // Odd gates take one more sample, so that their windows below are read from an odd pointer,
    // where a sample write moves the word that holds the oldest sample.
    for (int gate = 1; gate < 128; gate += 2) send_sample(gate, gate_value(gate, pulse_count[gate]++));
    wait_sent();

    // calibration line, then a sample for each gate stepped across its window read
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_sent();
    line_a_ns = accept_ns_log[accept_ns_log.size() - 1];
    wait_lines();
    calibration = first_bin_ns;

    counts = matched_kind_count;
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_sent();
    line_b_ns = accept_ns_log[accept_ns_log.size() - 1];
    for (int gate = 0; gate < 128; gate++) begin
      target_ns = line_b_ns + (calibration[gate] - line_a_ns) - (120 + 2 * gate) * core_period_ns;
      if (target_ns > now_ns()) #((target_ns - now_ns()) * 1ns);
      send_sample(gate, gate_value(gate, pulse_count[gate]++));
    end
    wait_lines();
    $display("INFO samples across the window reads: %0d gates read before the sample, %0d after it, %0d with the sample in the oldest slot",
             matched_kind_count[VERSION_COMMIT] + matched_kind_count[VERSION_RESET] - counts[VERSION_COMMIT] - counts[VERSION_RESET],
             matched_kind_count[VERSION_SAMPLE] - counts[VERSION_SAMPLE], matched_kind_count[3] - counts[3]);

    // Bursts of samples for the 16 gates of one history memory, each sent while one of those gates
    // is read. The decoder passes a burst on in consecutive cycles, so the sample writes hold the
    // window reads of that memory for two cycles and more, and the requests queue three deep.
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_sent();
    for (int read_gate = 2; read_gate < 128; read_gate++) begin
      while (lines.size() > 0 && beat_count < 64 * (read_gate - 2) + 1) @(posedge clk_core);
      target_ns = first_bin_ns[read_gate - 2] + (BURST_DELAY_CYCLES + BURST_STEP_CYCLES * (read_gate % 16)) * core_period_ns;
      if (target_ns > now_ns()) #((target_ns - now_ns()) * 1ns);
      for (int offset = 1; offset <= 16; offset++) begin
        gate = (read_gate & ~15) + (read_gate + offset) % 16;
        send_sample(gate, gate_value(gate, pulse_count[gate]++));
      end
    end
    wait_lines();
  endtask

  task automatic run_stepping();
    real gap_ns;
    band_gates(0, 128, 0.005, 0.2);
    ready_percent = 100;
    idle_percent = 0;
    fill_history(40);

    for (int step = 0; step < 9; step++) begin
      send(3, 0, 0);
      expected_lines++;
      expected_checks += 128;
      wait_sent();
      wait_cycles(64 * step);
      send(1, step, 32);
      wait_sent();
      gap_ns = now_ns();
      wait_lines();
      while (now_ns() < gap_ns + REFILL_WAIT_CYCLES * core_period_ns) wait_cycles(100);
      send_pulse();
      wait_sent();
    end
  endtask

  // NUMERICS THROUGH THE BLOCK

  // The 32 newest samples of a gate as the model holds them now.
  function automatic void newest_samples(int gate, output cplx_t x[32]);
    for (int n = 0; n < 32; n++)
      x[n] = ring_store[gate][slot(version_last[gate])][(pointer_store[gate][slot(version_last[gate])] + 32 + n) % 64];
  endfunction

  // Coefficient parts that are alone beyond 15 bits before a normalization of the step-up, so
  // that they alone decide its widest shift. Bit 2i is the I part of a[i+1], bit 2i+1 its Q part.
  function automatic int lone_wide_parts(cplx_t k[8]);
    cplx_t a[8];
    int e;
    int count;
    int part;
    int found;
    for (int i = 0; i < 8; i++) a[i] = '{0, 0};
    a[0] = k[0];
    e = 0;
    found = 0;
    for (int m = 2; m <= 8; m++) begin
      count = 0;
      part = 0;
      for (int i = 0; i < m - 1; i++) begin
        if (a[i].i < -16384 || a[i].i > 16383) begin
          count++;
          part = 2 * i;
        end
        if (a[i].q < -16384 || a[i].q > 16383) begin
          count++;
          part = 2 * i + 1;
        end
      end
      if (count == 1) found |= 1 << part;
      step_up_order(a, e, k[m-1], m);
    end
    return found;
  endfunction

  task automatic run_numerics();
    real frequencies[4] = '{0.0, 0.25, -0.25, 0.5};
    real noise_levels[8] = '{0.5, 1.0, 2.0, 4.0, 8.0, 16.0, 64.0, 128.0};
    int gate;
    cplx_t x[32];
    cplx_t k[8];
    cplx_t a[8];
    int e;
    int eight_tone_gate;
    real largest;

    // Tone sets in which the I part of a[2], then its Q part, then those of a[3], a[4] and a[5],
    // is alone beyond 15 bits before some normalization of the step-up
    real tone_sets[8][18] = '{
      '{-21.0,  500.0, 3.0,  17.0, 1500.0, 4.25,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0},
      '{ 15.0, 3500.0, 1.0,  31.0, 2000.0, 4.0,   0.0, 0.0, 0.0,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0},
      '{-18.0, 3000.0, 0.25, 22.0, 2000.0, 4.25,  0.0, 2000.0, 2.75,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0},
      '{  7.0, 2500.0, 4.25, -14.0, 2500.0, 2.5,  26.0, 2500.0, 3.75,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0,  0.0, 0.0, 0.0},
      '{ -9.0, 1000.0, 3.75, -29.0, 500.0, 4.5,  -31.0, 2500.0, 2.0,  16.0, 2500.0, 5.5,  26.0, 2000.0, 4.5,  21.0, 3000.0, 1.5},
      '{-15.0, 1500.0, 3.5, -28.0, 3500.0, 2.5,  -4.0, 4000.0, 2.75,  1.0, 3000.0, 4.5,  -11.0, 1000.0, 3.25,  0.0, 0.0, 0.0},
      '{  9.0, 2500.0, 3.5,   0.0, 3000.0, 1.5,  15.0, 2000.0, 5.25,  29.0, 500.0, 1.25,  -18.0, 1000.0, 2.75,  4.0, 4000.0, 4.5},
      '{ 18.0, 4000.0, 4.0, -31.0, 1000.0, 1.25,  6.0, 3000.0, 3.0,  -2.0, 4000.0, 4.5,  11.0, 4000.0, 5.25,  -10.0, 3000.0, 2.5}
    };

    band_gates(0, 128, 0.005, 0.25);
    for (int special = 0; special < 32; special++) begin
      gate = 32 * (special % 4) + special / 4;
      if (special < 4) set_signal(gate, SIGNAL_TONE, frequencies[special], 32767.0);
      else if (special < 8) set_signal(gate, SIGNAL_TONE, frequencies[special - 4], 3000.0);
      else if (special == 8) set_signal(gate, SIGNAL_FIVE_SIX, 0.0, 0.0);
      else if (special == 9) set_signal(gate, SIGNAL_ZERO, 0.0, 0.0);
      else if (special == 10) begin
        set_signal(gate, SIGNAL_EIGHT_TONES, 0.03, 0.0);
        signal_phase[gate][0] = 0.0;
        eight_tone_gate = gate;
      end
      else if (special == 11) set_step(gate, 30000.0, 0.0);
      else if (special == 12) set_signal(gate, SIGNAL_CONSTANT, 0.0, 1.0);
      else if (special == 13) set_signal(gate, SIGNAL_CONSTANT, 0.0, -1.0);
      else if (special == 14) set_signal(gate, SIGNAL_ALTERNATE, 0.0, 0.0);
      else if (special == 15) set_signal(gate, SIGNAL_TONE, 0.25, 46000.0);
      else if (special < 24) set_signal(gate, SIGNAL_NOISE, 0.0, noise_levels[special - 16]);
      else set_signal(gate, SIGNAL_EIGHT_TONES, 0.02 + 0.015 * uniform(), 0.0);
    end

    // a full-scale step on both parts drives all four error updates into saturation
    set_step(8, 30000.0, 30000.0);
    for (int set = 0; set < 8; set++) set_tones(9 + set, tone_sets[set]);

    ready_percent = 100;
    idle_percent = 0;
    fill_history(64);

    for (int set = 0; set < 8; set++) begin
      newest_samples(9 + set, x);
      burg_fit(x, k);
      if (((lone_wide_parts(k) >> (set + 2)) & 1) == 0)
        fail($sformatf("testbench set-up: the %s part of a[%0d] of gate %0d is never alone beyond 15 bits",
                       (set % 2) ? "Q" : "I", set / 2 + 2, 9 + set));
    end

    // the eight-tone gate must carry direct-form coefficients above 8
    newest_samples(eight_tone_gate, x);
    burg_fit(x, k);
    step_up(k, a, e);
    largest = 0.0;
    for (int i = 0; i < 8; i++)
      if ($sqrt(real'(a[i].i) * a[i].i + real'(a[i].q) * a[i].q) * 2.0 ** (e - 13) > largest)
        largest = $sqrt(real'(a[i].i) * a[i].i + real'(a[i].q) * a[i].q) * 2.0 ** (e - 13);
    $display("INFO gate %0d: e = %0d, largest direct-form coefficient %.2f", eight_tone_gate, e, largest);
    if (largest <= 8.0) fail("testbench set-up: the eight-tone gate has no direct-form coefficient above 8");

    send(1, 7'h01, 32);
    wait_sent();
    wait_cycles(REFILL_WAIT_CYCLES);
    run_line();

    // rectangular window and a log offset that floors the weak bins
    send(2, 0, 0);
    send(2, 1, 30000);
    run_line();
  endtask

  // ONE-SAMPLE GAP

  task automatic run_short_gap();
    real last_ns;
    real gap_ns;
    longint taken_before;
    band_gates(0, 128, 0.005, 0.2);
    ready_percent = 100;
    idle_percent = 0;
    fill_history(64);

    // The next real samples come two pulses after the last ones, while the last gates still wait.
    last_ns = accept_ns_log[accept_ns_log.size() - 1];
    send(1, 7'h3c, 1);
    wait_sent();
    gap_ns = now_ns();
    wait_cycles(18800 - int'((now_ns() - last_ns) / core_period_ns));
    taken_before = stream_index;
    send_pulse();
    wait_cycles(9400);
    $display("INFO %0d of 128 samples of the first pulse after the gap taken within a pulse period", stream_index - taken_before);
    send_pulse();
    while (now_ns() < gap_ns + REFILL_WAIT_CYCLES * core_period_ns) wait_cycles(100);
    wait_sent();
    run_line();
  endtask

  // CONFIGURATION

  task automatic run_configuration();
    real gap_ns;
    band_gates(0, 128, 0.01, 0.15);
    ready_percent = 80;
    idle_percent = 20;
    fill_history(40);

    // register bits beyond their width, then writes that would alias them
    send(2, 0, 32'hffff_fffe);
    send(2, 1, 32'h0001_2345);
    send(2, 2, 32'h0000_0045);
    send(2, 7'h40, 1);
    send(2, 7'h41, 32'h1234);
    send(2, 7'h42, 0);
    send(2, 7'h03, 0);
    send(2, 7'h7f, 32'hffff_ffff);
    for (int kind = 4; kind < 8; kind++) begin
      send(kind, random_below(128), 32);
      send(kind, 0, next_random());
    end
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_sent();
    wait_cycles(4000);

    // registers written during a line, and two more line starts that merge into one
    send(2, 0, 1);
    send(2, 1, 1000);
    send(3, 0, 0);
    send(3, 0, 0);
    expected_lines++;
    expected_checks += 128;
    wait_sent();
    wait_cycles(2000);

    // gap of 255 at FILL_LIMIT 5, a second gap start during its refill, gaps that fill nothing
    send(1, 7'h03, 255);
    wait_sent();
    gap_ns = now_ns();
    send(1, 7'h09, 1);
    send(2, 2, 0);
    send(1, 0, 32);
    send(2, 2, 63);
    send(1, 0, 0);
    send(5, 0, 1);
    send_pulse();
    wait_lines(120000);
    while (now_ns() < gap_ns + 2 * REFILL_WAIT_CYCLES * core_period_ns) wait_cycles(100);
    wait_sent();

    // a gap of 33 at FILL_LIMIT 63
    send(1, 7'h7e, 33);
    wait_sent();
    wait_cycles(REFILL_WAIT_CYCLES);
    send_pulse();
    run_line();
  endtask

  // SETUP AND RUN SELECTION

  initial begin
    rst_core_n = 1'b1;
    rst_bf_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_core = 1'b0;
    clk_bf = 1'b0;
    stream_index = 0;
    refills_modelled = 0;
    last_merge_ns = -1.0e12;
    last_config_ns = -1.0e12;
    beat_count = 0;
    line_checks = 0;
    lost_samples = 0;
    landed_samples = 0;
    for (int kind = 0; kind < 4; kind++) matched_kind_count[kind] = 0;
    for (int gate = 0; gate < 128; gate++) begin
      signal_kind[gate] = SIGNAL_ZERO;
      pulse_count[gate] = 0;
      signal_level[gate] = 0.0;
      first_bin_ns[gate] = 0.0;
      first_bin_cycle[gate] = 0;
    end
    for (int k = 0; k < 64; k++) gate_bins[k] = 0;
    reset_model();

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("domain=%s", domain_name)) domain_name = "core";
    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 1;
    for (int n = 0; n < test_name.len(); n++) rng_state = rng_state * 131 + test_name[n];
    void'($value$plusargs("period_ns=%f", core_period_ns));
    bf_phase_ns = uniform() * bf_period_ns;
    $display("INFO run %s, clk_core %.3f ns, clk_bf %.3f ns at phase %.3f ns", test_name, core_period_ns, bf_period_ns, bf_phase_ns);

    fork
      forever #(core_period_ns / 2.0 * 1ns) clk_core = ~clk_core;
      begin
        #(bf_phase_ns * 1ns);
        forever #(bf_period_ns / 2.0 * 1ns) clk_bf = ~clk_bf;
      end
    join_none

    // Power-up reset of both domains. The reset runs give it in functional mode at the minimum
    // overlap of the specification, so the FIFO must come up from the start state through its
    // own reset synchronizers. The other runs give a long one whose first half is in scan test
    // mode, where the synchronizers are bypassed, and both ports must already be closed there.
    if (test_name == "resets") begin
      #((3.0 + bf_phase_ns + bf_period_ns) * 1ns);
      rst_core_n = 1'b0;
      rst_bf_n = 1'b0;
      power_up_ns = now_ns() + both_reset_ns();
      #(0.5 * 1ns);
      while (now_ns() < power_up_ns) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("a port is open during the power-up reset");
        #(0.5 * 1ns);
      end
    end else begin
      #(3.0 * 1ns);
      test_mode = 1'b1;
      rst_core_n = 1'b0;
      rst_bf_n = 1'b0;
      repeat (3) @(posedge clk_core);
      while (now_ns() < 3.0 + 10.0 * bf_period_ns) begin
        @(posedge clk_core);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("a port is open during the power-up reset in test mode");
      end
      test_mode = 1'b0;
      #((3.0 + 20.0 * bf_period_ns - now_ns()) * 1ns);
    end
    started = 1;
    rst_bf_n = 1'b1;
    rst_core_n = 1'b1;
    core_release_ns = now_ns();
    first_accept_checked = 0;

    // A FIFO that never comes out of its flush keeps the input closed, and nothing else can run.
    while (s_axis_tready !== 1'b1 && now_ns() - core_release_ns < OPEN_LIMIT_CYCLES * core_period_ns) @(posedge clk_core);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready still low %0d cycles after the power-up reset; rule: Specification, Resets", OPEN_LIMIT_CYCLES));
      finish_run();
    end else begin
      $display("INFO s_axis_tready opened %0d cycles after the power-up reset", int'($ceil((now_ns() - core_release_ns) / core_period_ns)));
    end

    case (test_name)
      "workload": run_workload();
      "resets": begin
        if (domain_name == "core") run_core_resets(DOMAIN_CORE);
        else if (domain_name == "both") run_core_resets(DOMAIN_BOTH);
        else if (domain_name == "bf") run_bf_resets();
        else fail({"unknown reset domain ", domain_name});
      end
      "backpressure": run_backpressure();
      "race": run_race();
      "stepping": run_stepping();
      "numerics": run_numerics();
      "short_gap": run_short_gap();
      "configuration": run_configuration();
      default: fail({"unknown run ", test_name});
    endcase

    wait_cycles(200);
    finish_run();
  end

  function automatic void finish_run();
    if (group_members.size() > 0) check_prefix();
    if (lines.size() != 0) fail($sformatf("%0d lines still expected at the end", lines.size()));
    if (completed_lines != expected_lines) fail($sformatf("%0d lines completed, %0d expected", completed_lines, expected_lines));
    if (checked_gates != expected_checks) fail($sformatf("%0d gates checked, %0d expected", checked_gates, expected_checks));
    $display("INFO %0d gates checked in %0d lines (%0d before a change, %0d after a sample, %0d after a refill, %0d in a sample race), %0d packets accepted, %0d refills, %0d cycles",
             checked_gates, completed_lines, matched_kind_count[VERSION_RESET], matched_kind_count[VERSION_SAMPLE],
             matched_kind_count[VERSION_COMMIT], matched_kind_count[3], stream_index, refills_modelled, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // WATCHDOG

  initial begin
    #(4.0e6 * 1ns);
    fail($sformatf("watchdog: the run did not finish within 4 ms of simulated time; %0d packets accepted, the last at %.1f ns, %0d waiting, s_axis_tready %0d, %0d lines open",
                   stream_index, (accept_ns_log.size() > 0) ? accept_ns_log[accept_ns_log.size() - 1] : 0.0,
                   send_queue.size() + beat_presented, s_axis_tready, lines.size()));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
