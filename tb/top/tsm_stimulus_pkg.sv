// Segment records, ring frames and random numbers for the top-level testbench
package tsm_stimulus_pkg;

  // Step constants of each side
  localparam int ROT_A = -174533;
  localparam int ROT_B = 174533;
  localparam int T1_A = 1638;
  localparam int T1_B = -1638;
  localparam int T3_A = 819;
  localparam int T3_B = -819;

  // Ends of the 20-bit parameter range
  localparam logic [19:0] PARAM_MAX = 20'h7ffff;
  localparam logic [19:0] PARAM_MIN = 20'h80000;

  // Ring reset values
  localparam logic [15:0] RESET_GATE = 16'd1600;
  localparam logic [3:0] RESET_BIN_SHIFT = 4'd13;
  localparam int RESET_PHI_LO = -262144;

  typedef struct {
    int y;
    int z;
    int phi;
    int tan_lambda;
    int q_pt;
  } track_t;

  typedef int covariance_t[15];

  typedef tsm_model_pkg::tile_result_t pair_result_t;

  // Window contents, tracks clustered in each bin and the special cases added to them
  typedef struct {
    int bin_low;
    int bin_high;
    int a_per_bin;
    int b_per_bin;
    int fill;           // percent of slots used
    int partner;        // percent of side-A tracks with a close side-B partner
    int cluster;        // spread of the tracks of a bin, in parameter LSB
    int noise;          // spread of a partner around its track
    int ties;
    int cross_edges;
    int far_drops;
    int singulars;
    int extra_a;
    int extra_b;
    int extremes;
    int wide;           // percent of segments with covariances from 32 to 16383 instead of 1200 to 2600
    int gate_probes;    // pairs whose chi-square lies just under the gate or on it
  } style_t;

  typedef struct {
    track_t track;
    covariance_t cov;
    int key;
  } segment_t;

  // Fixed-point helpers
  function automatic longint rnd(input longint x, input int s);
    longint half;
    if (s == 0) begin
      return x;
    end
    half = longint'(1) << (s - 1);
    if (x >= 0) begin
      return (x + half) >>> s;
    end
    return -((-x + half) >>> s);
  endfunction

  function automatic int clamp(input longint v, input int low, input int high);
    if (v < low) begin
      return low;
    end
    if (v > high) begin
      return high;
    end
    return int'(v);
  endfunction

  function automatic int turn_of(input bit side_b, input int q_pt);
    return clamp(rnd(longint'(q_pt) * (side_b ? T3_B : T3_A), 12), -2047, 2047);
  endfunction

  // q/pT that gives a wanted turn on a side
  function automatic int q_for_turn(input bit side_b, input int turn);
    return int'((longint'(turn) * 4096) / (side_b ? T3_B : T3_A));
  endfunction

  // Rotated angle of a segment whose stepped parameters are the track
  function automatic int raw_angle(input bit side_b, input track_t track);
    return track.phi - turn_of(side_b, track.q_pt);
  endfunction

  // Tracker parameters that step exactly to the track on a side
  function automatic logic [99:0] raw_params(input bit side_b, input track_t track);
    int phi_r;
    int p0;
    int p1;
    int p2;
    phi_r = raw_angle(side_b, track);
    p2 = phi_r - (side_b ? ROT_B : ROT_A);
    p0 = track.y - int'(rnd(longint'(phi_r) * (side_b ? T1_B : T1_A), 12));
    p1 = track.z - int'(rnd(longint'(track.tan_lambda) * (side_b ? T1_B : T1_A), 12));
    return {track.q_pt[19:0], track.tan_lambda[19:0], p2[19:0], p1[19:0], p0[19:0]};
  endfunction

  // Rank one in y and z and zero elsewhere, so that a sum of two of them has a pivot under the floor
  function automatic void singular_covariance(output covariance_t cov);
    for (int k = 0; k < 15; k++) begin
      cov[k] = 0;
    end
    cov[0] = 10000;
    cov[1] = 10000;
    cov[5] = 10000;
  endfunction

  // Records
  function automatic logic [383:0] segment_record(input logic [99:0] params, input logic [7:0] window,
                                                  input logic [15:0] identifier, input covariance_t cov);
    logic [383:0] record;
    record = '0;
    record[99:0] = params;
    record[107:100] = window;
    record[123:108] = identifier;
    for (int k = 0; k < 8; k++) begin
      record[128 + 16 * k +: 16] = cov[k][15:0];
    end
    for (int k = 8; k < 15; k++) begin
      record[256 + 16 * (k - 8) +: 16] = cov[k][15:0];
    end
    return record;
  endfunction

  function automatic logic [383:0] trailer_record(input logic [7:0] window);
    logic [383:0] record;
    record = '0;
    record[107:100] = window;
    record[127] = 1'b1;
    return record;
  endfunction

  function automatic bit is_trailer(input logic [383:0] record);
    return record[127];
  endfunction

  function automatic style_t plain_style(input int bin_low, input int bin_high, input int a_per_bin, input int b_per_bin);
    style_t style;
    style.bin_low = bin_low;
    style.bin_high = bin_high;
    style.a_per_bin = a_per_bin;
    style.b_per_bin = b_per_bin;
    style.fill = 100;
    style.partner = 100;
    style.cluster = 500;
    style.noise = 120;
    style.ties = 0;
    style.cross_edges = 0;
    style.far_drops = 0;
    style.singulars = 0;
    style.extra_a = 0;
    style.extra_b = 0;
    style.extremes = 0;
    style.wide = 0;
    style.gate_probes = 0;
    return style;
  endfunction

  // Our own random source, so that a seed gives the same stimulus in every simulator and netlist run
  class random_source;
    int unsigned state;

    function new(input int unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(input int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h2545_f491;
      if (state == 0) begin
        state = 32'h2545_f491;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(input int low, input int high);
      longint span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next()) % span);
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Windows of segment records
  class window_maker;
    random_source source;
    int wide_percent;

    function new(input random_source source);
      this.source = source;
    endfunction

    // Positive-definite covariance. Each correlation is at most 0.2, so every row is dominated by its diagonal.
    function void covariance(input int low, input int high, output covariance_t cov);
      int diagonal[5];
      int k;
      for (int i = 0; i < 5; i++) begin
        diagonal[i] = source.range(low, high);
      end
      k = 0;
      for (int i = 0; i < 5; i++) begin
        for (int j = i; j < 5; j++) begin
          if (i == j) begin
            cov[k] = diagonal[i];
          end else begin
            cov[k] = source.range(-1000, 1000) * int'($sqrt(real'(diagonal[i]) * real'(diagonal[j]))) / 5000;
          end
          k++;
        end
      end
    endfunction

    function track_t jitter(input track_t track, input int spread, input int phi_spread);
      track_t moved;
      moved.y = track.y + source.range(-spread, spread);
      moved.z = track.z + source.range(-spread, spread);
      moved.phi = track.phi + source.range(-phi_spread, phi_spread);
      moved.tan_lambda = track.tan_lambda + source.range(-spread, spread);
      moved.q_pt = track.q_pt + source.range(-spread / 4, spread / 4);
      return moved;
    endfunction

    function segment_t new_segment(input bit side_b, input track_t track);
      segment_t result;
      result.track = track;
      result.key = raw_angle(side_b, track);
      if (source.chance(wide_percent)) begin
        int scale;
        scale = 1 << source.range(5, 13);
        covariance(scale, 2 * scale - 1, result.cov);
      end else begin
        covariance(1200, 2600, result.cov);
      end
      return result;
    endfunction

    // Tile result of a side-A and a side-B segment, pivots included
    function pair_result_t outcome(input segment_t a, input segment_t b, input logic [15:0] gate);
      logic [383:0] record;
      logic [347:0] half[2];
      for (int side = 0; side < 2; side++) begin
        record = segment_record(raw_params(side == 1, side == 1 ? b.track : a.track), 8'd0, 16'd0, side == 1 ? b.cov : a.cov);
        half[side] = {8'd0, record[367:256], record[255:128], tsm_model_pkg::feeder_step(side == 1, record[99:0])};
      end
      return tsm_model_pkg::tile_solve(half[0], half[1], gate);
    endfunction

    // Chi-square of a side-A and a side-B segment, as the tile computes it
    function logic [15:0] chi_of(input segment_t a, input segment_t b, input logic [15:0] gate);
      pair_result_t result;
      result = outcome(a, b, gate);
      return result.chi16;
    endfunction

    // A pair whose first pivot S(0,0) is exactly the wanted value and whose
    // chi-square lies near the top of a 16-bit gate, so that the last unit of
    // the reciprocal shows in chi16. Both sides carry the same diagonal
    // covariance apart from c(0,0), so the transport terms cancel in every
    // off-diagonal sum and the residual in y meets the first pivot alone.
    function bit pivot_pair(input int pivot, input int bin_phi, output segment_t a, output segment_t b);
      pair_result_t result;
      int residual;
      a.track.y = 1000;
      a.track.z = source.range(-20000, 20000);
      a.track.phi = bin_phi;
      a.track.tan_lambda = source.range(-3000, 3000);
      a.track.q_pt = source.range(-1200, 1200);
      a.cov = '{pivot / 2, 0, 0, 0, 0, 2000, 0, 0, 0, 40, 0, 0, 2000, 0, 2000};
      b = a;
      for (int step = 0; step < 4; step++) begin
        result = outcome(a, b, 16'hffff);
        a.cov[0] += pivot - result.pivot[0];
      end
      result = outcome(a, b, 16'hffff);
      if (result.pivot[0] != pivot) begin
        return 1'b0;
      end

      // Largest residual whose chi-square stays under 56000, from a first guess that overshoots.
      // A pivot at the floor forces chi16 to 65535 whatever the residual.
      residual = int'($sqrt(60000.0 * real'(pivot)));
      b.track.y = a.track.y - residual;
      result = outcome(a, b, 16'hffff);
      while (!result.singular && result.chi16 >= 56000 && residual > 0) begin
        residual = residual * 99 / 100;
        b.track.y = a.track.y - residual;
        result = outcome(a, b, 16'hffff);
      end
      a.key = raw_angle(1'b0, a.track);
      b.key = raw_angle(1'b1, b.track);
      return 1'b1;
    endfunction

    // A pair equal in every parameter except one, whose residual a_i - b_i
    // saturates at the low or high end of the 20-bit range
    function void saturated_pair(input int parameter_index, input bit low, input int bin_phi,
                                 output segment_t a, output segment_t b);
      int far;
      far = low ? -300000 : 300000;
      a.track.y = source.range(-20000, 20000);
      a.track.z = source.range(-20000, 20000);
      a.track.phi = bin_phi;
      a.track.tan_lambda = source.range(-3000, 3000);
      a.track.q_pt = source.range(-1200, 1200);
      a.cov = '{2000, 0, 0, 0, 0, 2000, 0, 0, 0, 2000, 0, 0, 2000, 0, 2000};
      b = a;
      case (parameter_index)
        0: begin
          a.track.y = far;
          b.track.y = -far;
        end
        1: begin
          a.track.z = far;
          b.track.z = -far;
        end
        3: begin
          a.track.tan_lambda = far;
          b.track.tan_lambda = -far;
        end
        default: begin
          a.track.q_pt = far;
          b.track.q_pt = -far;
        end
      endcase
      a.key = raw_angle(1'b0, a.track);
      b.key = raw_angle(1'b1, b.track);
    endfunction

    // A side-B partner whose chi-square with the side-A segment is the
    // highest under the gate, or the lowest at or over it. We move it in y
    // until the chi-square reaches the gate, then in z for the last units.
    function segment_t gate_partner(input segment_t a, input logic [15:0] gate, input bit under);
      segment_t b;
      segment_t next;
      b = a;
      while (chi_of(a, b, gate) < gate) begin
        b.track.y += 16;
      end
      b.track.y -= 16;
      next = b;
      next.track.y += 1;
      while (chi_of(a, next, gate) < gate) begin
        b = next;
        next.track.y += 1;
      end
      next = b;
      next.track.z += 1;
      while (chi_of(a, next, gate) < gate && next.track.z < 4000) begin
        b = next;
        next.track.z += 1;
      end
      b.key = raw_angle(1'b1, b.track);
      return under ? b : next;
    endfunction

    // Ascending raw angle, keeping the order of equal angles
    function void sort(ref segment_t list[$]);
      for (int i = 1; i < list.size(); i++) begin
        segment_t item = list[i];
        int j = i - 1;
        while (j >= 0 && list[j].key > item.key) begin
          list[j + 1] = list[j];
          j--;
        end
        list[j + 1] = item;
      end
    endfunction

    function void make(input int number, input style_t style, input logic [39:0] frame,
                       output logic [383:0] a_records[$], output logic [383:0] b_records[$]);
      segment_t a_list[$];
      segment_t b_list[$];
      segment_t a_tail[$];
      segment_t segment;
      int width;
      int phi_lo;
      int phi_spread;
      int slots;
      track_t base;
      track_t track;
      wide_percent = style.wide;
      width = 1 << effective_shift(frame[19:16]);
      phi_lo = int'(signed'(frame[39:20]));
      phi_spread = width / 2 - 700 < 400 ? width / 2 - 700 : 400;
      if (style.cluster < phi_spread) begin
        phi_spread = style.cluster;
      end
      slots = style.a_per_bin > style.b_per_bin ? style.a_per_bin : style.b_per_bin;

      // Tracks clustered in each bin, so that several pairs of a bin pass the gate
      for (int bin = style.bin_low; bin <= style.bin_high; bin++) begin
        base.y = source.range(-20000, 20000);
        base.z = source.range(-20000, 20000);
        base.phi = phi_lo + bin * width + width / 2;
        base.tan_lambda = source.range(-3000, 3000);
        base.q_pt = source.range(-1200, 1200);
        for (int j = 0; j < slots; j++) begin
          if (!source.chance(style.fill)) begin
            continue;
          end
          track = jitter(base, style.cluster, phi_spread);
          if (j < style.a_per_bin) begin
            a_list.push_back(new_segment(1'b0, track));
          end
          if (j < style.b_per_bin) begin
            if (j < style.a_per_bin && source.chance(style.partner)) begin
              b_list.push_back(new_segment(1'b1, jitter(track, style.noise, style.noise)));
            end else begin
              b_list.push_back(new_segment(1'b1, jitter(base, style.cluster, phi_spread)));
            end
          end
        end
      end

      // Two segments a side that the step carries across a bin edge in opposite directions, so they arrive out of bin order
      for (int n = 0; n < style.cross_edges; n++) begin
        int edge_phi;
        edge_phi = phi_lo + source.range(style.bin_low + 1, style.bin_high) * width;
        for (int direction = 0; direction < 2; direction++) begin
          for (int upward = 0; upward < 2; upward++) begin
            track_t crossing;
            crossing.y = source.range(-20000, 20000);
            crossing.z = source.range(-20000, 20000);
            crossing.tan_lambda = source.range(-3000, 3000);
            crossing.phi = edge_phi + (upward == 1 ? 600 : -600);
            crossing.q_pt = q_for_turn(direction == 1, upward == 1 ? 900 : -900);
            a_list.push_back(new_segment(1'b0, crossing));
            b_list.push_back(new_segment(1'b1, jitter(crossing, style.noise, style.noise)));
          end
        end
      end

      // Pairs whose sum is singular, so the match is forced out
      for (int n = 0; n < style.singulars; n++) begin
        track_t singular;
        singular.y = source.range(-20000, 20000);
        singular.z = source.range(-20000, 20000);
        singular.tan_lambda = source.range(-3000, 3000);
        singular.phi = phi_lo + source.range(style.bin_low, style.bin_high) * width + width / 2;
        singular.q_pt = source.range(-1200, 1200);
        segment = new_segment(1'b0, singular);
        singular_covariance(segment.cov);
        a_list.push_back(segment);
        segment = new_segment(1'b1, singular);
        singular_covariance(segment.cov);
        b_list.push_back(segment);
      end

      // Pairs on either side of the gate, far in y from every other track
      for (int n = 0; n < style.gate_probes; n++) begin
        segment_t probe;
        probe.track.y = 100000 + 40000 * n;
        probe.track.z = 0;
        probe.track.tan_lambda = 0;
        probe.track.q_pt = 0;
        probe.track.phi = phi_lo + source.range(style.bin_low, style.bin_high) * width + width / 2;
        probe.key = raw_angle(1'b0, probe.track);
        probe.cov = '{30000, 0, 0, 0, 0, 30000, 0, 0, 0, 2000, 0, 0, 2000, 0, 2000};
        a_list.push_back(probe);
        b_list.push_back(gate_partner(probe, frame[15:0], n % 2 == 0));
      end

      // Exact copies of side-B segments, whose pairs tie
      for (int n = 0; n < style.ties && b_list.size() > 0; n++) begin
        b_list.push_back(b_list[source.range(0, b_list.size() - 1)]);
      end

      sort(a_list);
      sort(b_list);

      // A segment far below the highest raw bin, dropped as out of order
      for (int n = 0; n < style.far_drops; n++) begin
        track.y = source.range(-20000, 20000);
        track.z = source.range(-20000, 20000);
        track.tan_lambda = 0;
        track.q_pt = 0;
        track.phi = phi_lo + style.bin_low * width + width / 2;
        a_tail.push_back(new_segment(1'b0, track));
        b_list.push_back(new_segment(1'b1, track));
      end

      // Segments beyond the store's 256, in the top bin
      for (int n = 0; n < style.extra_a; n++) begin
        track.y = source.range(-20000, 20000);
        track.z = source.range(-20000, 20000);
        track.tan_lambda = 0;
        track.q_pt = 0;
        track.phi = phi_lo + style.bin_high * width + width - 100;
        a_tail.push_back(new_segment(1'b0, track));
      end
      for (int n = 0; n < style.extra_b; n++) begin
        track.y = source.range(-20000, 20000);
        track.z = source.range(-20000, 20000);
        track.tan_lambda = 0;
        track.q_pt = 0;
        track.phi = phi_lo + style.bin_high * width + width - 100;
        b_list.push_back(new_segment(1'b1, track));
      end
      foreach (a_tail[i]) begin
        a_list.push_back(a_tail[i]);
      end

      a_records.delete();
      b_records.delete();
      foreach (a_list[i]) begin
        a_records.push_back(segment_record(raw_params(1'b0, a_list[i].track), number[7:0], 16'(i), a_list[i].cov));
      end
      foreach (b_list[i]) begin
        b_records.push_back(segment_record(raw_params(1'b1, b_list[i].track), number[7:0], 16'(i), b_list[i].cov));
      end

      // Parameters at the ends of their range, which saturate the step, clamp
      // the turn and fall below bin 0 or above bin 63. The low ones go first
      // and the high ones last, so that none arrives out of order.
      for (int n = 0; n < style.extremes; n++) begin
        covariance_t cov;
        covariance(1200, 2600, cov);
        a_records.push_front(segment_record({20'sd30000, PARAM_MAX, PARAM_MIN, 20'sd400000, PARAM_MIN},
                                            number[7:0], 16'hff00, cov));
        a_records.push_back(segment_record({-20'sd30000, 20'sd0, PARAM_MAX, 20'sd0, PARAM_MAX},
                                           number[7:0], 16'hff01, cov));
        b_records.push_front(segment_record({-20'sd30000, PARAM_MIN, PARAM_MIN, -20'sd400000, PARAM_MAX},
                                            number[7:0], 16'hff02, cov));
        b_records.push_back(segment_record({20'sd30000, 20'sd0, PARAM_MAX, 20'sd0, PARAM_MIN},
                                           number[7:0], 16'hff03, cov));
      end
    endfunction
  endclass

  // Ring frames
  function automatic logic [39:0] ring_frame(input int gate, input int bin_shift, input int phi_lo);
    return {phi_lo[19:0], bin_shift[3:0], gate[15:0]};
  endfunction

  function automatic logic [39:0] reset_frame();
    return ring_frame(RESET_GATE, RESET_BIN_SHIFT, RESET_PHI_LO);
  endfunction

  // Pivots in 33 to limit at which the Newton step's e = rnd(2^32 - m * x0, 16)
  // lies within 16 of a rounding tie, so that an error of a few units in m * x0
  // moves e and the reciprocal
  function automatic void newton_ties(input int limit, output int pivots[$]);
    pivots.delete();
    for (int d = 33; d <= limit; d++) begin
      int lead;
      longint mantissa;
      longint low;
      lead = 0;
      for (int i = 0; i < 20; i++) begin
        if (d[i]) begin
          lead = i;
        end
      end
      mantissa = (longint'(d) << 15) >> lead;
      low = ((longint'(1) << 32) - mantissa * tsm_model_pkg::seed(int'(mantissa[14:9])) + 32768) % 65536;
      if (low <= 16 || low >= 65520) begin
        pivots.push_back(d);
      end
    end
  endfunction

  // Bin width that a frame's bin_shift gives
  function automatic int effective_shift(input logic [3:0] bin_shift);
    return bin_shift < 11 ? 11 : int'(bin_shift);
  endfunction

endpackage
