// Pielinen-SRSA top-level testbench
`timescale 1ns/1ps

module srsa_tb;

  // Check windows, in ns. A shadow read may show the core as it was 16 ring
  // cycles earlier, plus the two cycles of the read. A reset copy acts within
  // four edges of its clock (40 ns on ring_clk), and the windows after a reset
  // add the read on top of that.
  localparam real RING_PERIOD = 10.0;
  localparam real STATUS_AGE = 185.0;
  localparam real CONFIG_SETTLE = 80.0;
  localparam real SHADOW_CLEAR_DELAY = 60.0;
  localparam real RESET_BIT_DELAY = 60.0;
  localparam real RING_RELEASE_DELAY = 40.0;
  localparam real RESET_MIN_LENGTH = 40.0;

  // A domain's handshake outputs go low at the third edge after its reset pin
  // falls and its logic is reset at the fourth, so the fourth edge is the first
  // one that must see no transfer.
  localparam int RESET_QUIET_EDGE = 4;
  localparam int RESET_RELEASE_EDGES = 3;
  localparam int RING_ACTIVE_EDGE = 4;
  localparam real READY_BLOCK_DELAY = 30.0;
  localparam real CORE_CONFIG_DELAY = 20.0;

  // In test mode the reset pins bypass the synchronizers, so the outputs are
  // low from the first edge after a pin falls and the logic runs from the
  // first edge after it rises. The ring then runs on clk, and a configuration
  // word crosses in a few clk cycles.
  localparam int TEST_QUIET_EDGE = 2;
  localparam int TEST_RELEASE_EDGES = 1;
  localparam int TEST_ACTIVE_EDGE = 1;
  localparam real TEST_CONFIG_DELAY = 1.9;

  // The core copy of a ring reset acts on the fourth clk edge, and s_axis_tready
  // follows it a cycle or two late, so a beat taken from the eighth edge is an error.
  localparam int CORE_LAG_EDGES = 8;

  // Case files, from the project root
  localparam string CASE_FOLDER = "tests/cases/";

  localparam int USER_BEATS = 2048;
  localparam int CASE_BEATS_MAX = 65536;
  localparam int CASE_REPORTS_MAX = 4096;
  localparam int ERRORS_PRINTED = 60;

  localparam logic [31:0] ID_VALUE = {24'h535253, 8'd2};
  localparam logic [6:0]  THRESH_RESET = 7'h28;
  localparam logic [15:0] NO_EXPECT = 16'hffff;

  localparam int STREAM_DATA = 0;
  localparam int STREAM_SOURCE = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_RING = 3;
  localparam int STREAM_TEST = 4;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_WRITE_ERROR = 2;
  localparam int CHECK_STATUS = 3;
  localparam int CHECK_REPORTS = 4;
  localparam int CHECK_DROPPED = 5;

  localparam int STYLE_UNIFORM = 0;
  localparam int STYLE_FULLSCALE = 1;
  localparam int STYLE_STRUCTURED = 2;
  localparam int STYLE_LADDER = 3;

  // Core resets before a ladder user's report, in clk cycles
  localparam int DECISION_RESETS [3] = '{28, 53, 77};

  localparam int PAIR_P [6] = '{0, 0, 1, 0, 1, 2};
  localparam int PAIR_Q [6] = '{1, 2, 2, 3, 3, 3};

  // Pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // The ring's clock, clk in test mode
  wire          ring_side_clk = test_mode ? clk : ring_clk;

  srsa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "directed";
  int    seed = 1;
  real   clk_period = 0.941;
  int    clk_high_ps = 470;
  int    clk_low_ps = 471;
  real   clk_first_edge = 0.471;
  real   ring_phase = 3.3;
  real   watchdog_us = 300.0;
  bit    verbose = 1'b0;
  int    quiet_edge = RESET_QUIET_EDGE;
  int    release_edges = RESET_RELEASE_EDGES;
  int    ring_active_edge = RING_ACTIVE_EDGE;
  real   ready_block_delay = READY_BLOCK_DELAY;
  real   core_config_delay = CORE_CONFIG_DELAY;

  // Results
  int error_count = 0;
  int check_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERRORS_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == ERRORS_PRINTED)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic void check(input bit condition, input string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Random streams (xorshift), one per purpose so that a change in one leaves the others alone
  logic [63:0] random_state [0:4];

  function automatic logic [31:0] random32(input int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_below(input int stream, input int limit);
    logic [31:0] value;
    value = random32(stream);
    return int'(value % limit);
  endfunction

  function automatic longint random_signed(input int stream, input longint amplitude);
    logic [31:0] value;
    value = random32(stream);
    return longint'(value % (2 * amplitude + 1)) - amplitude;
  endfunction

  // Output samples, taken at the falling edges where every output is settled
  logic        smp_s_tready = 1'b0;
  logic        smp_m_tvalid = 1'b0;
  logic [63:0] smp_m_tdata = '0;
  logic        smp_m_tlast = 1'b0;
  logic        smp_ring_valid = 1'b0;
  logic [47:0] smp_ring_data = '0;

  // Reset bookkeeping
  real core_fall_time = 0.0;
  real core_rise_time = -1.0e9;
  real ring_rise_time = -1.0e9;
  int  ring_fall_count = 1;
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_last_low_run = 0;
  bit  core_window = 1'b0;
  int  ring_low_edges = 0;
  int  ring_high_edges = 0;
  int  ring_last_low_run = 0;
  bit  ring_window = 1'b0;
  int  ring_low_clk_edges = 0;

  // Register and configuration model
  logic       ring_ctrl = 1'b0;
  logic [6:0] ring_thresh = THRESH_RESET;
  logic [7:0] core_cfg_cur = {THRESH_RESET, 1'b0};
  logic [7:0] core_cfg_old [$];
  real        core_cfg_old_until [$];
  localparam real RING_RESET_CONFIG_HOLD = 20.0;

  // Framing-error bit model
  bit  fe_value = 1'b0;
  bit  fe_unknown = 1'b0;
  real fe_settle = 0.0;

  // Counter history, for the shadow read over the ring
  real         status_time [$];
  int unsigned status_reports [$];
  int unsigned status_dropped [$];
  bit          status_busy [$];
  bit          status_barrier [$];

  // Input stream scoreboard
  bit           sb_in_progress = 1'b0;
  bit           sb_waiting = 1'b0;
  int           sb_index = 0;
  int unsigned  sb_started = 0;
  int unsigned  sb_dropped = 0;
  int unsigned  sb_reports = 0;
  int unsigned  sb_seq = 0;
  logic [7:0]   sb_cfg_primary = '0;
  logic [7:0]   sb_cfg_alternates [$];
  logic [15:0]  sb_expect_index = NO_EXPECT;
  logic [7:0]   sb_file = '0;
  longint       sb_end_cycle = -100;
  logic [127:0] sb_beats [0:USER_BEATS-1];
  int unsigned  users_started_total = 0;
  int unsigned  users_dropped_total = 0;
  int unsigned  reports_total = 0;
  int unsigned  beats_taken = 0;

  // The user waiting for its report
  bit           expect_valid = 1'b0;
  int unsigned  expect_seq = 0;
  logic [7:0]   expect_cfg_primary = '0;
  logic [7:0]   expect_cfg_alternates [$];
  logic [15:0]  expect_index = NO_EXPECT;
  logic [7:0]   expect_file = '0;
  longint       expect_last_cycle = 0;
  bit           expect_latency_done = 1'b0;

  // Report stream state
  bit           report_have_first = 1'b0;
  logic [63:0]  report_first = '0;
  bit           m_hold_pending = 1'b0;
  logic [63:0]  m_hold_data = '0;
  logic         m_hold_last = 1'b0;

  // Figures
  int     latency_max = -1;
  int     latency_last = -1;
  int     interval_max = -1;
  bit     interval_enable = 1'b0;
  longint interval_last_start = -1;
  bit     interval_last_complete = 1'b0;
  longint clk_cycle = 0;
  bit     core_reset_seen = 1'b0;

  // Case files and expected lines
  logic [131:0] case_beats [0:CASE_BEATS_MAX-1];
  logic [127:0] case_expect [0:CASE_REPORTS_MAX-1];
  logic [31:0]  case_info [0:2];
  int           case_first_expect [int];
  logic [127:0] expect_store [$];
  bit           expect_used [$];
  int unsigned  file_base [0:255];
  int           file_expect_first [0:255];
  int           file_expect_count [0:255];
  string        file_names [0:255];
  int           file_count = 0;

  // Source
  typedef struct packed {
    logic         stop;
    logic         file_start;
    logic [7:0]   file_id;
    logic [15:0]  expect_index;
    logic         user;
    logic         last;
    logic [127:0] data;
  } source_beat_t;

  source_beat_t source_queue [$];
  source_beat_t source_current = '0;
  bit           source_presenting = 1'b0;
  bit           source_taken = 1'b0;
  bit           source_flush_request = 1'b0;
  int           source_releases = 0;
  int           source_stall_percent = 0;

  // Sink
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  int sink_allow = 0;

  // Ring driver
  typedef struct packed {
    logic [31:0] tag;
    logic [47:0] word;
  } ring_request_t;

  typedef struct {
    bit          expect_output;
    logic [47:0] word;
    logic [47:0] expected;
    int          data_check;
    logic [31:0] tag;
    bit          mandatory;
    int          fall_count;
    bit          fe_value;
    bit          fe_unknown;
    real         fe_settle;
  } ring_slot_t;

  ring_request_t ring_queue [$];
  logic [31:0]   ring_drive_tag = '0;
  logic [31:0]   ring_next_tag = '0;
  logic [31:0]   ring_done_tag = '0;
  logic [48:0]   ring_results [int];
  real           ring_sample_times [int];
  int            ring_sample_edges [int];
  int            ring_noise_percent = 0;
  ring_slot_t    ring_slot_1;
  ring_slot_t    ring_slot_2;

  // Generator storage
  logic [127:0] gen_beats [0:USER_BEATS-1];
  longint       shared_i [0:31][0:63];
  longint       shared_q [0:31][0:63];
  longint       ladder_amplitude [4];

  // Loop bounds are variables because Verilator unrolls constant loops, and
  // unrolled subband loops ran its build out of memory
  int subbands = 64;
  int beams = 32;
  int ports = 4;
  int slots = 4;
  int pairs = 6;

  // Reference model storage
  longint model_i [0:3][0:31][0:63];
  longint model_q [0:3][0:31][0:63];

  // ------------------------------------------------------------------
  // Reference model of the function, on the stored beats in sb_beats
  // ------------------------------------------------------------------

  function automatic logic [127:0] model_report(input int thresh, input int spread);
    longint      power [4][32];
    int          cand_beam [4][4];
    longint      cand_power [4][4];
    bit          cand_valid [4][4];
    bit          compat [6][4][4];
    bit          found [5];
    longint      best_sum [5];
    int          best_code [5];
    int          x [4];
    int          beam [4];
    logic [63:0] beat0;
    logic [63:0] beat1;
    longint      acc;
    longint      re;
    longint      im;
    longint      re_floor;
    longint      im_floor;
    longint      pp;
    longint      pq;
    longint      sum;
    longint      pmax;
    int          rank;
    int          code;
    int          chosen;
    bit          valid;
    bit          inserted;
    bit          passed;
    bit          done;

    // Samples
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < beams; b++)
        for (int n = 0; n < subbands; n++) begin
          logic [127:0] word;
          logic signed [15:0] i_part;
          logic signed [15:0] q_part;
          word = sb_beats[512 * p + 16 * b + n / 4];
          i_part = word[32 * (n % 4) +: 16];
          q_part = word[32 * (n % 4) + 16 +: 16];
          model_i[p][b][n] = longint'(i_part);
          model_q[p][b][n] = longint'(q_part);
        end

    // Powers
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < beams; b++) begin
        acc = 0;
        for (int n = 0; n < subbands; n++)
          acc += model_i[p][b][n] * model_i[p][b][n] + model_q[p][b][n] * model_q[p][b][n];
        power[p][b] = acc;
      end

    // Candidates
    for (int p = 0; p < ports; p++) begin
      for (int slot = 0; slot < slots; slot++) begin
        cand_valid[p][slot] = 1'b0;
        cand_beam[p][slot] = 0;
        cand_power[p][slot] = 0;
      end
      for (int b = 0; b < beams; b++) begin
        inserted = 1'b0;
        for (int slot = 0; slot < slots; slot++) begin
          if (!inserted && (!cand_valid[p][slot] || power[p][b] > cand_power[p][slot])) begin
            for (int k = 3; k > slot; k--) begin
              cand_valid[p][k] = cand_valid[p][k - 1];
              cand_beam[p][k] = cand_beam[p][k - 1];
              cand_power[p][k] = cand_power[p][k - 1];
            end
            cand_valid[p][slot] = 1'b1;
            cand_beam[p][slot] = b;
            cand_power[p][slot] = power[p][b];
            inserted = 1'b1;
          end
        end
      end
    end

    // Correlations and pair test
    for (int pair = 0; pair < pairs; pair++)
      for (int i = 0; i < slots; i++)
        for (int j = 0; j < slots; j++) begin
          int p;
          int q;
          int bp;
          int bq;
          p = PAIR_P[pair];
          q = PAIR_Q[pair];
          bp = cand_beam[p][i];
          bq = cand_beam[q][j];
          re = 0;
          im = 0;
          for (int n = 0; n < subbands; n++) begin
            re += model_i[p][bp][n] * model_i[q][bq][n] + model_q[p][bp][n] * model_q[q][bq][n];
            im += model_q[p][bp][n] * model_i[q][bq][n] - model_i[p][bp][n] * model_q[q][bq][n];
          end
          re_floor = re >>> 18;
          im_floor = im >>> 18;
          pp = cand_power[p][i] >>> 18;
          pq = cand_power[q][j] >>> 18;
          compat[pair][i][j] = (16 * (re_floor * re_floor + im_floor * im_floor)) <= (longint'(thresh) * pp * pq);
        end

    // Search
    for (int r = 0; r < 5; r++) begin
      found[r] = 1'b0;
      best_sum[r] = 0;
      best_code[r] = 0;
    end
    for (code = 1; code < 625; code++) begin
      x[0] = code % 5;
      x[1] = (code / 5) % 5;
      x[2] = (code / 25) % 5;
      x[3] = code / 125;
      rank = 0;
      sum = 0;
      valid = 1'b1;
      for (int p = 0; p < ports; p++) begin
        if (x[p] != 0) begin
          rank++;
          sum += cand_power[p][x[p] - 1];
          beam[p] = cand_beam[p][x[p] - 1];
        end
      end
      for (int pair = 0; pair < pairs; pair++) begin
        int p;
        int q;
        p = PAIR_P[pair];
        q = PAIR_Q[pair];
        if (x[p] != 0 && x[q] != 0) begin
          if (beam[p] == beam[q])
            valid = 1'b0;
          if (!compat[pair][x[p] - 1][x[q] - 1])
            valid = 1'b0;
        end
      end
      if (valid && (!found[rank] || sum > best_sum[rank])) begin
        found[rank] = 1'b1;
        best_sum[rank] = sum;
        best_code[rank] = code;
      end
    end

    // Rank selection and report
    beat0 = '0;
    beat1 = '0;
    done = 1'b0;
    for (int r = 4; r >= 1; r--) begin
      if (!done && found[r]) begin
        code = best_code[r];
        x[0] = code % 5;
        x[1] = (code / 5) % 5;
        x[2] = (code / 25) % 5;
        x[3] = code / 125;
        pmax = 0;
        for (int p = 0; p < ports; p++)
          if (x[p] != 0 && cand_power[p][x[p] - 1] > pmax)
            pmax = cand_power[p][x[p] - 1];
        passed = 1'b1;
        for (int p = 0; p < ports; p++)
          if (x[p] != 0 && (cand_power[p][x[p] - 1] << spread) < pmax)
            passed = 1'b0;
        if (passed) begin
          done = 1'b1;
          beat0[2:0] = r[2:0];
          for (int p = 0; p < ports; p++) begin
            if (x[p] != 0) begin
              chosen = x[p] - 1;
              beat0[4 + p] = 1'b1;
              beat0[8 * p + 8 +: 5] = cand_beam[p][chosen][4:0];
              beat0[8 * p + 13 +: 2] = chosen[1:0];
            end
          end
          beat1[39:0] = best_sum[r][39:0];
        end
      end
    end
    beat0[43:40] = thresh[3:0];
    beat0[46:44] = spread[2:0];

    // Spread-limited: some rank above the reported one has a valid combination
    for (int r = 4; r >= 1; r--)
      if (found[r] && r > int'(beat0[2:0]))
        beat0[47] = 1'b1;
    return {beat1, beat0};
  endfunction

  // ------------------------------------------------------------------
  // Counter history and the framing-error bit
  // ------------------------------------------------------------------

  function automatic void history_push(input bit barrier);
    status_time.push_back($realtime);
    status_reports.push_back(sb_reports);
    status_dropped.push_back(sb_dropped);
    status_busy.push_back(sb_in_progress || sb_waiting);
    status_barrier.push_back(barrier);
    while (status_time.size() > 2 && status_time[1] < $realtime - 3000.0) begin
      void'(status_time.pop_front());
      void'(status_reports.pop_front());
      void'(status_dropped.pop_front());
      void'(status_busy.pop_front());
      void'(status_barrier.pop_front());
    end
  endfunction

  // A shadow value is accepted when the core held it within the last STATUS_AGE.
  // A core reset acts as a barrier once the ring copy of it has cleared the shadow,
  // and the shadow reads zero for a while after a ring reset until the first status word.
  function automatic bit history_accepts(input int field, input logic [31:0] value);
    real now;
    real lower;
    real start;
    real stop;
    logic [31:0] held;
    now = $realtime;
    lower = now - STATUS_AGE;
    for (int i = 0; i < status_time.size(); i++)
      if (status_barrier[i] && status_time[i] + SHADOW_CLEAR_DELAY <= now && status_time[i] > lower)
        lower = status_time[i];
    for (int i = 0; i < status_time.size(); i++) begin
      start = status_time[i];
      stop = (i + 1 < status_time.size()) ? status_time[i + 1] : 1.0e18;
      case (field)
        0: held = status_reports[i];
        1: held = status_dropped[i];
        default: held = {31'd0, status_busy[i]};
      endcase
      if (stop > lower && start <= now && held == value)
        return 1'b1;
    end
    if (value == 0 && now >= ring_rise_time && now <= ring_rise_time + RING_RELEASE_DELAY + STATUS_AGE + 20.0)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ring_unsettled();
    return !ring_rst_n || $realtime < ring_rise_time + RING_RELEASE_DELAY + STATUS_AGE + 20.0;
  endfunction

  function automatic void framing_error_drop();
    if (ring_unsettled() || !rst_n) begin
      fe_unknown = 1'b1;
    end else begin
      fe_value = 1'b1;
      fe_unknown = 1'b0;
      fe_settle = $realtime + STATUS_AGE;
    end
  endfunction

  function automatic void framing_error_clear();
    if ($realtime >= fe_settle) begin
      fe_value = 1'b0;
      fe_unknown = 1'b0;
      fe_settle = $realtime;
    end else begin
      fe_unknown = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset pins
  // ------------------------------------------------------------------

  function automatic real edge_distance(input real t);
    real period;
    real m;
    real d;
    real best;
    period = (clk_high_ps + clk_low_ps) / 1000.0;
    m = t - clk_first_edge;
    m = m - period * $floor(m / period);
    best = (m < period - m) ? m : period - m;
    m = t - ring_phase;
    m = m - RING_PERIOD * $floor(m / RING_PERIOD);
    d = (m < RING_PERIOD - m) ? m : RING_PERIOD - m;
    return (d < best) ? d : best;
  endfunction

  function automatic void core_pin_fall();
    core_fall_time = $realtime;
    if ($realtime < fe_settle)
      fe_unknown = 1'b1;
    note("core reset pin falls");
  endfunction

  function automatic void core_pin_rise();
    core_rise_time = $realtime;
    core_cfg_cur = {ring_thresh, ring_ctrl};
    core_cfg_old.delete();
    core_cfg_old_until.delete();
    note("core reset pin rises");
  endfunction

  function automatic void ring_pin_fall();
    ring_fall_count++;
    ring_ctrl = 1'b0;
    ring_thresh = THRESH_RESET;
    config_change({THRESH_RESET, 1'b0}, RING_RESET_CONFIG_HOLD);
    fe_value = 1'b0;
    fe_unknown = 1'b0;
    fe_settle = $realtime;
    note("ring reset pin falls");
  endfunction

  function automatic void ring_pin_rise();
    ring_rise_time = $realtime;
    note("ring reset pin rises");
  endfunction

  // Pins change only away from every rising edge, so that the edge counts are exact
  task automatic set_resets(input bit core_level, input bit ring_level);
    while (edge_distance($realtime) < 0.04)
      #(7ps);
    if (rst_n && !core_level)
      core_pin_fall();
    if (!rst_n && core_level)
      core_pin_rise();
    if (ring_rst_n && !ring_level)
      ring_pin_fall();
    if (!ring_rst_n && ring_level)
      ring_pin_rise();
    rst_n = core_level;
    ring_rst_n = ring_level;
  endtask

  task automatic pulse_resets(input bit core, input bit ring, input real length);
    set_resets(core ? 1'b0 : rst_n, ring ? 1'b0 : ring_rst_n);
    #(length * 1ns);
    set_resets(1'b1, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Configuration model
  // ------------------------------------------------------------------

  // The core holds the current configuration, or for a while one it held before
  function automatic void config_change(input logic [7:0] value, input real hold);
    for (int k = core_cfg_old.size() - 1; k >= 0; k--)
      if (core_cfg_old_until[k] < $realtime) begin
        core_cfg_old.delete(k);
        core_cfg_old_until.delete(k);
      end
    if (rst_n && value != core_cfg_cur) begin
      core_cfg_old.push_back(core_cfg_cur);
      core_cfg_old_until.push_back($realtime + hold);
    end
    core_cfg_cur = value;
  endfunction

  function automatic void config_written();
    config_change({ring_thresh, ring_ctrl}, CONFIG_SETTLE);
  endfunction

  function automatic bit enable_possible();
    if (core_cfg_cur[0] || clk_cycle <= sb_end_cycle + 3)
      return 1'b1;
    for (int k = 0; k < core_cfg_old.size(); k++)
      if (core_cfg_old[k][0] && core_cfg_old_until[k] >= $realtime)
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Input stream scoreboard
  // ------------------------------------------------------------------

  function automatic void user_dropped(input string reason);
    sb_dropped++;
    users_dropped_total++;
    sb_in_progress = 1'b0;
    sb_end_cycle = clk_cycle;
    interval_last_complete = 1'b0;
    history_push(1'b0);
    framing_error_drop();
    note($sformatf("user %0d dropped at beat %0d (%s)", sb_seq, sb_index, reason));
  endfunction

  function automatic void user_started(input source_beat_t beat);
    if (beat.file_start)
      file_base[beat.file_id] = sb_started;
    sb_in_progress = 1'b1;
    sb_index = 0;
    sb_seq = sb_started;
    sb_started++;
    users_started_total++;
    sb_cfg_primary = core_cfg_cur;
    sb_cfg_alternates.delete();
    for (int k = 0; k < core_cfg_old.size(); k++)
      if (core_cfg_old_until[k] >= $realtime)
        sb_cfg_alternates.push_back(core_cfg_old[k]);
    sb_expect_index = beat.expect_index;
    sb_file = beat.file_id;
    if (interval_enable && interval_last_start >= 0 && interval_last_complete)
      if (clk_cycle - interval_last_start > interval_max)
        interval_max = int'(clk_cycle - interval_last_start);
    interval_last_start = clk_cycle;
    interval_last_complete = 1'b0;
    history_push(1'b0);
    note($sformatf("user %0d started, T %0d s %0d", sb_seq, sb_cfg_primary[4:1], sb_cfg_primary[7:5]));
  endfunction

  function automatic void user_completed();
    sb_in_progress = 1'b0;
    sb_waiting = 1'b1;
    expect_valid = 1'b1;
    expect_seq = sb_seq;
    expect_cfg_primary = sb_cfg_primary;
    expect_cfg_alternates = sb_cfg_alternates;
    expect_index = sb_expect_index;
    expect_file = sb_file;
    expect_last_cycle = clk_cycle;
    expect_latency_done = 1'b0;
    interval_last_complete = 1'b1;
    note($sformatf("user %0d complete", sb_seq));
  endfunction

  function automatic void stream_beat(input source_beat_t beat);
    bit expected_last;
    if (beat.file_start && !beat.user)
      file_base[beat.file_id] = sb_started;
    if (sb_waiting) begin
      fail("beat taken between the last beat of port 3 and the last beat of its report");
      return;
    end
    if (beat.user) begin
      if (!sb_in_progress && !enable_possible())
        fail("first beat of a user taken while ENABLE is clear and no user is in progress");
      if (sb_in_progress)
        user_dropped("s_axis_tuser inside a user");
      user_started(beat);
    end else if (!sb_in_progress) begin
      if (!enable_possible())
        fail("beat taken while ENABLE is clear and no user is in progress");
      return;
    end
    expected_last = (sb_index % 512) == 511;
    if (beat.last != expected_last) begin
      user_dropped(beat.last ? "early s_axis_tlast" : "missing s_axis_tlast");
      return;
    end
    sb_beats[sb_index] = beat.data;
    sb_index++;
    if (sb_index == USER_BEATS)
      user_completed();
  endfunction

  function automatic void core_logic_reset();
    sb_in_progress = 1'b0;
    sb_waiting = 1'b0;
    expect_valid = 1'b0;
    report_have_first = 1'b0;
    sb_index = 0;
    sb_started = 0;
    sb_dropped = 0;
    sb_reports = 0;
    interval_last_start = -1;
    history_push(1'b1);
    note("core logic reset, scoreboard cleared");
  endfunction

  // ------------------------------------------------------------------
  // Report checks
  // ------------------------------------------------------------------

  function automatic void check_report(input logic [63:0] beat0, input logic [63:0] beat1);
    logic [127:0] model;
    logic [127:0] line;
    logic [15:0]  file_seq;
    logic [7:0]   used_cfg;
    bit           cfg_ok;

    sb_reports++;
    reports_total++;
    history_push(1'b0);
    check_count++;
    if (!expect_valid) begin
      fail($sformatf("report with no user waiting: %016h %016h", beat1, beat0));
      return;
    end
    sb_waiting = 1'b0;
    expect_valid = 1'b0;
    history_push(1'b0);

    if (beat0[63:48] != expect_seq[15:0])
      fail($sformatf("report sequence number %0d, expected %0d", beat0[63:48], expect_seq[15:0]));
    if (beat0[3] || beat0[15] || beat0[23] || beat0[31] || beat0[39] || beat1[63:40] != 0)
      fail($sformatf("report reserved bits set: %016h %016h", beat1, beat0));

    // T and s of the configuration held at the first beat
    used_cfg = expect_cfg_primary;
    cfg_ok = beat0[43:40] == expect_cfg_primary[4:1] && beat0[46:44] == expect_cfg_primary[7:5];
    for (int k = 0; k < expect_cfg_alternates.size(); k++)
      if (!cfg_ok && beat0[43:40] == expect_cfg_alternates[k][4:1] && beat0[46:44] == expect_cfg_alternates[k][7:5]) begin
        cfg_ok = 1'b1;
        used_cfg = expect_cfg_alternates[k];
      end
    if (!cfg_ok)
      fail($sformatf("report of user %0d has T %0d s %0d, configured T %0d s %0d", expect_seq,
                     beat0[43:40], beat0[46:44], expect_cfg_primary[4:1], expect_cfg_primary[7:5]));

    // Function against the reference model
    model = model_report(int'(used_cfg[4:1]), int'(used_cfg[7:5]));
    if (beat0[47:0] != model[47:0] || beat1 != model[127:64])
      fail($sformatf("report of user %0d is %010h %012h, reference model gives %010h %012h", expect_seq,
                     beat1[39:0], beat0[47:0], model[103:64], model[47:0]));

    // Function against the case file
    if (expect_index != NO_EXPECT) begin
      line = expect_store[expect_index];
      expect_used[expect_index] = 1'b1;
      file_seq = beat0[63:48] - file_base[expect_file][15:0];
      if (beat0[47:0] != line[47:0] || beat1 != line[127:64] || file_seq != line[63:48])
        fail($sformatf("report of user %0d is %010h %04h %012h, %s.expect line %0d has %010h %04h %012h",
                       expect_seq, beat1[39:0], file_seq, beat0[47:0], file_names[expect_file],
                       expect_index - file_expect_first[expect_file], line[103:64], line[63:48], line[47:0]));
      if (model[47:0] != line[47:0] || model[127:64] != line[127:64])
        fail($sformatf("reference model and %s.expect line %0d disagree", file_names[expect_file],
                       expect_index - file_expect_first[expect_file]));
    end
    note($sformatf("report of user %0d: %016h %016h", expect_seq, beat1, beat0));
  endfunction

  function automatic void report_beat(input logic [63:0] data, input logic last);
    if (!last) begin
      if (report_have_first)
        fail("report beat without m_axis_tlast follows another one");
      report_first = data;
      report_have_first = 1'b1;
    end else begin
      if (!report_have_first) begin
        fail("m_axis_tlast on the first beat of a report");
        return;
      end
      report_have_first = 1'b0;
      check_report(report_first, data);
    end
  endfunction

  // ------------------------------------------------------------------
  // Core clock domain: drive and sample on the falling edge, check on the rising edge
  // ------------------------------------------------------------------

  always @(negedge clk) begin
    logic [127:0] garbage;
    smp_s_tready = s_axis_tready;
    smp_m_tvalid = m_axis_tvalid;
    smp_m_tdata = m_axis_tdata;
    smp_m_tlast = m_axis_tlast;

    // Source
    if (source_taken) begin
      source_presenting = 1'b0;
      source_taken = 1'b0;
    end
    if (source_flush_request) begin
      source_queue.delete();
      source_presenting = 1'b0;
      source_flush_request = 1'b0;
    end
    if (!source_presenting && source_queue.size() > 0) begin
      if (source_queue[0].stop && source_releases > 0) begin
        source_beat_t head;
        head = source_queue.pop_front();
        head.stop = 1'b0;
        source_queue.push_front(head);
        source_releases--;
      end
      if (!source_queue[0].stop && random_below(STREAM_SOURCE, 100) >= source_stall_percent) begin
        source_current = source_queue.pop_front();
        source_presenting = 1'b1;
      end
    end
    if (source_presenting) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = source_current.data;
      s_axis_tuser = source_current.user;
      s_axis_tlast = source_current.last;
    end else begin
      // Idle cycles carry noise, which the block must ignore
      garbage = {random32(STREAM_SOURCE), random32(STREAM_SOURCE), random32(STREAM_SOURCE), random32(STREAM_SOURCE)};
      s_axis_tvalid = 1'b0;
      s_axis_tdata = garbage;
      s_axis_tuser = garbage[0];
      s_axis_tlast = garbage[1];
    end

    // Sink
    if (sink_hold)
      m_axis_tready = sink_allow > 0;
    else
      m_axis_tready = random_below(STREAM_SINK, 100) < sink_ready_percent;
  end

  always @(posedge clk) begin
    bit in_handshake;
    bit out_handshake;
    clk_cycle++;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_last_low_run = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    core_window = (!rst_n && core_low_edges >= quiet_edge)
                  || (rst_n && core_high_edges <= release_edges && core_last_low_run >= quiet_edge);
    if (!ring_rst_n)
      ring_low_clk_edges++;
    else
      ring_low_clk_edges = 0;
    if (core_low_edges == quiet_edge) begin
      core_logic_reset();
      core_reset_seen = 1'b1;
    end

    // No transfer while the core is in reset
    if (core_window) begin
      check_count++;
      if (smp_s_tready)
        fail($sformatf("s_axis_tready high at clk edge %0d %s the core reset pin %s", rst_n ? core_high_edges : core_low_edges,
                       "after", rst_n ? "rose" : "fell"));
      if (smp_m_tvalid)
        fail($sformatf("m_axis_tvalid high at clk edge %0d after the core reset pin %s", rst_n ? core_high_edges : core_low_edges,
                       rst_n ? "rose" : "fell"));
    end

    in_handshake = s_axis_tvalid && smp_s_tready && core_reset_seen;
    out_handshake = smp_m_tvalid && m_axis_tready && core_reset_seen;

    // Report stream holds its beat until taken
    if (m_hold_pending && rst_n && !core_window) begin
      check_count++;
      if (!smp_m_tvalid)
        fail("m_axis_tvalid dropped before the handshake");
      else if (smp_m_tdata != m_hold_data || smp_m_tlast != m_hold_last)
        fail($sformatf("m_axis_tdata or m_axis_tlast changed while waiting: %016h %b to %016h %b", m_hold_data, m_hold_last,
                       smp_m_tdata, smp_m_tlast));
    end
    m_hold_pending = smp_m_tvalid && !m_axis_tready && !core_window && core_reset_seen;
    m_hold_data = smp_m_tdata;
    m_hold_last = smp_m_tlast;

    // Report latency, from the last input beat to m_axis_tvalid
    if (expect_valid && !expect_latency_done && smp_m_tvalid && !report_have_first) begin
      int latency;
      latency = int'(clk_cycle - 1 - expect_last_cycle);
      expect_latency_done = 1'b1;
      latency_last = latency;
      if (latency > latency_max)
        latency_max = latency;
    end

    if (in_handshake) begin
      source_taken = 1'b1;
      beats_taken++;
      if ((!ring_rst_n && ring_low_clk_edges >= CORE_LAG_EDGES) || (ring_rst_n && $realtime < ring_rise_time + ready_block_delay))
        fail("beat taken while the core has no configuration after a ring reset");
      if (rst_n && $realtime < core_rise_time + core_config_delay)
        fail("beat taken before a configuration word can have crossed after the core reset");
      if (!core_window)
        stream_beat(source_current);
    end

    if (out_handshake) begin
      if (sink_hold && sink_allow > 0)
        sink_allow--;
      if (!core_window)
        report_beat(smp_m_tdata, smp_m_tlast);
    end

  end

  // ------------------------------------------------------------------
  // Ring domain: drive and sample on the falling edge, check on the rising edge
  // ------------------------------------------------------------------

  function automatic logic [47:0] make_word(input logic [1:0] kind, input logic error, input logic [4:0] hop,
                                            input logic [7:0] address, input logic [31:0] data);
    return {kind, error, hop, address, data};
  endfunction

  function automatic logic [47:0] noise_word();
    logic [31:0] r;
    logic [31:0] data;
    logic [31:0] other;
    logic [7:0]  address;
    logic [4:0]  hop;
    r = random32(STREAM_RING);
    data = random32(STREAM_RING);
    other = random32(STREAM_RING);
    address = other[7:0];
    hop = (r[9:5] == 0) ? 5'd1 : r[9:5];
    case (r[2:0])
      3'd0, 3'd1: return make_word({1'b1, r[3]}, r[4], r[9:5], address, data);
      3'd2, 3'd3: return make_word({1'b0, r[3]}, r[4], hop, address, data);
      3'd4, 3'd5: return make_word(2'd0, 1'b0, 5'd0, r[10] ? address : {5'd0, r[13:11]}, data);
      default: begin
        case (r[12:11])
          2'd0: address = 8'd0;
          2'd1: address = 8'd4;
          2'd2: address = 8'd5;
          default: address = (address < 8'd6) ? 8'd6 : address;
        endcase
        return make_word(2'd1, 1'b0, 5'd0, address, data);
      end
    endcase
  endfunction

  function automatic ring_slot_t ring_take_input();
    ring_slot_t  slot;
    logic [1:0]  kind;
    logic [4:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
    bit          active;
    bit          error;

    active = ring_rst_n && ring_high_edges >= ring_active_edge;
    slot.word = ring_in_data;
    slot.tag = ring_in_valid ? ring_drive_tag : 32'd0;
    slot.mandatory = active;
    slot.fall_count = ring_fall_count;
    slot.expect_output = ring_in_valid && active;
    slot.expected = ring_in_data;
    slot.data_check = CHECK_EXACT;
    slot.fe_value = fe_value;
    slot.fe_unknown = fe_unknown;
    slot.fe_settle = fe_settle;
    if (slot.tag != 0) begin
      ring_sample_times[slot.tag] = $realtime;
      ring_sample_edges[slot.tag] = ring_high_edges;
    end
    if (!slot.expect_output)
      return slot;

    kind = ring_in_data[47:46];
    hop = ring_in_data[44:40];
    address = ring_in_data[39:32];
    data = ring_in_data[31:0];
    if (kind[1]) begin
      slot.expected = ring_in_data;
    end else if (hop != 0) begin
      slot.expected = {ring_in_data[47:45], hop - 5'd1, ring_in_data[39:0]};
    end else if (kind == 2'd0) begin
      error = address > 8'd5;
      slot.expected = make_word(2'd2, error, 5'd0, address, 32'd0);
      case (address)
        8'd0: slot.expected[31:0] = ID_VALUE;
        8'd1: slot.expected[31:0] = {31'd0, ring_ctrl};
        8'd2: slot.expected[31:0] = {25'd0, ring_thresh};
        8'd3: slot.data_check = CHECK_STATUS;
        8'd4: slot.data_check = CHECK_REPORTS;
        8'd5: slot.data_check = CHECK_DROPPED;
        default: slot.expected[31:0] = 32'd0;
      endcase
    end else begin
      error = !(address == 8'd1 || address == 8'd2 || address == 8'd3);
      slot.expected = make_word(2'd3, error, 5'd0, address, data);
      slot.data_check = error ? CHECK_WRITE_ERROR : CHECK_WRITE;
      case (address)
        8'd1: begin
          ring_ctrl = data[0];
          config_written();
        end
        8'd2: begin
          ring_thresh = data[6:0];
          config_written();
        end
        8'd3: begin
          if (data[0])
            framing_error_clear();
        end
        default: ;
      endcase
    end
    return slot;
  endfunction

  function automatic void status_word_check(input ring_slot_t slot, input logic [31:0] data);
    real now;
    now = $realtime;
    if (data[31:3] != 0)
      fail($sformatf("STATUS reads %08h, unnamed bits set", data));
    if (!rst_n && now - core_fall_time >= RESET_BIT_DELAY && !data[1])
      fail("STATUS core-in-reset bit reads 0 while the core reset is held");
    if (rst_n && now - core_rise_time >= RESET_BIT_DELAY && data[1])
      fail("STATUS core-in-reset bit reads 1 after the core reset ended");
    if (data[1] && data[2])
      fail("STATUS busy reads 1 with the core-in-reset bit set");
    if (!history_accepts(2, {31'd0, data[2]}))
      fail($sformatf("STATUS busy reads %0d, the core held the other value throughout", data[2]));
    if (!slot.fe_unknown && now >= slot.fe_settle && data[0] != slot.fe_value)
      fail($sformatf("STATUS framing-error bit reads %0d, expected %0d", data[0], slot.fe_value));
  endfunction

  function automatic void ring_compare(input ring_slot_t slot, input logic [47:0] out);
    logic [31:0] request_data;
    logic [31:0] data;
    request_data = slot.word[31:0];
    data = out[31:0];
    check_count++;
    if (out[47:32] != slot.expected[47:32]) begin
      fail($sformatf("ring word %012h left as %012h, expected %012h", slot.word, out, slot.expected));
      return;
    end
    case (slot.data_check)
      CHECK_EXACT:
        if (data != slot.expected[31:0])
          fail($sformatf("ring word %012h left as %012h, expected %012h", slot.word, out, slot.expected));
      CHECK_WRITE:
        if (data != request_data)
          fail($sformatf("write response %012h to %012h carries other data", out, slot.word));
      CHECK_WRITE_ERROR:
        if (data != request_data)
          fail($sformatf("error write response %012h to %012h carries other data", out, slot.word));
      CHECK_STATUS:
        status_word_check(slot, data);
      CHECK_REPORTS:
        if (!history_accepts(0, data))
          fail($sformatf("REPORTS reads %0d, the core counted %0d", data, sb_reports));
      CHECK_DROPPED:
        if (!history_accepts(1, data))
          fail($sformatf("DROPPED reads %0d, the core counted %0d", data, sb_dropped));
      default: ;
    endcase
  endfunction

  function automatic void ring_check_output(input ring_slot_t slot);
    bit got;
    got = 1'b0;
    if (smp_ring_valid) begin
      if (slot.expect_output) begin
        got = 1'b1;
        ring_compare(slot, smp_ring_data);
      end else if (ring_rst_n && !ring_window) begin
        fail($sformatf("ring_out_valid with no word in two cycles before, data %012h", smp_ring_data));
      end
    end else if (slot.expect_output && slot.mandatory && slot.fall_count == ring_fall_count) begin
      fail($sformatf("ring word %012h was not forwarded or answered", slot.word));
    end
    if (slot.tag != 0) begin
      ring_results[slot.tag] = {got, smp_ring_data};
      ring_done_tag = slot.tag;
    end
  endfunction

  always @(negedge ring_side_clk) begin
    ring_request_t request;
    logic [63:0]   garbage;
    smp_ring_valid = ring_out_valid;
    smp_ring_data = ring_out_data;
    if (ring_queue.size() > 0) begin
      request = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = request.word;
      ring_drive_tag = request.tag;
    end else if (ring_noise_percent > 0 && random_below(STREAM_RING, 100) < ring_noise_percent) begin
      ring_in_valid = 1'b1;
      ring_in_data = noise_word();
      ring_drive_tag = '0;
    end else begin
      garbage = {random32(STREAM_RING), random32(STREAM_RING)};
      ring_in_valid = 1'b0;
      ring_in_data = garbage[47:0];
      ring_drive_tag = '0;
    end
  end

  always @(posedge ring_side_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0)
        ring_last_low_run = ring_low_edges;
      ring_low_edges = 0;
      ring_high_edges++;
    end
    ring_window = (!ring_rst_n && ring_low_edges >= quiet_edge)
                  || (ring_rst_n && ring_high_edges <= release_edges && ring_last_low_run >= quiet_edge);
    if (ring_window) begin
      check_count++;
      if (smp_ring_valid)
        fail($sformatf("ring_out_valid high at ring_clk edge %0d after the ring reset pin %s",
                       ring_rst_n ? ring_high_edges : ring_low_edges, ring_rst_n ? "rose" : "fell"));
    end
    ring_check_output(ring_slot_2);
    ring_slot_2 = ring_slot_1;
    ring_slot_1 = ring_take_input();
  end

  // ------------------------------------------------------------------
  // Ring access tasks
  // ------------------------------------------------------------------

  // A request waits for the ring logic, so the earliest one is sampled on the fourth edge after the release
  task automatic ring_issue(input logic [47:0] word, output logic [31:0] tag);
    ring_request_t request;
    wait (ring_rst_n && ring_high_edges >= 3);
    ring_next_tag++;
    tag = ring_next_tag;
    request.tag = tag;
    request.word = word;
    ring_queue.push_back(request);
  endtask

  task automatic ring_collect(input logic [31:0] tag, output logic [47:0] response, output bit got);
    logic [48:0] result;
    wait (ring_done_tag >= tag);
    result = ring_results[tag];
    ring_results.delete(tag);
    if (ring_sample_times.exists(tag))
      ring_sample_times.delete(tag);
    if (ring_sample_edges.exists(tag))
      ring_sample_edges.delete(tag);
    got = result[48];
    response = result[47:0];
  endtask

  task automatic ring_access(input logic [47:0] word, output logic [47:0] response, output bit got);
    logic [31:0] tag;
    ring_issue(word, tag);
    ring_collect(tag, response, got);
  endtask

  // Read sampled on the fourth ring_clk edge after the ring reset pin rose,
  // the first edge at which the ring logic is out of reset
  task automatic first_cycle_read(input logic [7:0] address, output logic [47:0] response, output bit got);
    logic [31:0] tag;
    int edges;
    ring_issue(make_word(2'd0, 1'b0, 5'd0, address, 32'd0), tag);
    while (!ring_sample_edges.exists(tag))
      @(posedge ring_side_clk);
    edges = ring_sample_edges[tag];
    check(edges == 4, $sformatf("bench: first-cycle read sampled on ring_clk edge %0d after the release", edges));
    ring_collect(tag, response, got);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] response;
    bit got;
    ring_access(make_word(2'd0, 1'b0, 5'd0, address, 32'd0), response, got);
    data = got ? response[31:0] : 32'hxxxxxxxx;
    if (!got)
      fail($sformatf("no response to the read of register %0d", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] response;
    bit got;
    ring_access(make_word(2'd1, 1'b0, 5'd0, address, data), response, got);
    if (!got)
      fail($sformatf("no response to the write of register %0d", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    check((data & mask) === (value & mask), $sformatf("%s: register %0d reads %08h, expected %08h under mask %08h",
                                                      what, address, data, value, mask));
  endtask

  task automatic configure(input bit enable, input int thresh, input int spread);
    ring_write(8'd2, {25'd0, spread[2:0], thresh[3:0]});
    ring_write(8'd1, {31'd0, enable});
    #(CONFIG_SETTLE * 1ns);
  endtask

  task automatic set_enable(input bit enable);
    ring_write(8'd1, {31'd0, enable});
    #(CONFIG_SETTLE * 1ns);
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic void push_beat(input logic [127:0] data, input bit user, input bit last, input bit stop);
    source_beat_t beat;
    beat = '0;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.stop = stop;
    beat.expect_index = NO_EXPECT;
    source_queue.push_back(beat);
  endfunction

  function automatic void push_generated(input int first, input int count);
    for (int k = first; k < first + count; k++)
      push_beat(gen_beats[k], k == 0, (k % 512) == 511, 1'b0);
  endfunction

  function automatic void gen_put(input int p, input int b, input int n, input longint i, input longint q);
    int index;
    int lane;
    longint i_clamped;
    longint q_clamped;
    index = 512 * p + 16 * b + n / 4;
    lane = n % 4;
    i_clamped = (i > 32767) ? 32767 : (i < -32768) ? -32768 : i;
    q_clamped = (q > 32767) ? 32767 : (q < -32768) ? -32768 : q;
    gen_beats[index][32 * lane +: 16] = i_clamped[15:0];
    gen_beats[index][32 * lane + 16 +: 16] = q_clamped[15:0];
  endfunction

  function automatic void generate_user(input int style);
    for (int k = 0; k < USER_BEATS; k++)
      gen_beats[k] = '0;
    case (style)
      STYLE_UNIFORM:
        for (int k = 0; k < USER_BEATS; k++)
          gen_beats[k] = {random32(STREAM_DATA), random32(STREAM_DATA), random32(STREAM_DATA), random32(STREAM_DATA)};
      STYLE_FULLSCALE:
        for (int p = 0; p < ports; p++)
          for (int b = 0; b < beams; b++)
            for (int n = 0; n < subbands; n++)
              gen_put(p, b, n, random_below(STREAM_DATA, 2) ? 32767 : -32768, random_below(STREAM_DATA, 2) ? 32767 : -32768);
      STYLE_LADDER:
        // Beam 5 + p of port p alone in subband p, so that no two ports correlate
        for (int p = 0; p < ports; p++)
          gen_put(p, 5 + p, p, ladder_amplitude[p], ladder_amplitude[p]);
      default: begin
        // A spectrum per beam index, seen by every port with its own gain, rotation and noise
        for (int b = 0; b < beams; b++) begin
          longint amplitude;
          amplitude = longint'(1) << (3 + random_below(STREAM_DATA, 11));
          for (int n = 0; n < subbands; n++) begin
            shared_i[b][n] = random_signed(STREAM_DATA, amplitude);
            shared_q[b][n] = random_signed(STREAM_DATA, amplitude);
          end
        end
        for (int p = 0; p < ports; p++) begin
          int offset;
          case (random_below(STREAM_DATA, 4))
            0: offset = 1;
            1: offset = 31;
            default: offset = 0;
          endcase
          for (int b = 0; b < beams; b++) begin
            int mode;
            mode = random_below(STREAM_DATA, 16);
            if (mode == 0) begin
              // zero beam
            end else if (mode == 1 && b > 0) begin
              // swapped copy of a lower beam, for an exact power tie
              int source_beam;
              source_beam = random_below(STREAM_DATA, b);
              for (int n = 0; n < subbands; n++) begin
                logic [127:0] word;
                logic signed [15:0] i_part;
                logic signed [15:0] q_part;
                word = gen_beats[512 * p + 16 * source_beam + n / 4];
                i_part = word[32 * (n % 4) +: 16];
                q_part = word[32 * (n % 4) + 16 +: 16];
                gen_put(p, b, n, longint'(q_part), longint'(i_part));
              end
            end else begin
              int     source_beam;
              longint gain;
              longint noise_gain;
              longint noise_amplitude;
              int     rotation;
              int     shift;
              source_beam = (b + offset) % 32;
              gain = random_below(STREAM_DATA, 4);
              noise_gain = random_below(STREAM_DATA, 4);
              if (gain == 0 && noise_gain == 0)
                noise_gain = 1;
              rotation = random_below(STREAM_DATA, 4);
              shift = random_below(STREAM_DATA, 3);
              noise_amplitude = longint'(1) << (2 + random_below(STREAM_DATA, 12));
              for (int n = 0; n < subbands; n++) begin
                longint si;
                longint sq;
                longint i;
                longint q;
                case (rotation)
                  0: begin si = shared_i[source_beam][n]; sq = shared_q[source_beam][n]; end
                  1: begin si = -shared_q[source_beam][n]; sq = shared_i[source_beam][n]; end
                  2: begin si = -shared_i[source_beam][n]; sq = -shared_q[source_beam][n]; end
                  default: begin si = shared_q[source_beam][n]; sq = -shared_i[source_beam][n]; end
                endcase
                i = (gain * si + noise_gain * random_signed(STREAM_DATA, noise_amplitude)) >>> shift;
                q = (gain * sq + noise_gain * random_signed(STREAM_DATA, noise_amplitude)) >>> shift;
                gen_put(p, b, n, i, q);
              end
            end
          end
        end
      end
    endcase
  endfunction

  // Generation runs in one process, because Verilator inlines a function at every call
  int generator_style = 0;
  bit generator_busy = 1'b0;

  always @(posedge generator_busy) begin
    generate_user(generator_style);
    generator_busy = 1'b0;
  end

  task automatic make_user(input int style);
    generator_style = style;
    generator_busy = 1'b1;
    wait (!generator_busy);
  endtask

  task automatic queue_user(input int style);
    make_user(style);
    push_generated(0, USER_BEATS);
  endtask

  task automatic source_flush();
    source_flush_request = 1'b1;
    @(negedge clk);
    #(1ps);
  endtask

  task automatic source_release();
    source_releases++;
  endtask

  task automatic wait_idle(input real timeout_ns);
    real start;
    start = $realtime;
    while (source_queue.size() != 0 || source_presenting || sb_in_progress || sb_waiting) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("stream did not finish within %0.0f ns: %0d beats queued, user in progress %0d, waiting %0d",
                       timeout_ns, source_queue.size(), sb_in_progress, sb_waiting));
        return;
      end
      @(posedge clk);
    end
  endtask

  // A beat offered before this point may still be taken, and then lost with the core logic
  task automatic wait_core_in_reset();
    while (rst_n || core_low_edges < quiet_edge)
      @(posedge clk);
  endtask

  task automatic wait_beat_index(input int index, input real timeout_ns);
    real start;
    start = $realtime;
    while (!(sb_in_progress && sb_index >= index)) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("user did not reach beat %0d within %0.0f ns", index, timeout_ns));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_source_stopped(input real timeout_ns);
    real start;
    start = $realtime;
    while (source_presenting || source_queue.size() == 0 || !source_queue[0].stop) begin
      if ($realtime - start > timeout_ns) begin
        fail("source did not reach its stop mark");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_beats_taken(input int unsigned count, input real timeout_ns, input string what);
    real start;
    start = $realtime;
    while (beats_taken < count) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: no beat taken within %0.0f ns", what, timeout_ns));
        return;
      end
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic play_case(input string name, output bit found);
    string       base;
    int          beat_count;
    int          report_count;
    logic [7:0]  config_byte;
    int          completed;
    int          index;
    bit          in_progress;
    int          first;
    int          expect_first;
    int          file_id;

    found = 1'b0;
    base = {CASE_FOLDER, name};
    if (!file_exists({base, ".info"}) || !file_exists({base, ".beats"}) || !file_exists({base, ".expect"})) begin
      fail($sformatf("case %s is missing from %s", name, CASE_FOLDER));
      return;
    end
    case_info[0] = '1;
    case_info[1] = '1;
    case_info[2] = '1;
    $readmemh({base, ".info"}, case_info);
    beat_count = int'(case_info[0]);
    report_count = int'(case_info[1]);
    config_byte = case_info[2][7:0];
    if (beat_count <= 0 || beat_count > CASE_BEATS_MAX || report_count < 0 || report_count > CASE_REPORTS_MAX
        || case_info[2][31:7] != 0) begin
      fail($sformatf("case %s: unusable info %h %h %h", name, case_info[0], case_info[1], case_info[2]));
      return;
    end
    for (int k = 0; k < beat_count; k++)
      case_beats[k] = '1;
    for (int k = 0; k < report_count; k++)
      case_expect[k] = '1;
    $readmemh({base, ".beats"}, case_beats, 0, beat_count - 1);
    if (report_count > 0)
      $readmemh({base, ".expect"}, case_expect, 0, report_count - 1);
    for (int k = 0; k < beat_count; k++)
      if (case_beats[k][131:130] != 0) begin
        fail($sformatf("case %s: beat line %0d missing or malformed", name, k));
        return;
      end
    for (int k = 0; k < report_count; k++)
      if (case_expect[k][3]) begin
        fail($sformatf("case %s: expect line %0d missing or malformed", name, k));
        return;
      end

    // Which users of the file complete, under the framing rules
    case_first_expect.delete();
    completed = 0;
    in_progress = 1'b0;
    index = 0;
    first = 0;
    for (int k = 0; k < beat_count; k++) begin
      if (case_beats[k][129]) begin
        in_progress = 1'b1;
        index = 0;
        first = k;
      end
      if (in_progress) begin
        if (case_beats[k][128] != ((index % 512) == 511)) begin
          in_progress = 1'b0;
        end else begin
          index++;
          if (index == USER_BEATS) begin
            case_first_expect[first] = completed;
            completed++;
            in_progress = 1'b0;
          end
        end
      end
    end
    check(completed == report_count, $sformatf("case %s: %0d users complete under the framing rules, info gives %0d reports",
                                               name, completed, report_count));
    if (completed != report_count)
      return;

    // Configure once the previous beats are taken
    while (source_queue.size() != 0 || source_presenting)
      @(posedge clk);
    configure(1'b1, int'(config_byte[3:0]), int'(config_byte[6:4]));

    file_count++;
    file_id = file_count;
    file_names[file_id] = name;
    expect_first = expect_store.size();
    file_expect_first[file_id] = expect_first;
    file_expect_count[file_id] = report_count;
    for (int k = 0; k < report_count; k++) begin
      expect_store.push_back(case_expect[k]);
      expect_used.push_back(1'b0);
    end
    for (int k = 0; k < beat_count; k++) begin
      source_beat_t beat;
      beat = '0;
      beat.data = case_beats[k][127:0];
      beat.user = case_beats[k][129];
      beat.last = case_beats[k][128];
      beat.file_id = file_id[7:0];
      beat.file_start = k == 0;
      beat.expect_index = case_first_expect.exists(k) ? 16'(expect_first + case_first_expect[k]) : NO_EXPECT;
      source_queue.push_back(beat);
    end
    found = 1'b1;
    note($sformatf("case %s queued: %0d beats, %0d reports, T %0d s %0d", name, beat_count, report_count,
                   config_byte[3:0], config_byte[6:4]));
  endtask

  task automatic run_case(input string name, input real timeout_ns);
    bit found;
    play_case(name, found);
    if (found)
      wait_idle(timeout_ns);
  endtask

  task automatic check_case_lines();
    for (int id = 1; id <= file_count; id++)
      for (int k = 0; k < file_expect_count[id]; k++)
        check(expect_used[file_expect_first[id] + k], $sformatf("%s.expect line %0d was never reported", file_names[id], k));
  endtask

  // ------------------------------------------------------------------
  // Shared checks
  // ------------------------------------------------------------------

  // Examples from the specification
  task automatic model_self_test();
    logic [127:0] report;
    logic [127:0] expected;
    logic [15:0]  ladder [4] = '{16'd1000, 16'd2000, 16'd200, 16'd2000};
    for (int example = 0; example < 4; example++) begin
      for (int k = 0; k < USER_BEATS; k++)
        sb_beats[k] = (example == 1) ? {4{16'd1000, 16'd1000}} : 128'd0;
      if (example == 2)
        for (int p = 0; p < ports; p++)
          sb_beats[512 * p + 16][31:0] = {16'd1, 16'd2};
      if (example == 3)
        for (int p = 0; p < ports; p++)
          sb_beats[512 * p + 16 * (5 + p)][32 * p +: 32] = {ladder[p], ladder[p]};
      case (example)
        // All zero: rank 4 at code 194, beams 3, 2, 1, 0
        0: expected = {64'd0, 64'h0000_2800_2142_63f4};
        // I = Q = 1000 at T 15, s 7: rank 1, port 0, slot 0, beam 0, and no valid combination above
        1: expected = {64'd128000000, 64'h0000_7f00_0000_0011};
        // Beam 1 at power 5 in every port: candidates 1, 0, 2, 3, and only rank 1 passes the spread test
        2: expected = {64'd5, 64'h0000_a800_0000_0111};
        // Beam 5 + p of port p alone in subband p, at powers 1/4, 1, 1/100 and 1 of the largest:
        // rank 4 fails the spread test and rank 3 passes with equality
        default: expected = {64'd18000000, 64'h0000_a808_0006_05b3};
      endcase
      report = model_report(example == 1 ? 15 : 8, example == 1 ? 7 : 2);
      check(report == expected, $sformatf("reference model gives %032h for example %0d, expected %032h", report, example, expected));
    end
  endtask

  task automatic check_reset_values();
    expect_read(8'd0, '1, ID_VALUE, "ID after reset");
    expect_read(8'd1, '1, 32'd0, "CTRL after reset");
    expect_read(8'd2, '1, {25'd0, THRESH_RESET}, "THRESH after reset");
    expect_read(8'd3, '1, 32'd0, "STATUS after reset");
    expect_read(8'd4, '1, 32'd0, "REPORTS after reset");
    expect_read(8'd5, '1, 32'd0, "DROPPED after reset");
  endtask

  // Reads the shadow once it has caught up with the scoreboard
  task automatic check_counters(input string what);
    #((STATUS_AGE + 20.0) * 1ns);
    expect_read(8'd4, '1, sb_reports, {what, ": REPORTS"});
    expect_read(8'd5, '1, sb_dropped, {what, ": DROPPED"});
    expect_read(8'd3, 32'h6, {29'd0, sb_in_progress || sb_waiting, 2'b00}, {what, ": STATUS"});
  endtask

  // The framing-error bit is set after a drop and cleared by writing 1
  task automatic check_framing_clear(input string what);
    logic [31:0] tag_write;
    logic [31:0] tag_read;
    logic [47:0] response;
    bit got;
    int unsigned dropped_before;
    #((STATUS_AGE + 20.0) * 1ns);
    dropped_before = users_dropped_total;
    expect_read(8'd3, 32'h1, 32'h1, {what, ": framing-error bit after a drop"});
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd3, 32'h1), tag_write);
    ring_issue(make_word(2'd0, 1'b0, 5'd0, 8'd3, 32'h0), tag_read);
    ring_collect(tag_write, response, got);
    check(got && response[47:46] == 2'd3 && !response[45], {what, ": STATUS write answered without error"});
    ring_collect(tag_read, response, got);
    if (users_dropped_total == dropped_before)
      check(got && !response[0], $sformatf("%s: framing-error bit reads %0d in the ring cycle after the clear", what, response[0]));
    #(20 * RING_PERIOD * 1ns);
    ring_access(make_word(2'd0, 1'b0, 5'd0, 8'd3, 32'h0), response, got);
    if (users_dropped_total == dropped_before)
      check(got && !response[0], $sformatf("%s: framing-error bit reads %0d 20 ring cycles after the clear", what, response[0]));
  endtask

  task automatic drop_one();
    push_beat({random32(STREAM_DATA), random32(STREAM_DATA), random32(STREAM_DATA), random32(STREAM_DATA)}, 1'b1, 1'b1, 1'b0);
    wait_idle(5000.0);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_directed();
    model_self_test();
    check_reset_values();
    ring_noise_percent = 10;
    run_case("zero", 20000.0);
    run_case("beam1", 20000.0);
    run_case("const1000", 20000.0);
    run_case("fullscale", 30000.0);
    run_case("ties", 40000.0);
    run_case("thresh0", 40000.0);
    run_case("thresh15", 40000.0);
    run_case("spread0", 40000.0);
    run_case("spread7", 40000.0);
    run_case("sensitive", 80000.0);
    run_case("limited_set", 30000.0);
    run_case("limited_clear", 20000.0);
    run_case("limited_alternate", 60000.0);
    check_case_lines();
  endtask

  task automatic test_random();
    string names [4];
    int first;
    first = (seed % 2 == 1) ? 1 : 5;
    for (int k = 0; k < 4; k++)
      names[k] = $sformatf("random%0d", first + k);
    ring_noise_percent = 25;
    for (int k = 0; k < 4; k++) begin
      source_stall_percent = random_below(STREAM_TEST, 50);
      sink_ready_percent = 20 + random_below(STREAM_TEST, 81);
      run_case(names[k], 80000.0);
    end
    check_case_lines();

    // Generated users, with THRESH written during each user for the next one
    for (int k = 0; k < 2; k++) begin
      int thresh;
      int spread;
      source_stall_percent = random_below(STREAM_TEST, 30);
      sink_ready_percent = 30 + random_below(STREAM_TEST, 71);
      thresh = random_below(STREAM_TEST, 16);
      spread = random_below(STREAM_TEST, 8);
      queue_user(k == 0 ? STYLE_STRUCTURED : STYLE_UNIFORM);
      wait_beat_index(700 + random_below(STREAM_TEST, 1000), 20000.0);
      configure(1'b1, thresh, spread);
      wait_idle(60000.0);
    end
    queue_user(STYLE_FULLSCALE);
    wait_idle(60000.0);
    check_counters("random");
  endtask

  task automatic test_framing();
    string names [3];
    bit found;
    names[0] = "framing_tuser";
    names[1] = "framing_tlast";
    names[2] = "framing_stray";
    ring_noise_percent = 20;
    for (int k = 0; k < 3; k++) begin
      source_stall_percent = (k == 2) ? 20 : 0;
      sink_ready_percent = (k == 2) ? 60 : 100;
      play_case(names[k], found);
      if (found) begin
        wait_idle(200000.0);
        check_counters(names[k]);
        check_framing_clear(names[k]);
      end
    end
    check_case_lines();
  endtask

  task automatic test_ring();
    logic [47:0] response;
    logic [47:0] word;
    logic [31:0] data;
    logic [31:0] tags [$];
    bit got;
    logic [7:0] unmapped [11] = '{8'd6, 8'd7, 8'd8, 8'd15, 8'd16, 8'd63, 8'd64, 8'd127, 8'd128, 8'd200, 8'd255};

    check_reset_values();

    // Unmapped and read-only addresses
    for (int k = 0; k < 11; k++) begin
      ring_access(make_word(2'd0, 1'b0, 5'd0, unmapped[k], 32'd0), response, got);
      check(got && response[47:46] == 2'd2 && response[45] && response[31:0] == 0,
            $sformatf("read of unmapped address %0d answered %012h", unmapped[k], response));
      ring_access(make_word(2'd1, 1'b0, 5'd0, unmapped[k], random32(STREAM_TEST)), response, got);
      check(got && response[47:46] == 2'd3 && response[45],
            $sformatf("write to unmapped address %0d answered %012h", unmapped[k], response));
    end
    ring_access(make_word(2'd1, 1'b0, 5'd0, 8'd0, 32'h0), response, got);
    check(got && response[45], "write to ID gives no error");
    ring_access(make_word(2'd1, 1'b0, 5'd0, 8'd4, 32'h12345678), response, got);
    check(got && response[45], "write to REPORTS gives no error");
    ring_access(make_word(2'd1, 1'b0, 5'd0, 8'd5, 32'hffffffff), response, got);
    check(got && response[45], "write to DROPPED gives no error");
    check_reset_values();

    // Named bits only
    ring_write(8'd1, 32'hfffffffe);
    expect_read(8'd1, '1, 32'd0, "CTRL after writing ones to unnamed bits");
    ring_write(8'd2, 32'hffffff80 | 32'h35);
    expect_read(8'd2, '1, 32'h35, "THRESH after writing ones to unnamed bits");
    ring_access(make_word(2'd1, 1'b0, 5'd0, 8'd3, 32'hfffffffe), response, got);
    check(got && response[47:46] == 2'd3 && !response[45], "write to STATUS gives an error");
    expect_read(8'd3, '1, 32'd0, "STATUS after writing zero to bit 0");

    // Forwarding of every hop count, and responses passing
    for (int hop = 1; hop < 32; hop++) begin
      ring_issue(make_word({1'b0, hop[0]}, random32(STREAM_TEST) % 2 == 1, hop[4:0], random32(STREAM_TEST), random32(STREAM_TEST)), data);
      tags.push_back(data);
    end
    for (int k = 0; k < 64; k++) begin
      ring_issue(make_word({1'b1, k[0]}, random32(STREAM_TEST) % 2 == 1, random32(STREAM_TEST), random32(STREAM_TEST),
                           random32(STREAM_TEST)), data);
      tags.push_back(data);
    end
    while (tags.size() > 0) begin
      ring_collect(tags.pop_front(), response, got);
      check(got, "forwarded ring word was lost");
    end

    // Back to back traffic with hop-0 reads of every register
    for (int k = 0; k < 200; k++) begin
      if (k % 3 == 0)
        word = make_word(2'd0, 1'b0, 5'd0, {5'd0, random32(STREAM_TEST) % 8}, random32(STREAM_TEST));
      else
        word = noise_word();
      ring_issue(word, data);
      tags.push_back(data);
    end
    while (tags.size() > 0)
      ring_collect(tags.pop_front(), response, got);

    // Writes in consecutive ring cycles while configuration words are crossing
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd2, 32'h7f), data);
    tags.push_back(data);
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd1, 32'h1), data);
    tags.push_back(data);
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd2, 32'h00), data);
    tags.push_back(data);
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd2, 32'h5b), data);
    tags.push_back(data);
    while (tags.size() > 0)
      ring_collect(tags.pop_front(), response, got);
    #(CONFIG_SETTLE * 1ns);

    // A user under heavy ring traffic, with busy read during it
    ring_noise_percent = 60;
    sink_ready_percent = 50;
    queue_user(STYLE_STRUCTURED);
    wait_beat_index(1200, 20000.0);
    expect_read(8'd3, 32'h4, 32'h4, "STATUS busy during a user");
    wait_idle(60000.0);
    ring_noise_percent = 0;
    check_counters("ring");

    // Framing-error bit, and a write of 0 to bit 0 that must not clear it
    drop_one();
    #((STATUS_AGE + 20.0) * 1ns);
    ring_write(8'd3, 32'h0);
    expect_read(8'd3, 32'h1, 32'h1, "framing-error bit after writing 0");
    check_framing_clear("ring");
    ring_noise_percent = 30;
    check_counters("ring end");
  endtask

  // Reads of STATUS, REPORTS and DROPPED at every ring_clk edge around the
  // ring's copy of the core reset. The counts are nonzero and a user is in
  // progress before the reset. The copy takes effect on the fourth ring_clk
  // edge after the pin falls and is released on the fourth after it rises
  // (Resets, Minimum length), and a read leaves one ring edge after the
  // edge that takes it (Register ring). So a read taken at the third edge
  // after the fall, or later up to the second edge after the rise, meets
  // the core in reset: STATUS bit 1 is set, and busy, REPORTS and DROPPED
  // read 0 (Registers). A read taken earlier sees the counts before the
  // reset, and one taken from the third edge after the rise sees the cleared
  // core, with no user offered. The reads run back to back, and the pin falls
  // just after the read at position lead of the run is taken, so that the
  // read taken at the third edge after the fall is STATUS, REPORTS, STATUS
  // or DROPPED as lead goes round.
  task automatic core_reset_read_sweep(input int lead);
    localparam int READS = 44;
    localparam logic [7:0] ORDER [4] = '{8'd3, 8'd4, 8'd3, 8'd5};
    logic [31:0] tags [READS];
    logic [7:0]  addresses [READS];
    real         times [READS];
    logic [47:0] response;
    bit          got;
    int unsigned reports_before;
    int unsigned dropped_before;
    real         length;
    real         fall;
    real         rise;
    int          count [3];

    queue_user(STYLE_STRUCTURED);
    wait_idle(60000.0);
    drop_one();
    queue_user(STYLE_STRUCTURED);
    wait_beat_index(200 + random_below(STREAM_TEST, 1000), 20000.0);
    source_flush();
    #((STATUS_AGE + 20.0) * 1ns);
    reports_before = sb_reports;
    dropped_before = sb_dropped;
    check(reports_before != 0 && dropped_before != 0 && sb_in_progress,
          "bench: core reset read sweep needs nonzero counts and a user in progress");

    for (int k = 0; k < READS; k++) begin
      addresses[k] = ORDER[k % 4];
      ring_issue(make_word(2'd0, 1'b0, 5'd0, addresses[k], 32'd0), tags[k]);
    end
    while (!ring_sample_times.exists(tags[lead]))
      @(posedge ring_side_clk);
    #((0.1 + random_below(STREAM_TEST, 97) * 0.1) * 1ns);
    set_resets(1'b0, 1'b1);
    fall = core_fall_time;
    length = RESET_MIN_LENGTH + random_below(STREAM_TEST, 41);
    #(length * 1ns);
    set_resets(1'b1, 1'b1);
    rise = core_rise_time;
    wait (ring_done_tag >= tags[READS - 1]);
    foreach (tags[k]) begin
      check(ring_sample_times.exists(tags[k]), "bench: sweep read without its sample time");
      times[k] = ring_sample_times[tags[k]];
    end

    count = '{0, 0, 0};
    foreach (tags[k]) begin
      int          after_fall;
      int          after_rise;
      int          phase;
      logic [31:0] expected;
      logic [31:0] mask;
      string       name;

      ring_collect(tags[k], response, got);
      after_fall = (times[k] > fall) ? $rtoi($floor((times[k] - fall) / RING_PERIOD)) + 1 : 0;
      after_rise = (times[k] > rise) ? $rtoi($floor((times[k] - rise) / RING_PERIOD)) + 1 : 0;
      phase = (after_fall < 3) ? 0 : (after_rise < 3) ? 1 : 2;
      count[phase]++;
      case (addresses[k])
        8'd3: begin
          name = "STATUS";
          mask = 32'h6;
          expected = (phase == 0) ? 32'h4 : (phase == 1) ? 32'h2 : 32'h0;
        end
        8'd4: begin
          name = "REPORTS";
          mask = '1;
          expected = (phase == 0) ? reports_before : 32'd0;
        end
        default: begin
          name = "DROPPED";
          mask = '1;
          expected = (phase == 0) ? dropped_before : 32'd0;
        end
      endcase
      check(got && (response[31:0] & mask) == expected,
            $sformatf("%s read taken at ring_clk edge %0d after the core reset pin fell (%0d after it rose) returned %08h, expected %08h under mask %08h",
                      name, after_fall, after_rise, got ? response[31:0] : 32'hx, expected, mask));
    end
    check(count[0] >= 4 && count[1] >= 4 && count[2] >= 4,
          $sformatf("bench: core reset read sweep took %0d, %0d and %0d reads before, in and after the reset",
                    count[0], count[1], count[2]));
  endtask

  task automatic test_reset_core();
    logic [47:0] response;
    bit got;
    int beat;
    int decision_latency;
    int unsigned ladder_reports;

    configure(1'b1, 3, 5);
    ring_noise_percent = 15;
    queue_user(STYLE_STRUCTURED);
    wait_idle(60000.0);
    drop_one();
    #((STATUS_AGE + 20.0) * 1ns);
    expect_read(8'd3, 32'h1, 32'h1, "framing-error bit after a drop");

    // Register reads at every ring edge around the core reset, with the
    // onset edge's read on each register in turn
    for (int lead = 5; lead < 9; lead++)
      core_reset_read_sweep(lead);

    // Core reset in mid-user, the next user offered during the reset and after it
    queue_user(STYLE_STRUCTURED);
    beat = 300 + random_below(STREAM_TEST, 1500);
    wait_beat_index(beat, 20000.0);
    set_resets(1'b0, 1'b1);
    source_flush();
    wait_core_in_reset();
    queue_user(STYLE_STRUCTURED);
    #((RESET_BIT_DELAY + 5.0) * 1ns);
    expect_read(8'd3, 32'h6, 32'h2, "STATUS while the core reset is held");
    expect_read(8'd4, '1, 32'd0, "REPORTS while the core reset is held");
    expect_read(8'd5, '1, 32'd0, "DROPPED while the core reset is held");
    #(random_below(STREAM_TEST, 40) * 1ns);
    set_resets(1'b1, 1'b1);
    ring_access(make_word(2'd0, 1'b0, 5'd0, 8'd2, 32'd0), response, got);
    check(got && response[31:0] == 32'h53, "THRESH read just after the core reset");
    wait_idle(60000.0);
    check(sb_reports == 1 && sb_started == 1, "user after the core reset did not restart the sequence");
    expect_read(8'd3, 32'h1, 32'h1, "framing-error bit after a core reset");

    // Cleared bit stays clear across a core reset, with DROPPED not zero
    // until the core reset clears it. The reset is held long enough for the
    // ring copy to arrive before the core side is released.
    drop_one();
    check_framing_clear("before core reset");
    pulse_resets(1'b1, 1'b0, 3 * RESET_MIN_LENGTH);
    #((2 * STATUS_AGE) * 1ns);
    expect_read(8'd3, 32'h1, 32'h0, "framing-error bit after a core reset with a cleared bit");
    check_counters("after core reset");

    // Core reset while a report is waiting, then while it is half sent
    for (int k = 0; k < 2; k++) begin
      int unsigned reports_before;
      reports_before = reports_total;
      sink_hold = 1'b1;
      sink_allow = k;
      queue_user(STYLE_STRUCTURED);
      while (!(expect_valid && smp_m_tvalid && (k == 0 || report_have_first)))
        @(posedge clk);
      repeat (20 + random_below(STREAM_TEST, 20))
        @(posedge clk);
      pulse_resets(1'b1, 1'b0, RESET_MIN_LENGTH + random_below(STREAM_TEST, 20));
      repeat (5)
        @(posedge clk);
      check(!smp_m_tvalid, "m_axis_tvalid still high after a core reset");
      sink_hold = 1'b0;

      // Long enough for a search and its report, should a reset leave one behind
      #(3000.0 * 1ns);
      check(!expect_valid && reports_total == reports_before, "report of a user lost by a core reset was sent");
    end

    // Core reset while the search decides its ranks
    // The ladder at 1, 1/10, 1/100 and 1/1000 of the largest power fails the
    // spread test at ranks 4, 3 and 2 and reports rank 1 with the flag set.
    // The search decides a rank every 24 cycles, the failed ones 26, 50 and
    // 74 cycles before the report rises, and the state of a failed decision
    // must not reach the next user. Each reset takes the logic a few cycles
    // before one of these decisions, timed from the ladder's own latency.
    sink_ready_percent = 100;
    configure(1'b1, 3, 1);
    ladder_reports = reports_total;
    ladder_amplitude = '{2000, 632, 200, 63};
    queue_user(STYLE_LADDER);
    wait_idle(60000.0);
    check(reports_total == ladder_reports + 1 && report_first[47], "ladder user reported without the spread-limited flag");
    decision_latency = latency_last;
    foreach (DECISION_RESETS[k]) begin
      longint reset_cycle;
      ladder_amplitude = '{2000, 632, 200, 63};
      queue_user(STYLE_LADDER);
      while (!expect_valid)
        @(posedge clk);
      reset_cycle = expect_last_cycle + decision_latency - DECISION_RESETS[k];
      while (clk_cycle < reset_cycle - quiet_edge)
        @(posedge clk);
      @(negedge clk);
      pulse_resets(1'b1, 1'b0, RESET_MIN_LENGTH);

      // Equal powers pass at rank 4, so the flag must be clear
      ladder_amplitude = '{2000, 2000, 2000, 2000};
      queue_user(STYLE_LADDER);
      wait_idle(60000.0);
      check(sb_reports == 1 && !report_first[47],
            $sformatf("user after a core reset %0d cycles before a ladder report carries the spread-limited flag",
                      DECISION_RESETS[k]));
    end

    // Offered from the first cycle after a minimum-length reset
    sink_ready_percent = 70;
    queue_user(STYLE_UNIFORM);
    wait_beat_index(900, 20000.0);
    set_resets(1'b0, 1'b1);
    source_flush();
    wait_core_in_reset();
    queue_user(STYLE_STRUCTURED);
    #((RESET_MIN_LENGTH - ($realtime - core_fall_time)) * 1ns);
    set_resets(1'b1, 1'b1);
    wait_idle(60000.0);
    check(sb_reports == 1, "user offered right after a core reset was not reported");
    check_counters("reset_core end");
  endtask

  task automatic test_reset_ring();
    logic [47:0] response;
    bit got;
    int unsigned started;

    configure(1'b1, 11, 1);
    ring_noise_percent = 15;
    queue_user(STYLE_STRUCTURED);
    wait_idle(60000.0);
    drop_one();

    // Ring reset in mid-user, with ring words in flight
    queue_user(STYLE_STRUCTURED);
    wait_beat_index(200 + random_below(STREAM_TEST, 1600), 20000.0);
    ring_noise_percent = 90;
    #(random_below(STREAM_TEST, 1000) * 10ps);
    set_resets(1'b1, 1'b0);
    #((RESET_MIN_LENGTH + random_below(STREAM_TEST, 60)) * 1ns);
    ring_noise_percent = 0;
    set_resets(1'b1, 1'b1);
    first_cycle_read(8'd0, response, got);
    check(got && response == make_word(2'd2, 1'b0, 5'd0, 8'd0, ID_VALUE),
          $sformatf("read in the first ring cycle after a ring reset answered %012h (got %0d)", response, got));
    expect_read(8'd1, '1, 32'd0, "CTRL after a ring reset");
    expect_read(8'd2, '1, {25'd0, THRESH_RESET}, "THRESH after a ring reset");
    ring_noise_percent = 15;
    #((STATUS_AGE + 20.0) * 1ns);
    expect_read(8'd3, 32'h1, 32'h0, "framing-error bit after a ring reset");
    expect_read(8'd5, '1, sb_dropped, "DROPPED after a ring reset");
    #(30 * RING_PERIOD * 1ns);
    expect_read(8'd3, 32'h1, 32'h0, "framing-error bit 30 ring cycles after a ring reset");
    wait_idle(60000.0);
    check(sb_reports == 2, "user in progress across a ring reset was not reported");

    // ENABLE is back at 0, so the next user waits for it
    started = users_started_total;
    queue_user(STYLE_STRUCTURED);
    #(2000.0 * 1ns);
    check(users_started_total == started && source_presenting, "user started while ENABLE was clear after a ring reset");
    configure(1'b1, 4, 6);
    wait_idle(60000.0);

    // A cleared framing error stays clear across a ring reset
    drop_one();
    check_framing_clear("before ring reset");
    pulse_resets(1'b0, 1'b1, RESET_MIN_LENGTH);
    first_cycle_read(8'd3, response, got);
    check(got && response[47:32] == 16'h8003, $sformatf("STATUS read in the first ring cycle after a ring reset answered %012h", response));
    #((STATUS_AGE + 40.0) * 1ns);
    expect_read(8'd3, 32'h1, 32'h0, "framing-error bit after a ring reset that followed a clear");

    // A ring reset while a report waits leaves the report alone
    configure(1'b1, 14, 0);
    sink_hold = 1'b1;
    sink_allow = 0;
    queue_user(STYLE_UNIFORM);
    while (!(expect_valid && smp_m_tvalid))
      @(posedge clk);
    pulse_resets(1'b0, 1'b1, RESET_MIN_LENGTH + 17.0);
    #(100.0 * 1ns);
    sink_hold = 1'b0;
    wait_idle(20000.0);
    check_counters("reset_ring end");
  endtask

  // Keeps beats offered: users that are dropped by the next one's s_axis_tuser
  task automatic keep_traffic();
    if (source_queue.size() < 200) begin
      make_user(STYLE_UNIFORM);
      push_generated(0, 200 + random_below(STREAM_TEST, 400));
    end
  endtask

  task automatic reset_sweep(input bit core, input bit ring, input int points, input real step);
    logic [31:0] tag;
    logic [47:0] response;
    bit got;
    real written;
    int unsigned taken;
    logic [6:0] value;

    for (int k = 0; k < points; k++) begin
      keep_traffic();
      value = random32(STREAM_TEST);
      ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd2, {25'd0, value}), tag);
      while (!ring_sample_times.exists(tag))
        @(posedge ring_side_clk);
      written = ring_sample_times[tag];
      if (written + k * step > $realtime)
        #((written + k * step - $realtime) * 1ns);
      pulse_resets(core, ring, RESET_MIN_LENGTH);
      ring_collect(tag, response, got);
      if (ring) begin
        first_cycle_read(8'd0, response, got);
        check(got && response[31:0] == ID_VALUE, $sformatf("read in the first ring cycle after a reset answered %012h", response));
        expect_read(8'd2, '1, {25'd0, THRESH_RESET}, "THRESH after a ring reset");
        ring_write(8'd2, {25'd0, value});
        ring_write(8'd1, 32'd1);
      end else begin
        expect_read(8'd2, '1, {25'd0, value}, "THRESH written around a core reset");
      end
      keep_traffic();
      taken = beats_taken;
      wait_beats_taken(taken + 1, 5000.0, $sformatf("reset sweep point %0d", k));
      if (k % 4 == 0)
        expect_read(8'd3, 32'h2, 32'h0, "core-in-reset bit after the sweep point");
    end
  endtask

  task automatic full_user_check(input int thresh, input int spread);
    source_flush();
    configure(1'b1, thresh, spread);
    queue_user(STYLE_STRUCTURED);
    wait_idle(60000.0);
  endtask

  task automatic test_reset_min();
    real clk_step;
    clk_step = (clk_high_ps + clk_low_ps) / 1000.0 * 1.03;
    configure(1'b1, 5, 6);
    ring_noise_percent = 20;
    source_stall_percent = 10;
    sink_ready_percent = 80;

    // Core alone, over every clk cycle of a configuration write and of the status refresh
    reset_sweep(1'b1, 1'b0, 120, clk_step);
    full_user_check(13, 3);

    // Ring alone, over every ring cycle of a configuration write
    reset_sweep(1'b0, 1'b1, 12, RING_PERIOD + 0.37);
    full_user_check(2, 7);

    // Both together
    reset_sweep(1'b1, 1'b1, 12, RING_PERIOD + 0.61);
    full_user_check(9, 1);

    // From random points of a user
    for (int k = 0; k < 3; k++) begin
      queue_user(STYLE_UNIFORM);
      wait_beat_index(random_below(STREAM_TEST, 2000), 20000.0);
      #(random_below(STREAM_TEST, 1000) * 13ps);
      pulse_resets(k != 1, k != 0, RESET_MIN_LENGTH);
      source_flush();
      if (k != 0)
        configure(1'b1, 9, 1);
    end
    full_user_check(6, 4);
    check_counters("reset_min end");
  endtask

  task automatic test_enable();
    int unsigned started;
    int unsigned dropped;

    configure(1'b1, 9, 3);
    ring_noise_percent = 15;

    // ENABLE cleared during a user: the user finishes, the next one waits
    queue_user(STYLE_STRUCTURED);
    queue_user(STYLE_STRUCTURED);
    wait_beat_index(600, 20000.0);
    ring_write(8'd1, 32'd0);
    while (!(sb_reports == 1))
      @(posedge clk);
    started = users_started_total;
    #(1500.0 * 1ns);
    check(users_started_total == started && source_presenting, "user started after ENABLE was cleared");
    set_enable(1'b1);
    wait_idle(60000.0);
    check(sb_reports == 2, "user held by ENABLE was not reported");

    // The source abandons a user and starts the next while ENABLE is clear
    make_user(STYLE_UNIFORM);
    push_generated(0, 800);
    make_user(STYLE_STRUCTURED);
    push_beat(gen_beats[0], 1'b1, 1'b0, 1'b1);
    push_generated(1, USER_BEATS - 1);
    wait_source_stopped(20000.0);
    dropped = sb_dropped;
    set_enable(1'b0);
    source_release();
    wait_idle(60000.0);
    check(sb_dropped == dropped + 1 && sb_reports == 3, "user started by s_axis_tuser with ENABLE clear was not reported");

    // With ENABLE clear and no user, nothing is taken, stray beats included
    started = users_started_total;
    push_beat(gen_beats[5], 1'b0, 1'b0, 1'b0);
    queue_user(STYLE_UNIFORM);
    #(1500.0 * 1ns);
    check(users_started_total == started && source_presenting, "beat taken with ENABLE clear and no user in progress");
    set_enable(1'b1);
    wait_idle(60000.0);
    check(sb_reports == 4, "user after ENABLE was set again was not reported");
    check_counters("enable end");
  endtask

  task automatic test_workload();
    bit found;
    source_stall_percent = 0;
    sink_ready_percent = 100;
    ring_noise_percent = 0;
    interval_enable = 1'b1;
    play_case("workload", found);
    if (!found) begin
      configure(1'b1, 8, 2);
      for (int k = 0; k < 6; k++)
        queue_user(STYLE_STRUCTURED);
    end
    wait_idle(80000.0);
    interval_enable = 1'b0;
    check_case_lines();
    check(interval_max > 0, "workload measured no interval between users");
    check_counters("workload");
  endtask

  task automatic test_testmode();
    logic [47:0] response;
    logic [31:0] data;
    logic [31:0] tags [$];
    bit got;
    int unsigned started;

    check_reset_values();

    // Node function on clk
    for (int address = 6; address < 9; address++) begin
      ring_access(make_word(2'd0, 1'b0, 5'd0, address[7:0], random32(STREAM_TEST)), response, got);
      check(got && response[47:46] == 2'd2 && response[45] && response[31:0] == 0,
            $sformatf("test mode: read of unmapped address %0d answered %012h", address, response));
    end
    ring_access(make_word(2'd1, 1'b0, 5'd0, 8'd4, 32'h1), response, got);
    check(got && response[47:46] == 2'd3 && response[45], "test mode: write to REPORTS gives no error");
    ring_write(8'd2, 32'hffffff80 | 32'h46);
    expect_read(8'd2, '1, 32'h46, "test mode: THRESH after a write");
    for (int hop = 1; hop < 32; hop++) begin
      ring_issue(make_word({1'b0, hop[0]}, random32(STREAM_TEST) % 2 == 1, hop[4:0], random32(STREAM_TEST), random32(STREAM_TEST)), data);
      tags.push_back(data);
    end
    for (int k = 0; k < 120; k++) begin
      if (k % 3 == 0)
        ring_issue(make_word(2'd0, 1'b0, 5'd0, {5'd0, random32(STREAM_TEST) % 8}, random32(STREAM_TEST)), data);
      else
        ring_issue(noise_word(), data);
      tags.push_back(data);
    end
    while (tags.size() > 0) begin
      ring_collect(tags.pop_front(), response, got);
      check(got, "test mode: ring word was lost");
    end

    // Configuration words back to back
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd1, 32'h1), data);
    tags.push_back(data);
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd2, 32'h00), data);
    tags.push_back(data);
    ring_issue(make_word(2'd1, 1'b0, 5'd0, 8'd2, 32'h3b), data);
    tags.push_back(data);
    while (tags.size() > 0)
      ring_collect(tags.pop_front(), response, got);
    #(CONFIG_SETTLE * 1ns);

    // A user through to its report, with ring traffic and busy
    ring_noise_percent = 40;
    source_stall_percent = 10;
    sink_ready_percent = 70;
    queue_user(STYLE_STRUCTURED);
    wait_beat_index(1000, 20000.0);
    expect_read(8'd3, 32'h4, 32'h4, "test mode: STATUS busy during a user");
    wait_idle(60000.0);
    check(sb_reports == 1, "test mode: user was not reported");
    check_counters("test mode");

    // Drop and framing-error bit
    drop_one();
    check_framing_clear("test mode");

    // Core reset through the bypass in mid-user
    queue_user(STYLE_UNIFORM);
    wait_beat_index(300 + random_below(STREAM_TEST, 1500), 20000.0);
    set_resets(1'b0, 1'b1);
    source_flush();
    wait_core_in_reset();
    queue_user(STYLE_STRUCTURED);
    #((RESET_BIT_DELAY + 5.0) * 1ns);
    expect_read(8'd3, 32'h6, 32'h2, "test mode: STATUS while the core reset is held");
    set_resets(1'b1, 1'b1);
    wait_idle(60000.0);
    check(sb_reports == 1 && sb_started == 1, "test mode: user after a core reset did not restart the sequence");
    expect_read(8'd3, 32'h1, 32'h0, "test mode: framing-error bit after a core reset with a cleared bit");

    // Ring reset through the bypass: reset values, and the next user waits for ENABLE
    pulse_resets(1'b0, 1'b1, RESET_MIN_LENGTH);
    expect_read(8'd1, '1, 32'd0, "test mode: CTRL after a ring reset");
    expect_read(8'd2, '1, {25'd0, THRESH_RESET}, "test mode: THRESH after a ring reset");
    started = users_started_total;
    queue_user(STYLE_UNIFORM);
    #(500.0 * 1ns);
    check(users_started_total == started && source_presenting, "test mode: user started while ENABLE was clear");
    configure(1'b1, 12, 5);
    wait_idle(60000.0);
    check_counters("test mode end");
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  task automatic finish_run();
    if (expect_valid)
      fail("a completed user was never reported");
    if (interval_enable || test_name == "workload")
      $display("FIGURE user_interval_cycles %0d", interval_max);
    if (latency_max >= 0)
      $display("FIGURE report_latency_cycles %0d", latency_max);
    $display("users started %0d, dropped %0d, reports %0d, beats taken %0d, checks %0d, errors %0d",
             users_started_total, users_dropped_total, reports_total, beats_taken, check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    real startup;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    clk_high_ps = int'(clk_period * 500.0);
    clk_low_ps = int'(clk_period * 1000.0) - clk_high_ps;
    clk_first_edge = clk_low_ps / 1000.0;
    for (int k = 0; k < 5; k++)
      random_state[k] = 64'h9e3779b97f4a7c15 * (64'(seed) * 8 + 64'(k) + 1);
    ring_phase = 2.0 + random_below(STREAM_TEST, 7000) / 1000.0;
    if (test_name == "testmode") begin
      test_mode = 1'b1;
      quiet_edge = TEST_QUIET_EDGE;
      release_edges = TEST_RELEASE_EDGES;
      ring_active_edge = TEST_ACTIVE_EDGE;
      ready_block_delay = TEST_CONFIG_DELAY;
      core_config_delay = TEST_CONFIG_DELAY;
    end
    case (test_name)
      "directed": watchdog_us = 300.0;
      "random": watchdog_us = 250.0;
      "framing": watchdog_us = 200.0;
      "reset_min": watchdog_us = 150.0;
      default: watchdog_us = 100.0;
    endcase
    $display("srsa_tb: test %s, seed %0d, clk %0d+%0d ps, ring_clk 10 ns from %0.3f ns", test_name, seed,
             clk_low_ps, clk_high_ps, ring_phase);

    // Clocks
    fork
      forever begin
        #(clk_low_ps * 1ps);
        clk = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      // ring_clk stays low in test mode, where the ring runs on clk
      if (!test_mode) begin
        #(ring_phase * 1ns);
        forever begin
          ring_clk = 1'b1;
          #(5ns);
          ring_clk = 1'b0;
          #(5ns);
        end
      end
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    // Both resets from time zero, released apart
    ring_slot_1.expect_output = 1'b0;
    ring_slot_1.tag = '0;
    ring_slot_2.expect_output = 1'b0;
    ring_slot_2.tag = '0;
    history_push(1'b1);
    startup = 50.0 + random_below(STREAM_TEST, 20);
    #(startup * 1ns);
    set_resets(1'b1, 1'b0);
    #((5.0 + random_below(STREAM_TEST, 10)) * 1ns);
    set_resets(1'b1, 1'b1);
    wait (ring_high_edges >= 3);

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "framing": test_framing();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "enable": test_enable();
      "workload": test_workload();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
