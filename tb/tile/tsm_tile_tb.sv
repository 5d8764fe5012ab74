// Match tile testbench, every result scored against the reference model
`timescale 1ns/1ps

module tsm_tile_tb;
  import tsm_model_pkg::*;

  localparam int LANES = tsm_pkg::LANES;
  localparam int INTERVAL = (141 + LANES - 1) / LANES;
  localparam int LOAD_SPACING = 3;
  localparam int READY_TIMEOUT = 4;
  localparam int STALL_LIMIT = 1000;
  localparam int ERROR_LIMIT = 20;

  typedef struct {
    logic [347:0] half_a;
    logic [347:0] half_b;
  } pair_t;

  typedef struct {
    pair_t pair;
    logic [15:0] gate;
    longint loaded;
  } flight_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURST} ready_policy_t;
  typedef enum int {RESET_NONE, RESET_NOW, RESET_AFTER_A_BEAT, RESET_AFTER_RESULT_BEAT0} reset_trigger_t;

  // Device under test
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [347:0] pr_data = '0;
  logic         pr_load = 1'b0;
  logic         pr_half = 1'b0;
  logic         pr_ready;
  logic [72:0]  rs_data;
  logic         rs_valid;
  logic         rs_ready = 1'b0;
  logic [15:0]  cfg_gate = 16'd1600;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  tsm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pr_data   (pr_data),
    .pr_load   (pr_load),
    .pr_half   (pr_half),
    .pr_ready  (pr_ready),
    .rs_data   (rs_data),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .cfg_gate  (cfg_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clock
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench state
  string test_name = "random";
  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;

  pair_t send_queue[$];
  flight_t flight[$];
  pair_t current;
  bit b_pending = 1'b0;
  longint last_beat = -100;
  int load_percent = 100;
  bit lone_b_request = 1'b0;
  longint accept_cycles[$];

  ready_policy_t ready_policy = READY_ALWAYS;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_open = 1'b1;
  int stall_min = 50;
  int stall_max = 300;

  reset_trigger_t reset_trigger = RESET_NONE;
  int reset_length = 3;
  int reset_left = 5;
  bit next_rst_n = 1'b0;
  bit applied_rst_n = 1'b0;
  bit applied_rst_n_before = 1'b1;
  int resets_done = 0;
  longint release_cycle = -1;
  bit awaiting_first_load = 1'b0;
  int first_load_delay_max = 0;

  logic [72:0] got_beat0;
  bit have_beat0 = 1'b0;
  bit prev_valid = 1'b0;
  bit prev_transfer = 1'b0;
  bit prev_transfer_beat1 = 1'b0;
  logic [72:0] prev_data;
  bit data_watched = 1'b0;
  longint valid_seen = -1;
  longint latency_low = -1;
  longint latency_high = -1;
  bit track_latency = 1'b1;
  int outstanding_max = 0;

  int pairs_sent = 0;
  int results_checked = 0;
  int count_under = 0;
  int count_singular = 0;
  int count_saturated = 0;
  int count_gate_equal = 0;
  int count_gate_below = 0;
  int count_gate_above = 0;
  int lone_b_sent = 0;

  // Reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string field_text(input logic [72:0] got0, input logic [72:0] got1,
                                       input logic [72:0] want0, input logic [72:0] want1);
    return $sformatf("index %0d/%0d chi16 %0d under %0d x %0d %0d %0d %0d %0d (model: index %0d/%0d chi16 %0d under %0d x %0d %0d %0d %0d %0d, beat1 top %h)",
                     got0[7:0], got0[15:8], got0[31:16], got0[32],
                     $signed(got0[52:33]), $signed(got0[72:53]), $signed(got1[19:0]),
                     $signed(got1[39:20]), $signed(got1[59:40]),
                     want0[7:0], want0[15:8], want0[31:16], want0[32],
                     $signed(want0[52:33]), $signed(want0[72:53]), $signed(want1[19:0]),
                     $signed(want1[39:20]), $signed(want1[59:40]), got1[72:60]);
  endfunction

  // Pair generators, kept as static class methods so that Verilator builds one copy of each
  class tile_stimulus;

    static function logic [347:0] make_half(input vec5_t params, input cov_t cov, input int index);
      logic [347:0] half;
      for (int i = 0; i < 5; i++)
        half[20*i +: 20] = params[i][19:0];
      for (int k = 0; k < 15; k++)
        half[100 + 16*k +: 16] = cov[k][15:0];
      half[347:340] = index[7:0];
      return half;
    endfunction

    static function int random_signed(input int low, input int high);
      return low + int'($urandom_range(0, high - low));
    endfunction

    static function int clamp16(input int value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return value;
    endfunction

    static function void random_cov(output cov_t cov, input int diag_low, input int diag_high,
                                    input real rho_max);
      real sigma[5];
      real rho;
      for (int i = 0; i < 5; i++) begin
        sigma[i] = $sqrt(real'(diag_low) * $pow(real'(diag_high) / real'(diag_low), real'($urandom_range(0, 1000)) / 1000.0));
        cov[cov_index(i, i)] = clamp16(int'(sigma[i] * sigma[i]));
      end
      for (int i = 0; i < 5; i++)
        for (int j = i + 1; j < 5; j++) begin
          rho = rho_max * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
          cov[cov_index(i, j)] = clamp16(int'(rho * sigma[i] * sigma[j]));
        end
    endfunction

    // Side-B parameters placed about spread standard deviations from side A
    static function pair_t realistic_pair(input real spread);
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      real sigma;
      random_cov(ca, 16, 32767, 0.24);
      random_cov(cb, 16, 32767, 0.24);
      for (int i = 0; i < 5; i++) begin
        a[i] = random_signed(-300000, 300000);
        sigma = $sqrt(16.0 * real'(ca[cov_index(i, i)] + cb[cov_index(i, i)]));
        b[i] = a[i] + int'(spread * sigma * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0));
      end
      return '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
    endfunction

    static function logic [347:0] random_half();
      logic [351:0] bits;
      for (int w = 0; w < 11; w++)
        bits[32*w +: 32] = $urandom;
      return bits[347:0];
    endfunction

    static function pair_t junk_pair();
      return '{random_half(), random_half()};
    endfunction

    static function pair_t extreme_pair();
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      int corner_values[6] = '{524287, -524288, 0, 1, -1, 262144};
      int cov_values[6] = '{32767, -32768, 0, 1, -1, 16384};
      int style;
      style = $urandom_range(0, 3);
      for (int i = 0; i < 5; i++) begin
        a[i] = corner_values[$urandom_range(0, 5)];
        b[i] = corner_values[$urandom_range(0, 5)];
      end
      if (style == 0)
        random_cov(ca, 16, 32767, 0.24);
      else
        for (int k = 0; k < 15; k++)
          ca[k] = cov_values[$urandom_range(0, 5)];
      if (style == 1)
        random_cov(cb, 16, 32767, 0.24);
      else if (style == 2)
        cb = ca;
      else
        for (int k = 0; k < 15; k++)
          cb[k] = cov_values[$urandom_range(0, 5)];
      if (style == 3)
        for (int i = 0; i < 5; i++) begin
          ca[cov_index(i, i)] = 32767;
          cb[cov_index(i, i)] = 32767;
        end
      return '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
    endfunction

    // Two strongly correlated parameters, so the second pivot ends near the floor
    static function pair_t near_singular_pair(input real rho);
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      int first;
      int second;
      int value;
      random_cov(ca, 1000, 32767, 0.1);
      random_cov(cb, 1000, 32767, 0.1);
      first = $urandom_range(0, 3);
      second = $urandom_range(first + 1, 4);
      value = $urandom_range(8000, 32767);
      foreach (ca[k]) begin
        if (k == cov_index(first, second)) begin
          ca[k] = clamp16(int'(rho * real'(value)));
          cb[k] = clamp16(int'(rho * real'(value)));
        end
      end
      ca[cov_index(first, first)] = value;
      ca[cov_index(second, second)] = value;
      cb[cov_index(first, first)] = value;
      cb[cov_index(second, second)] = value;
      for (int i = 0; i < 5; i++) begin
        a[i] = random_signed(-20000, 20000);
        b[i] = a[i] + random_signed(-200, 200);
      end
      return '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
    endfunction

    // Equal diagonal covariances on both sides keep the sum diagonal, so pivot j follows
    // side A's element (j,j) alone and the other pivots stay clear of the floor.
    static function bit floor_pair(input int j, input int target, input bit equal_params,
                                   output pair_t pair);
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      tile_result_t result;
      int diff;
      bit others_clear;
      for (int attempt = 0; attempt < 20; attempt++) begin
        random_cov(ca, 2000, 20000, 0.0);
        cb = ca;
        for (int i = 0; i < 5; i++) begin
          a[i] = random_signed(-50000, 50000);
          b[i] = equal_params ? a[i] : a[i] + random_signed(-20, 20);
        end
        for (int step = 0; step < 20; step++) begin
          pair = '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
          result = tile_solve(pair.half_a, pair.half_b, 16'd1600);
          diff = target - result.pivot[j];
          if (diff == 0) begin
            others_clear = 1'b1;
            for (int k = 0; k < 5; k++)
              if (k != j && result.pivot[k] <= 1000)
                others_clear = 1'b0;
            if (others_clear)
              return 1'b1;
            break;
          end
          ca[cov_index(j, j)] = clamp16(ca[cov_index(j, j)] + diff);
        end
      end
      return 1'b0;
    endfunction

    static function pair_t r8_pair(input bit positive_rest);
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      foreach (ca[k]) begin
        ca[k] = 0;
        cb[k] = 0;
      end
      ca[cov_index(0, 0)] = 32000;
      ca[cov_index(0, 1)] = 20000;
      ca[cov_index(1, 1)] = 14000;
      cb[cov_index(0, 0)] = 32000;
      cb[cov_index(0, 1)] = 10000;
      cb[cov_index(1, 1)] = 4000;
      if (positive_rest)
        for (int i = 2; i < 5; i++) begin
          ca[cov_index(i, i)] = 20000;
          cb[cov_index(i, i)] = 20000;
        end
      for (int i = 0; i < 5; i++) begin
        a[i] = 100 * (i + 1);
        b[i] = 0;
      end
      return '{make_half(a, ca, 8'd8), make_half(b, cb, 8'd88)};
    endfunction

    // A tiny first pivot under a large off-diagonal saturates L(1,0) and the second pivot
    static function pair_t saturating_pair();
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      foreach (ca[k]) begin
        ca[k] = 0;
        cb[k] = 0;
      end
      ca[cov_index(0, 0)] = 20 + $urandom_range(0, 10);
      cb[cov_index(0, 0)] = 20;
      ca[cov_index(0, 1)] = 15000 + $urandom_range(0, 10000);
      cb[cov_index(0, 1)] = 15000;
      for (int i = 1; i < 5; i++) begin
        ca[cov_index(i, i)] = 30000;
        cb[cov_index(i, i)] = 30000;
      end
      for (int i = 0; i < 5; i++) begin
        a[i] = random_signed(-1000, 1000);
        b[i] = random_signed(-1000, 1000);
      end
      return '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
    endfunction

    // Small covariances and a large residual saturate the chi-square
    static function pair_t huge_chi_pair();
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      random_cov(ca, 40, 400, 0.2);
      random_cov(cb, 40, 400, 0.2);
      for (int i = 0; i < 5; i++) begin
        a[i] = random_signed(-524288, 524287);
        b[i] = random_signed(-524288, 524287);
      end
      return '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
    endfunction

    static function pair_t diagonal_pair();
      vec5_t a;
      vec5_t b;
      cov_t c;
      foreach (c[k])
        c[k] = 0;
      for (int i = 0; i < 5; i++)
        c[cov_index(i, i)] = 4096;
      a = '{1000, 0, 0, 0, 0};
      b = '{0, 0, 0, 0, 0};
      return '{make_half(a, c, 8'd3), make_half(b, c, 8'd9)};
    endfunction

    // Only rows 3 and 4 keep their zero pivot through the transport
    static function pair_t zero_pivot_pair(input int j);
      vec5_t a;
      vec5_t b;
      cov_t ca;
      cov_t cb;
      random_cov(ca, 1000, 20000, 0.2);
      random_cov(cb, 1000, 20000, 0.2);
      for (int i = 0; i < 5; i++) begin
        ca[cov_index(i, j)] = 0;
        cb[cov_index(i, j)] = 0;
      end
      for (int i = 0; i < 5; i++) begin
        a[i] = random_signed(-1000, 1000);
        b[i] = a[i] + random_signed(-50, 50);
      end
      return '{make_half(a, ca, $urandom_range(0, 255)), make_half(b, cb, $urandom_range(0, 255))};
    endfunction

    static function logic [383:0] window_record(input bit side_b, input int raw, input int turn_bins,
                                                input int salt);
      logic [383:0] record;
      vec5_t p;
      cov_t c;
      int phi_r;
      int offset;
      offset = (turn_bins > 0) ? 8000 : (turn_bins < 0) ? 100 : 4096;
      phi_r = -262144 + 8192 * raw + offset;
      p[2] = phi_r - rot_of(side_b);
      p[0] = -int'(rnd(longint'(phi_r) * t1_of(side_b), 12)) + salt;
      p[1] = 0;
      p[3] = 0;
      p[4] = (turn_bins == 0) ? 0 : ((turn_bins > 0) != side_b ? 5001 : -5001);
      foreach (c[k])
        c[k] = 0;
      for (int i = 0; i < 5; i++)
        c[cov_index(i, i)] = 30000;
      c[cov_index(0, 2)] = salt;
      record = '0;
      for (int i = 0; i < 5; i++)
        record[20*i +: 20] = p[i][19:0];
      record[107:100] = 8'd17;
      for (int k = 0; k < 8; k++)
        record[128 + 16*k +: 16] = c[k][15:0];
      for (int k = 8; k < 15; k++)
        record[256 + 16*(k-8) +: 16] = c[k][15:0];
      return record;
    endfunction

    // Best side-B match found by a plain search, for comparison with the merge
    static function logic [127:0] expected_record(input logic [383:0] a_record, input int a_index,
                                                  input int a_bin, input logic [383:0] b_kept[$],
                                                  input int b_bin[$], input logic [15:0] gate,
                                                     inout int pairs, inout int matched);
      logic [347:0] half_a;
      logic [347:0] half_b;
      logic [72:0] beat0;
      logic [72:0] beat1;
      logic [127:0] record;
      int best = -1;
      logic [15:0] best_chi;
      logic [99:0] best_x;
      half_a = {8'(a_index), a_record[367:128], feeder_step(1'b0, a_record[99:0])};
      foreach (b_kept[j]) begin
        if (b_bin[j] < a_bin - 1 || b_bin[j] > a_bin + 1)
          continue;
        pairs++;
        half_b = {8'(j), b_kept[j][367:128], feeder_step(1'b1, b_kept[j][99:0])};
        tile_compute(half_a, half_b, gate, beat0, beat1);
        if (beat0[32] && (best < 0 || beat0[31:16] < best_chi)) begin
          best = j;
          best_chi = beat0[31:16];
          best_x = {beat1[59:0], beat0[72:33]};
        end
      end
      record = '0;
      record[115:100] = 16'hffff;
      if (best >= 0) begin
        matched++;
        record[99:0] = best_x;
        record[115:100] = best_chi;
        record[123:116] = 8'(best);
        record[124] = 1'b1;
      end
      record[125] = (a_index == 0);
      return record;
    endfunction

  endclass

  // Model self-test

  function automatic void expect_int(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("model self-test %s: %0d, hand value %0d", what, got, want));
  endfunction

  function automatic void expect_bits(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want)
      fail($sformatf("model self-test %s: %h, hand value %h", what, got, want));
  endfunction

  task automatic check_window_model();
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [383:0] a_kept[$];
    logic [383:0] b_kept[$];
    logic [127:0] merged[$];
    logic [127:0] want;
    logic [127:0] trailer;
    cfg_t cfg;
    int a_raw[8] = '{5, 5, 6, 3, 4, 8, 7, 8};
    int a_turn[8] = '{0, 0, 0, 0, 1, 0, -1, -1};
    bit a_keep[8] = '{1, 1, 1, 0, 1, 1, 0, 1};
    int a_final[$];
    int b_raw[7] = '{4, 6, 6, 7, 9, 2, 9};
    int b_turn[7] = '{0, 0, 0, 0, 0, 0, -1};
    bit b_keep[7] = '{1, 1, 1, 1, 1, 0, 1};
    int b_final[$];
    int pairs;
    int matched;
    logic [15:0] gates[3] = '{16'd65535, 16'd1600, 16'd0};

    cfg.bin_shift = 4'd13;
    cfg.phi_lo = -20'sd262144;
    for (int n = 0; n < 8; n++) begin
      a_records.push_back(tile_stimulus::window_record(1'b0, a_raw[n], a_turn[n], 37 * n));
      expect_int($sformatf("A%0d raw bin", n), raw_bin(1'b0, a_records[n][99:0], cfg.phi_lo, 13), a_raw[n]);
      expect_int($sformatf("A%0d final bin", n), final_bin(1'b0, a_records[n][99:0], cfg.phi_lo, 13), a_raw[n] + a_turn[n]);
      if (a_keep[n]) begin
        a_kept.push_back(a_records[n]);
        a_final.push_back(a_raw[n] + a_turn[n]);
      end
    end
    b_records.push_back(tile_stimulus::window_record(1'b1, 4, 0, 5));
    b_records.push_back(tile_stimulus::window_record(1'b1, 6, 0, 9));
    b_records.push_back(tile_stimulus::window_record(1'b1, 6, 0, 9));
    b_records.push_back(tile_stimulus::window_record(1'b1, 7, 0, 11));
    b_records.push_back(tile_stimulus::window_record(1'b1, 9, 0, 13));
    b_records.push_back(tile_stimulus::window_record(1'b1, 2, 0, 15));
    b_records.push_back(tile_stimulus::window_record(1'b1, 9, -1, 17));
    for (int n = 0; n < 7; n++) begin
      expect_int($sformatf("B%0d final bin", n), final_bin(1'b1, b_records[n][99:0], cfg.phi_lo, 13), b_raw[n] + b_turn[n]);
      if (b_keep[n]) begin
        b_kept.push_back(b_records[n]);
        b_final.push_back(b_raw[n] + b_turn[n]);
      end
    end

    foreach (gates[g]) begin
      cfg.gate = gates[g];
      window_merge(a_records, b_records, 8'd17, cfg, merged);
      expect_int("window record count", merged.size(), 7);
      pairs = 0;
      matched = 0;
      foreach (a_kept[i]) begin
        want = tile_stimulus::expected_record(a_kept[i], i, a_final[i], b_kept, b_final, cfg.gate, pairs, matched);
        if (i < merged.size() && merged[i] !== want)
          fail($sformatf("model self-test window gate %0d record %0d: %h, expected %h", cfg.gate, i, merged[i], want));
      end
      trailer = merged[merged.size() - 1];
      expect_int("trailer window", trailer[7:0], 17);
      expect_int("trailer A stored", trailer[16:8], 6);
      expect_int("trailer B stored", trailer[25:17], 6);
      expect_int("trailer A dropped", trailer[35:26], 2);
      expect_int("trailer B dropped", trailer[45:36], 1);
      expect_int("trailer pairs", trailer[61:46], 19);
      expect_int("pairs by search", pairs, 19);
      expect_int("trailer matched", trailer[70:62], matched);
      expect_int("trailer flags", {trailer[127:125], trailer[124:71] != 0}, 4'b0100);
      if (g == 0)
        expect_int("matched at gate 65535", matched, 6);
      if (g == 2)
        expect_int("matched at gate 0", matched, 0);
    end

    // Empty side A
    a_records.delete();
    window_merge(a_records, b_records, 8'd200, cfg, merged);
    expect_int("empty A record count", merged.size(), 1);
    expect_bits("empty A trailer", merged[0][127:0], {2'b01, 1'b1, 54'd0, 9'd0, 16'd0, 10'd1, 10'd0, 9'd6, 9'd0, 8'd200});

    // Store cap and saturating counts
    b_records.delete();
    for (int n = 0; n < 256 + 1100; n++)
      a_records.push_back(tile_stimulus::window_record(1'b0, (n < 256) ? 40 : 10, 0, n % 50));
    window_merge(a_records, b_records, 8'd255, cfg, merged);
    expect_int("capped record count", merged.size(), 257);
    expect_bits("capped trailer", merged[256], {2'b01, 1'b0, 54'd0, 9'd0, 16'd0, 10'd0, 10'd1023, 9'd0, 9'd256, 8'd255});
    expect_bits("last capped record", merged[255][127:100], {3'b000, 1'b0, 8'd0, 16'hffff});

    a_records.delete();
    for (int n = 0; n < 260; n++) begin
      a_records.push_back(tile_stimulus::window_record(1'b0, 30, 0, n % 7));
      b_records.push_back(tile_stimulus::window_record(1'b1, 30, 0, n % 5));
    end
    cfg.gate = 16'd65535;
    window_merge(a_records, b_records, 8'd1, cfg, merged);
    expect_int("full window pairs", merged[256][61:46], 65535);
    expect_bits("full window stored and dropped", merged[256][45:8], {10'd4, 10'd4, 9'd256, 9'd256});
    expect_int("full window matched", merged[256][70:62], 256);
    expect_int("full window tie to lower index", merged[0][123:116], 0);
    expect_bits("full window record 0", merged[0], {3'b001, 1'b1, 8'd0, 16'd0, 20'd0, 20'd0, -20'sd12288, 20'd0, 20'd0});
    expect_int("full window first flags", {merged[0][125], merged[1][125], merged[256][125]}, 3'b100);
  endtask

  task automatic check_model();
    tile_result_t result;
    pair_t pair;
    logic [99:0] params;
    logic [72:0] beat0;
    logic [72:0] beat1;

    // Rounding and saturation
    expect_int("rnd(6,2)", rnd(6, 2), 2);
    expect_int("rnd(-6,2)", rnd(-6, 2), -2);
    expect_int("rnd(5,1)", rnd(5, 1), 3);
    expect_int("rnd(-5,1)", rnd(-5, 1), -3);
    expect_int("rnd(2048,12)", rnd(2048, 12), 1);
    expect_int("rnd(-2048,12)", rnd(-2048, 12), -1);
    expect_int("rnd(2047,12)", rnd(2047, 12), 0);
    expect_int("rnd(-2047,12)", rnd(-2047, 12), 0);
    expect_int("rnd(-7,0)", rnd(-7, 0), -7);
    expect_int("sat20 high", sat20(524288), 524287);
    expect_int("sat20 low", sat20(-524289), -524288);
    expect_int("sat20 inside", sat20(-524288), -524288);

    // Reciprocal
    expect_int("SEED[0]", seed(0), 65028);
    expect_int("SEED[10]", seed(10), 56299);
    expect_int("SEED[61]", seed(61), 33421);
    expect_int("SEED[63]", seed(63), 32897);
    expect_int("recip 33", recip_inv(33), 508376);
    expect_int("recip below floor", recip_inv(-5), 508376);
    expect_int("recip 4096", recip_inv(4096), 4096);
    expect_int("recip 8192", recip_inv(8192), 2048);
    expect_int("recip 9502", recip_inv(9502), 1766);
    expect_int("recip 64000", recip_inv(64000), 262);
    expect_int("recip 524287", recip_inv(524287), 32);

    // Feeder step and bins
    params = '0;
    params[59:40] = 20'd174533;
    expect_bits("step A at zero angle", feeder_step(1'b0, params), 0);
    params = '0;
    params[99:80] = 20'd2048;
    params = feeder_step(1'b0, params);
    expect_int("step A y", param_of(params, 0), -69796);
    expect_int("step A phi tie", param_of(params, 2), -174123);
    params = '0;
    params[99:80] = 20'd2048;
    expect_int("step B phi tie", param_of(feeder_step(1'b1, params), 2), 174123);
    params = '0;
    params[99:80] = 20'd20000;
    expect_int("turn clamp", param_of(feeder_step(1'b0, params), 2), -174533 + 2047);
    params = '0;
    params[59:40] = 20'd524287;
    expect_int("phi saturation", param_of(feeder_step(1'b1, params), 2), 524287);
    params = '0;
    params[59:40] = 20'(174533 + 4095);
    expect_int("bin shift 11", raw_bin(1'b0, params, 20'sd0, 11), 1);
    expect_int("bin shift 3 acts as 11", raw_bin(1'b0, params, 20'sd0, 3), 1);
    expect_int("bin shift 13", raw_bin(1'b0, params, 20'sd0, 13), 0);
    params[59:40] = 20'(174533 + 36864);
    expect_int("bin shift 15", raw_bin(1'b0, params, 20'sd0, 15), 1);
    expect_int("bin shift 20 acts as 15", raw_bin(1'b0, params, 20'sd0, 20), 1);
    params[59:40] = 20'(174533 - 4097);
    expect_int("below phi_lo", raw_bin(1'b0, params, -20'sd4096, 13), 0);
    params[59:40] = 20'd524287;
    expect_int("top bin", raw_bin(1'b0, params, -20'sd262144, 13), 63);

    // Diagonal pair worked by hand
    pair = tile_stimulus::diagonal_pair();
    result = tile_solve(pair.half_a, pair.half_b, 16'd1600);
    expect_int("diagonal pivot 0", result.pivot[0], 9502);
    expect_int("diagonal pivot 2", result.pivot[2], 8520);
    expect_int("diagonal pivot 4", result.pivot[4], 8192);
    expect_int("diagonal chi16", result.chi16, 105);
    expect_int("diagonal x0", result.x[0], 500);
    expect_int("diagonal x2", result.x[2], -172);
    tile_compute(pair.half_a, pair.half_b, 16'd106, beat0, beat1);
    expect_bits("diagonal beat 0", beat0, {20'd0, 20'd500, 1'b1, 16'd105, 8'd9, 8'd3});
    expect_bits("diagonal beat 1", beat1, {13'd0, 20'd0, 20'd0, 20'hfff54});
    tile_compute(pair.half_a, pair.half_b, 16'd105, beat0, beat1);
    expect_int("diagonal at gate 105", beat0[32], 0);

    // Saturated covariance sum with a pivot under the floor (Design review findings, R8)
    pair = tile_stimulus::r8_pair(1'b0);
    result = tile_solve(pair.half_a, pair.half_b, 16'd65535);
    expect_int("R8 pivot 0", result.pivot[0], 64000);
    expect_int("R8 pivot 1", result.pivot[1], 3945);
    expect_int("R8 pivot 2", result.pivot[2], 0);
    expect_int("R8 chi16", result.chi16, 65535);
    expect_int("R8 under", result.under, 0);

    // Pivot floor
    pair = tile_stimulus::zero_pivot_pair(3);
    result = tile_solve(pair.half_a, pair.half_b, 16'd65535);
    expect_int("zero row 3 pivot", result.pivot[3], 0);
    expect_int("zero row 3 chi16", result.chi16, 65535);
    if (!tile_stimulus::floor_pair(1, 32, 1'b1, pair))
      fail("model self-test: no pair with pivot 32 found");
    result = tile_solve(pair.half_a, pair.half_b, 16'd65535);
    expect_int("pivot 32 chi16", result.chi16, 65535);
    if (!tile_stimulus::floor_pair(1, 33, 1'b1, pair))
      fail("model self-test: no pair with pivot 33 found");
    result = tile_solve(pair.half_a, pair.half_b, 16'd65535);
    expect_int("pivot 33 chi16", result.chi16, 0);
    expect_int("pivot 33 under", result.under, 1);
  endtask

  // Bench engine, all stimulus and checks at the falling edge

  function automatic bit ready_choice();
    case (ready_policy)
      READY_ALWAYS:
        return 1'b1;
      READY_RANDOM:
        return $urandom_range(0, 99) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_open = !burst_open;
          burst_left = burst_open ? $urandom_range(20, 200) : $urandom_range(stall_min, stall_max);
        end
        burst_left--;
        return burst_open && $urandom_range(0, 99) < ready_percent;
      end
    endcase
  endfunction

  function automatic void start_reset();
    next_rst_n = 1'b0;
    reset_left = reset_length - 1;
    reset_trigger = RESET_NONE;
    resets_done++;
    flight.delete();
    have_beat0 = 1'b0;
    valid_seen = -1;
  endfunction

  function automatic void plan_reset();
    if (reset_left > 0) begin
      next_rst_n = 1'b0;
      reset_left--;
      return;
    end
    if (!next_rst_n) begin
      release_cycle = cycle;
      awaiting_first_load = 1'b1;
    end
    next_rst_n = 1'b1;
    case (reset_trigger)
      RESET_NOW:
        start_reset();
      RESET_AFTER_A_BEAT:
        if (b_pending)
          start_reset();
      RESET_AFTER_RESULT_BEAT0:
        if (have_beat0)
          start_reset();
      default: ;
    endcase
  endfunction

  function automatic void check_outputs();
    if (!applied_rst_n && !applied_rst_n_before) begin
      if (pr_ready)
        fail("pr_ready high during reset");
      if (rs_valid)
        fail("rs_valid high during reset");
    end
    if (applied_rst_n && applied_rst_n_before && prev_valid) begin
      if (!prev_transfer_beat1 && !rs_valid)
        fail("rs_valid fell before beat 1 was taken");
      if (!prev_transfer && rs_data !== prev_data)
        fail("rs_data changed while waiting for rs_ready");
    end
    if (data_watched && !rs_valid && rs_data !== prev_data)
      fail("rs_data changed at an edge after which rs_valid is low");
    if (applied_rst_n && applied_rst_n_before && !pr_ready && flight.size() == 0 && !b_pending &&
        !have_beat0 && !rs_valid && cycle - last_beat > 8 && cycle - release_cycle > 8)
      fail("pr_ready low in an empty tile");
  endfunction

  function automatic void score(input logic [72:0] got0, input logic [72:0] got1);
    flight_t head;
    logic [72:0] want0;
    logic [72:0] want1;
    tile_result_t result;
    longint latency;
    if (flight.size() == 0) begin
      fail($sformatf("result with no pair in flight: %h %h", got0, got1));
      return;
    end
    head = flight.pop_front();
    tile_compute(head.pair.half_a, head.pair.half_b, head.gate, want0, want1);
    result = tile_solve(head.pair.half_a, head.pair.half_b, head.gate);
    results_checked++;
    if (got0 !== want0 || got1 !== want1)
      fail({"result mismatch: ", field_text(got0, got1, want0, want1)});
    count_under += result.under;
    count_singular += result.singular;
    count_saturated += (!result.singular && result.chi > 65535);
    count_gate_equal += (result.chi16 == head.gate);
    count_gate_below += (32'(result.chi16) + 1 == 32'(head.gate));
    count_gate_above += (32'(result.chi16) == 32'(head.gate) + 1);
    if (track_latency && valid_seen >= 0) begin
      latency = valid_seen - head.loaded;
      if (latency_low < 0 || latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
    end
    valid_seen = -1;
  endfunction

  function automatic void take_results();
    bit ready;
    ready = next_rst_n && ready_choice();
    if (rs_valid && !have_beat0 && valid_seen < 0 && next_rst_n && applied_rst_n && applied_rst_n_before)
      valid_seen = cycle;
    prev_transfer = rs_valid && ready;
    if (prev_transfer || !next_rst_n || (!rs_valid && flight.size() == 0))
      last_progress = cycle;
    prev_transfer_beat1 = prev_transfer && have_beat0;
    if (prev_transfer) begin
      if (!have_beat0) begin
        got_beat0 = rs_data;
        have_beat0 = 1'b1;
      end
      else begin
        have_beat0 = 1'b0;
        score(got_beat0, rs_data);
      end
    end
    prev_valid = rs_valid;
    prev_data = rs_data;
    data_watched = 1'b1;
    rs_ready = ready;
  endfunction

  function automatic void drive_pairs();
    bit load = 1'b0;
    bit half = 1'($urandom);
    logic [347:0] data;
    data = tile_stimulus::random_half();
    if (!next_rst_n) begin
      if (b_pending)
        send_queue.push_front(current);
      b_pending = 1'b0;
    end
    else if (b_pending) begin
      load = 1'b1;
      half = 1'b1;
      data = current.half_b;
      b_pending = 1'b0;
      last_beat = cycle;
      flight.push_back('{current, cfg_gate, cycle});
      pairs_sent++;
      if (flight.size() > outstanding_max)
        outstanding_max = flight.size();
    end
    else if (pr_ready && cycle - last_beat > LOAD_SPACING) begin
      if (lone_b_request) begin
        load = 1'b1;
        half = 1'b1;
        lone_b_request = 1'b0;
        lone_b_sent++;
        last_beat = cycle;
      end
      else if (send_queue.size() > 0 && (awaiting_first_load || $urandom_range(1, 100) <= load_percent)) begin
        current = send_queue.pop_front();
        load = 1'b1;
        half = 1'b0;
        data = current.half_a;
        b_pending = 1'b1;
        last_beat = cycle;
        accept_cycles.push_back(cycle);
        if (awaiting_first_load) begin
          if (cycle - release_cycle > first_load_delay_max)
            first_load_delay_max = int'(cycle - release_cycle);
        end
      end
    end
    if (awaiting_first_load && (load || cycle - release_cycle > READY_TIMEOUT)) begin
      awaiting_first_load = 1'b0;
      if (!load && send_queue.size() > 0)
        fail("no load within four cycles of the end of reset");
    end
    pr_load = load;
    pr_half = half;
    pr_data = data;
  endfunction

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    plan_reset();
    take_results();
    drive_pairs();
    scan_in = 2'($urandom);
    applied_rst_n_before = applied_rst_n;
    applied_rst_n = next_rst_n;
    rst_n = next_rst_n;
  end

  // Test helpers

  task automatic wait_idle();
    while (send_queue.size() > 0 || b_pending || flight.size() > 0 || have_beat0 || rs_valid) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("tile stalled with %0d pairs waiting and %0d in flight", send_queue.size(), flight.size()));
        end_run();
      end
    end
    repeat (8) @(negedge clk);
    if (rst_n && !pr_ready)
      fail("pr_ready low after the tile drained");
  endtask

  task automatic set_gate(input logic [15:0] gate);
    wait_idle();
    cfg_gate = gate;
    repeat (2) @(negedge clk);
  endtask

  task automatic finish_run();
    wait_idle();
    repeat (100) @(negedge clk);
    end_run();
  endtask

  task automatic end_run();
    if (flight.size() != 0)
      fail("results missing at the end");
    $display("cycles %0d, pairs %0d, results %0d, under %0d, singular %0d, chi-square saturated %0d, resets %0d", cycle,
             pairs_sent, results_checked, count_under, count_singular, count_saturated, resets_done);
    if (latency_low >= 0)
      $display("latency from side-B beat to result %0d to %0d cycles", latency_low, latency_high);
    if (track_latency && latency_high - latency_low > INTERVAL)
      fail("latency spread exceeds one pair interval");
    if (results_checked == 0)
      fail("no result was checked");
    $display("FIGURE lanes %0d", LANES);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic send(input pair_t pair);
    send_queue.push_back(pair);
  endtask

  task automatic reset_pulse(input int length);
    int resets_before;
    resets_before = resets_done;
    reset_length = length;
    reset_trigger = RESET_NOW;
    while (resets_done == resets_before || !next_rst_n)
      @(negedge clk);
  endtask

  // Tests

  task automatic test_corner();
    pair_t pair;
    int floor_targets[6] = '{-40, 0, 31, 32, 33, 34};
    cfg_gate = 16'd1600;
    check_window_model();
    send(tile_stimulus::diagonal_pair());
    send(tile_stimulus::r8_pair(1'b0));
    send(tile_stimulus::r8_pair(1'b1));
    foreach (floor_targets[t])
      for (int j = 0; j < 5; j++) begin
        if (tile_stimulus::floor_pair(j, floor_targets[t], floor_targets[t][0], pair))
          send(pair);
        else
          fail($sformatf("no pair with pivot %0d at %0d found", j, floor_targets[t]));
      end
    send(tile_stimulus::zero_pivot_pair(3));
    send(tile_stimulus::zero_pivot_pair(4));
    for (int n = 0; n < 12; n++)
      send(tile_stimulus::near_singular_pair(0.998 + 0.0002 * n));
    for (int n = 0; n < 10; n++)
      send(tile_stimulus::saturating_pair());
    for (int n = 0; n < 10; n++)
      send(tile_stimulus::huge_chi_pair());
    for (int n = 0; n < 40; n++)
      send(tile_stimulus::extreme_pair());
    for (int n = 0; n < 20; n++)
      send(tile_stimulus::junk_pair());
    for (int n = 0; n < 10; n++)
      send(tile_stimulus::realistic_pair(3.0));
    wait_idle();

    // Side-B halves with no side-A half before them
    lone_b_request = 1'b1;
    while (lone_b_request)
      @(negedge clk);
    send(tile_stimulus::realistic_pair(2.0));
    wait_idle();
    lone_b_request = 1'b1;
    while (lone_b_request)
      @(negedge clk);
    repeat (150) @(negedge clk);
    send(tile_stimulus::realistic_pair(2.0));
    wait_idle();
    if (count_singular < 40 || count_saturated == 0 || lone_b_sent != 2)
      fail($sformatf("corner mix too thin: singular %0d, saturated %0d", count_singular, count_saturated));
  endtask

  task automatic test_gate();
    pair_t pair;
    pair_t probes[$];
    tile_result_t result;
    logic [15:0] chi;
    probes.push_back(tile_stimulus::diagonal_pair());
    for (int n = 0; n < 12; n++)
      probes.push_back(tile_stimulus::realistic_pair(0.5 * n));
    probes.push_back(tile_stimulus::huge_chi_pair());
    void'(tile_stimulus::floor_pair(2, 0, 1'b0, pair));
    probes.push_back(pair);
    void'(tile_stimulus::floor_pair(0, 33, 1'b1, pair));
    probes.push_back(pair);
    foreach (probes[p]) begin
      result = tile_solve(probes[p].half_a, probes[p].half_b, 16'd0);
      chi = result.chi16;
      for (int delta = -1; delta <= 1; delta++) begin
        if (int'(chi) + delta < 0 || int'(chi) + delta > 65535)
          continue;
        set_gate(16'(int'(chi) + delta));
        send(probes[p]);
        send(probes[p]);
      end
    end
    set_gate(16'd0);
    for (int n = 0; n < 20; n++)
      send(tile_stimulus::realistic_pair(real'(n % 4)));
    set_gate(16'd65535);
    for (int n = 0; n < 20; n++)
      send(tile_stimulus::realistic_pair(real'(n % 6)));
    send(tile_stimulus::huge_chi_pair());
    send(tile_stimulus::zero_pivot_pair(4));
    set_gate(16'd1);
    pair = tile_stimulus::realistic_pair(0.0);
    pair.half_b[99:0] = pair.half_a[99:0];
    send(pair);
    wait_idle();
    if (count_gate_equal < 10 || count_gate_below < 10 || count_gate_above < 10)
      fail($sformatf("gate edges not reached: equal %0d, below %0d, above %0d",
                     count_gate_equal, count_gate_below, count_gate_above));
  endtask

  task automatic random_traffic(input int count);
    int kind;
    for (int n = 0; n < count; n++) begin
      kind = $urandom_range(0, 99);
      if (kind < 70)
        send(tile_stimulus::realistic_pair(real'($urandom_range(0, 1200)) / 100.0));
      else if (kind < 80)
        send(tile_stimulus::junk_pair());
      else if (kind < 88)
        send(tile_stimulus::extreme_pair());
      else if (kind < 94)
        send(tile_stimulus::near_singular_pair(0.995 + real'($urandom_range(0, 50)) / 10000.0));
      else
        send(tile_stimulus::saturating_pair());
    end
  endtask

  task automatic test_random();
    ready_policy = READY_RANDOM;
    ready_percent = 70;
    track_latency = 1'b0;
    for (int block = 0; block < 6; block++) begin
      set_gate(16'($urandom_range(0, 4000)));
      load_percent = $urandom_range(30, 100);
      random_traffic(80);
    end
    wait_idle();
  endtask

  task automatic test_backpressure();
    ready_policy = READY_BURST;
    ready_percent = 60;
    stall_min = 100;
    stall_max = 400;
    track_latency = 1'b0;
    random_traffic(150);
    wait_idle();
    ready_policy = READY_RANDOM;
    ready_percent = 10;
    random_traffic(40);
    wait_idle();
    $display("pairs in flight at most %0d", outstanding_max);
  endtask

  task automatic test_reset();
    ready_policy = READY_RANDOM;
    ready_percent = 80;
    track_latency = 1'b0;

    // Reset while pairs are in flight
    for (int n = 0; n < 10; n++) begin
      random_traffic(12);
      repeat ($urandom_range(20, 120)) @(negedge clk);
      reset_pulse($urandom_range(1, 4));
    end

    // Reset between the two halves of a pair
    random_traffic(4);
    reset_length = 2;
    reset_trigger = RESET_AFTER_A_BEAT;
    wait_idle();

    // Reset between the two beats of a result
    ready_policy = READY_BURST;
    ready_percent = 100;
    random_traffic(6);
    reset_length = 3;
    reset_trigger = RESET_AFTER_RESULT_BEAT0;
    wait_idle();

    // Reset during a long result stall
    ready_policy = READY_RANDOM;
    ready_percent = 0;
    random_traffic(10);
    repeat (300) @(negedge clk);
    reset_pulse(2);
    ready_percent = 80;
    random_traffic(10);
    wait_idle();

    // Idle reset, then a load as soon as the tile allows
    reset_pulse(1);
    random_traffic(8);
    wait_idle();
    $display("first load after reset at most %0d cycles after release", first_load_delay_max);
    if (resets_done != 14)
      fail($sformatf("%0d resets done, 14 planned", resets_done));
  endtask

  task automatic test_workload();
    longint first;
    longint last;
    int skip;
    int pairs;
    real interval;
    ready_policy = READY_ALWAYS;
    set_gate(16'd1600);
    accept_cycles.delete();
    for (int n = 0; n < 300; n++)
      send(tile_stimulus::realistic_pair(real'($urandom_range(0, 1000)) / 100.0));
    wait_idle();
    skip = 20;
    pairs = accept_cycles.size() - skip;
    first = accept_cycles[skip];
    last = accept_cycles[accept_cycles.size() - 1];
    interval = real'(last - first) / real'(pairs - 1);
    if (interval == real'(int'(interval)))
      $display("FIGURE pair_interval %0d", int'(interval));
    else
      $display("FIGURE pair_interval %0.3f", interval);
    if (interval > real'(INTERVAL))
      fail($sformatf("pair interval %0.3f, the schedule gives %0d", interval, INTERVAL));
  endtask

  // Run

  initial begin
    int seed_value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_value))
      void'($urandom(seed_value));
    check_model();

    repeat (6) @(negedge clk);
    while (!rst_n)
      @(negedge clk);

    case (test_name)
      "corner": test_corner();
      "gate": test_gate();
      "random": test_random();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "workload": test_workload();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    longint limit = 40000;
    void'($value$plusargs("cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    $display("FIGURE lanes %0d", LANES);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
