// Untimed reference model of the Yabby-TSM arithmetic, feeder and window merge
package tsm_model_pkg;

  localparam int SAT_MAX = 524287;
  localparam int SAT_MIN = -524288;
  localparam int TURN_MAX = 2047;
  localparam int PIVOT_FLOOR = 32;
  localparam int BIN_LAST = 63;
  localparam int STORE_DEPTH = 256;
  localparam logic [15:0] CHI16_MAX = 16'hffff;

  typedef struct {
    logic [15:0] gate;
    logic [3:0] bin_shift;
    logic signed [19:0] phi_lo;
  } cfg_t;

  typedef int vec5_t[5];
  typedef int cov_t[15];

  typedef struct {
    int pivot[5];
    int inv[5];
    int chi;
    logic [15:0] chi16;
    bit singular;
    bit under;
    int x[5];
  } tile_result_t;

  // Helper operations

  function automatic longint rnd(input longint x, input int s);
    longint half;
    if (s == 0)
      return x;
    half = longint'(1) << (s - 1);
    if (x >= 0)
      return (x + half) >>> s;
    return -((-x + half) >>> s);
  endfunction

  function automatic int sat20(input longint v);
    if (v > SAT_MAX)
      return SAT_MAX;
    if (v < SAT_MIN)
      return SAT_MIN;
    return int'(v);
  endfunction

  function automatic int op_add(input int c, input int x1, input int x2, input int s);
    return sat20(longint'(c) + rnd(longint'(x1) * longint'(x2), s));
  endfunction

  function automatic int op_sub(input int c, input int x1, input int x2, input int s);
    return sat20(longint'(c) - rnd(longint'(x1) * longint'(x2), s));
  endfunction

  // Step constants

  function automatic int rot_of(input bit side_b);
    return side_b ? 174533 : -174533;
  endfunction

  function automatic int t1_of(input bit side_b);
    return side_b ? -1638 : 1638;
  endfunction

  function automatic int t3_of(input bit side_b);
    return side_b ? -819 : 819;
  endfunction

  // Field access

  function automatic int param_of(input logic [99:0] params, input int i);
    logic signed [19:0] value;
    value = params[20*i +: 20];
    return int'(value);
  endfunction

  function automatic int cov_index(input int i, input int j);
    int lo;
    int hi;
    lo = (i < j) ? i : j;
    hi = (i < j) ? j : i;
    return 5 * lo - lo * (lo - 1) / 2 + (hi - lo);
  endfunction

  function automatic int clamp_shift(input int bin_shift);
    if (bin_shift < 11)
      return 11;
    if (bin_shift > 15)
      return 15;
    return bin_shift;
  endfunction

  // The arithmetic sits in static class methods because Verilator copies every package
  // function into each caller, and a bench with many calls then takes minutes to compile.
  class tsm_model;

    // Feeder

    static function int rotated_phi(input bit side_b, input logic [99:0] params);
      return sat20(longint'(param_of(params, 2)) + rot_of(side_b));
    endfunction

    static function logic [99:0] feeder_step(input bit side_b, input logic [99:0] params);
      int phi_r;
      int y_b;
      int z_b;
      int turn;
      int phi_b;
      logic [99:0] stepped;
      phi_r = rotated_phi(side_b, params);
      y_b = sat20(longint'(param_of(params, 0)) + rnd(longint'(phi_r) * t1_of(side_b), 12));
      z_b = sat20(longint'(param_of(params, 1)) + rnd(longint'(param_of(params, 3)) * t1_of(side_b), 12));
      turn = int'(rnd(longint'(param_of(params, 4)) * t3_of(side_b), 12));
      if (turn > TURN_MAX)
        turn = TURN_MAX;
      if (turn < -TURN_MAX)
        turn = -TURN_MAX;
      phi_b = sat20(longint'(phi_r) + turn);
      stepped[19:0] = y_b[19:0];
      stepped[39:20] = z_b[19:0];
      stepped[59:40] = phi_b[19:0];
      stepped[99:60] = params[99:60];
      return stepped;
    endfunction

    static function int angle_bin(input int v, input logic signed [19:0] phi_lo, input int bin_shift);
      int rel;
      int bin;
      rel = v - int'(phi_lo);
      if (rel < 0)
        return 0;
      bin = rel >>> clamp_shift(bin_shift);
      return (bin > BIN_LAST) ? BIN_LAST : bin;
    endfunction

    static function int raw_bin(input bit side_b, input logic [99:0] params,
                                input logic signed [19:0] phi_lo, input int bin_shift);
      return angle_bin(rotated_phi(side_b, params), phi_lo, bin_shift);
    endfunction

    static function int final_bin(input bit side_b, input logic [99:0] params,
                                  input logic signed [19:0] phi_lo, input int bin_shift);
      logic [99:0] stepped;
      stepped = feeder_step(side_b, params);
      return angle_bin(param_of(stepped, 2), phi_lo, bin_shift);
    endfunction

    // Reciprocal

    static function int seed(input int n);
      longint numerator;
      longint denominator;
      numerator = longint'(65536) * 128;
      denominator = 128 + 2 * n + 1;
      return int'((2 * numerator + denominator) / (2 * denominator));
    endfunction

    static function logic [19:0] recip_inv(input int d);
      int p;
      longint m;
      longint x0;
      longint t;
      longint e;
      longint x1;
      longint inv;
      if (d < PIVOT_FLOOR + 1)
        d = PIVOT_FLOOR + 1;
      p = 0;
      for (int bit_index = 0; bit_index < 20; bit_index++)
        if (d[bit_index])
          p = bit_index;
      m = (longint'(d) << 15) >> p;
      x0 = seed(int'(m[14:9]));
      t = m * x0;
      e = rnd((longint'(1) << 32) - t, 16);
      x1 = rnd(x0 * e, 15);
      if (p >= 8)
        inv = rnd(x1, p - 8);
      else begin
        inv = x1 << (8 - p);
        if (inv > SAT_MAX)
          inv = SAT_MAX;
      end
      return inv[19:0];
    endfunction

    // Match tile

    static function void split_half(input logic [347:0] half, output vec5_t params, output cov_t cov);
      logic signed [15:0] element;
      for (int i = 0; i < 5; i++)
        params[i] = param_of(half[99:0], i);
      for (int k = 0; k < 15; k++) begin
        element = half[100 + 16*k +: 16];
        cov[k] = int'(element);
      end
    endfunction

    static function void transport(input bit side_b, input cov_t c, output cov_t cp);
      int g[3][5];
      int t1;
      int t3;
      t1 = t1_of(side_b);
      t3 = t3_of(side_b);

      for (int j = 0; j < 5; j++)
        g[0][j] = op_add(c[cov_index(0, j)], t1, c[cov_index(2, j)], 12);
      for (int j = 1; j < 5; j++)
        g[1][j] = op_add(c[cov_index(1, j)], t1, c[cov_index(3, j)], 12);
      for (int j = 2; j < 5; j++)
        g[2][j] = op_add(c[cov_index(2, j)], t3, c[cov_index(4, j)], 12);

      cp[cov_index(0, 0)] = op_add(g[0][0], t1, g[0][2], 12);
      cp[cov_index(0, 1)] = op_add(g[0][1], t1, g[0][3], 12);
      cp[cov_index(1, 1)] = op_add(g[1][1], t1, g[1][3], 12);
      for (int i = 0; i < 3; i++)
        cp[cov_index(i, 2)] = op_add(g[i][2], t3, g[i][4], 12);
      for (int i = 0; i < 3; i++)
        for (int j = 3; j < 5; j++)
          cp[cov_index(i, j)] = g[i][j];
      cp[cov_index(3, 3)] = c[cov_index(3, 3)];
      cp[cov_index(3, 4)] = c[cov_index(3, 4)];
      cp[cov_index(4, 4)] = c[cov_index(4, 4)];
    endfunction

    static function tile_result_t tile_solve(input logic [347:0] half_a, input logic [347:0] half_b,
                                             input logic [15:0] gate);
      tile_result_t result;
      vec5_t a;
      vec5_t b;
      vec5_t r;
      vec5_t z;
      vec5_t u;
      vec5_t y;
      cov_t ca;
      cov_t cb;
      cov_t cpa;
      cov_t cpb;
      cov_t s;
      int w[5][5];
      int l[5][5];
      int d;
      int acc;

      split_half(half_a, a, ca);
      split_half(half_b, b, cb);

      // Transport
      transport(1'b0, ca, cpa);
      transport(1'b1, cb, cpb);

      // Sum and residual
      for (int k = 0; k < 15; k++)
        s[k] = op_add(cpa[k], cpb[k], 1, 0);
      for (int i = 0; i < 5; i++)
        r[i] = op_sub(a[i], b[i], 1, 0);

      // Factor
      result.singular = 1'b0;
      for (int j = 0; j < 5; j++) begin
        d = s[cov_index(j, j)];
        for (int k = 0; k < j; k++)
          d = op_sub(d, w[j][k], l[j][k], 12);
        result.pivot[j] = d;
        if (d <= PIVOT_FLOOR)
          result.singular = 1'b1;
        result.inv[j] = int'(recip_inv(d));
        for (int i = j + 1; i < 5; i++) begin
          acc = s[cov_index(j, i)];
          for (int k = 0; k < j; k++)
            acc = op_sub(acc, w[i][k], l[j][k], 12);
          w[i][j] = acc;
          l[i][j] = op_add(0, acc, result.inv[j], 12);
        end
      end

      // Chi-square
      for (int i = 0; i < 5; i++) begin
        z[i] = r[i];
        for (int k = 0; k < i; k++)
          z[i] = op_sub(z[i], l[i][k], z[k], 12);
      end
      for (int i = 0; i < 5; i++)
        u[i] = op_add(0, z[i], result.inv[i], 12);
      result.chi = 0;
      for (int i = 0; i < 5; i++)
        result.chi = op_add(result.chi, u[i], z[i], 12);

      // Combined parameters
      y[4] = u[4];
      for (int i = 3; i >= 0; i--) begin
        y[i] = u[i];
        for (int k = i + 1; k < 5; k++)
          y[i] = op_sub(y[i], l[k][i], y[k], 12);
      end
      for (int i = 0; i < 5; i++) begin
        result.x[i] = a[i];
        for (int j = 0; j < 5; j++)
          result.x[i] = op_sub(result.x[i], cpa[cov_index(i, j)], y[j], 12);
      end

      // Output
      if (result.singular || result.chi > 65535)
        result.chi16 = CHI16_MAX;
      else
        result.chi16 = result.chi[15:0];
      result.under = result.chi16 < gate;
      return result;
    endfunction

    static function void tile_compute(input logic [347:0] half_a, input logic [347:0] half_b,
                                      input logic [15:0] gate,
                                      output logic [72:0] beat0, output logic [72:0] beat1);
      tile_result_t result;
      result = tile_solve(half_a, half_b, gate);
      beat0 = '0;
      beat1 = '0;
      beat0[7:0] = half_a[347:340];
      beat0[15:8] = half_b[347:340];
      beat0[31:16] = result.chi16;
      beat0[32] = result.under;
      beat0[52:33] = result.x[0][19:0];
      beat0[72:53] = result.x[1][19:0];
      beat1[19:0] = result.x[2][19:0];
      beat1[39:20] = result.x[3][19:0];
      beat1[59:40] = result.x[4][19:0];
    endfunction

    // Window merge

    static function logic [347:0] store_half(input bit side_b, input logic [383:0] record,
                                             input int index);
      logic [347:0] half;
      half[99:0] = feeder_step(side_b, record[99:0]);
      half[227:100] = record[255:128];
      half[339:228] = record[367:256];
      half[347:340] = index[7:0];
      return half;
    endfunction

    static function void feeder_load(input bit side_b, input logic [383:0] records[$],
                                     input cfg_t cfg,
                                     output logic [347:0] halves[$], output int segment_bins[$],
                                     output int dropped);
      int max_raw;
      int raw;
      int bin;
      halves.delete();
      segment_bins.delete();
      dropped = 0;
      max_raw = -1;
      foreach (records[n]) begin
        raw = raw_bin(side_b, records[n][99:0], cfg.phi_lo, int'(cfg.bin_shift));
        bin = final_bin(side_b, records[n][99:0], cfg.phi_lo, int'(cfg.bin_shift));
        if (halves.size() >= STORE_DEPTH || bin <= max_raw - 2) begin
          dropped++;
        end
        else begin
          halves.push_back(store_half(side_b, records[n], halves.size()));
          segment_bins.push_back(bin);
          if (raw > max_raw)
            max_raw = raw;
        end
      end
    endfunction

    static function void window_merge(input logic [383:0] a_records[$],
                                      input logic [383:0] b_records[$],
                                      input logic [7:0] window, input cfg_t cfg,
                                      output logic [127:0] mt_records[$]);
      logic [347:0] a_halves[$];
      logic [347:0] b_halves[$];
      int a_bins[$];
      int b_bins[$];
      int a_dropped;
      int b_dropped;
      int pairs;
      int matched;
      logic [72:0] beat0;
      logic [72:0] beat1;
      logic [72:0] best0;
      logic [72:0] best1;
      bit found;
      logic [127:0] record;
      logic [127:0] trailer;

      feeder_load(1'b0, a_records, cfg, a_halves, a_bins, a_dropped);
      feeder_load(1'b1, b_records, cfg, b_halves, b_bins, b_dropped);

      mt_records.delete();
      pairs = 0;
      matched = 0;
      foreach (a_halves[i]) begin
        found = 1'b0;
        best0 = '0;
        best1 = '0;
        foreach (b_halves[j]) begin
          if (b_bins[j] >= a_bins[i] - 1 && b_bins[j] <= a_bins[i] + 1) begin
            pairs++;
            tile_compute(a_halves[i], b_halves[j], cfg.gate, beat0, beat1);
            if (beat0[32]) begin
              if (!found || beat0[31:16] < best0[31:16] ||
                  (beat0[31:16] == best0[31:16] && beat0[15:8] < best0[15:8])) begin
                found = 1'b1;
                best0 = beat0;
                best1 = beat1;
              end
            end
          end
        end

        record = '0;
        if (found) begin
          matched++;
          record[19:0] = best0[52:33];
          record[39:20] = best0[72:53];
          record[59:40] = best1[19:0];
          record[79:60] = best1[39:20];
          record[99:80] = best1[59:40];
          record[115:100] = best0[31:16];
          record[123:116] = best0[15:8];
          record[124] = 1'b1;
        end
        else begin
          record[115:100] = CHI16_MAX;
        end
        record[125] = (i == 0);
        mt_records.push_back(record);
      end

      // Trailer
      trailer = '0;
      trailer[7:0] = window;
      trailer[16:8] = 9'(a_halves.size());
      trailer[25:17] = 9'(b_halves.size());
      trailer[35:26] = (a_dropped > 1023) ? 10'd1023 : 10'(a_dropped);
      trailer[45:36] = (b_dropped > 1023) ? 10'd1023 : 10'(b_dropped);
      trailer[61:46] = (pairs > 65535) ? 16'hffff : 16'(pairs);
      trailer[70:62] = 9'(matched);
      trailer[125] = (a_halves.size() == 0);
      trailer[126] = 1'b1;
      mt_records.push_back(trailer);
    endfunction

  endclass

  // Interface of the model

  function automatic logic [99:0] feeder_step(input bit side_b, input logic [99:0] params);
    return tsm_model::feeder_step(side_b, params);
  endfunction

  function automatic int raw_bin(input bit side_b, input logic [99:0] params,
                                 input logic signed [19:0] phi_lo, input int bin_shift);
    return tsm_model::raw_bin(side_b, params, phi_lo, bin_shift);
  endfunction

  function automatic int final_bin(input bit side_b, input logic [99:0] params,
                                   input logic signed [19:0] phi_lo, input int bin_shift);
    return tsm_model::final_bin(side_b, params, phi_lo, bin_shift);
  endfunction

  function automatic int seed(input int n);
    return tsm_model::seed(n);
  endfunction

  function automatic logic [19:0] recip_inv(input int d);
    return tsm_model::recip_inv(d);
  endfunction

  function automatic tile_result_t tile_solve(input logic [347:0] half_a, input logic [347:0] half_b,
                                              input logic [15:0] gate);
    return tsm_model::tile_solve(half_a, half_b, gate);
  endfunction

  function automatic void tile_compute(input logic [347:0] half_a, input logic [347:0] half_b,
                                       input logic [15:0] gate,
                                       output logic [72:0] beat0, output logic [72:0] beat1);
    tsm_model::tile_compute(half_a, half_b, gate, beat0, beat1);
  endfunction

  function automatic void window_merge(input logic [383:0] a_records[$],
                                       input logic [383:0] b_records[$],
                                       input logic [7:0] window, input cfg_t cfg,
                                       output logic [127:0] mt_records[$]);
    tsm_model::window_merge(a_records, b_records, window, cfg, mt_records);
  endfunction

endpackage
