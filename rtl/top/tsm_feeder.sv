// Sector feeder. It takes three-beat segment records, rotates each segment into
// the boundary frame, steps it to the boundary plane, bins it and writes it to
// the segment store. The parameters go through a fixed pipeline that starts
// with beat 0 and shares one two-stage multiplier over the three beats, while
// the covariance beats wait in an assembly register and move to the store's
// write register once the previous record is written. A kept segment does not
// land below max_raw - 1, so only bins max_raw - 1 to max_raw + 1 can still
// change, and their list heads and counts are held in flops and written back
// to the bin index when they close.
module tsm_feeder #(
  parameter int SIDE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_last,
  output logic         beat_ready,

  input  logic         stream_enable,
  output logic         beat_waiting,
  input  logic         load_start,
  input  logic         discard,
  input  logic         window_capture,
  input  logic [19:0]  cfg_phi_lo,
  input  logic [3:0]   cfg_bin_shift,
  output logic         window_valid,
  output logic [7:0]   window_number,
  output logic [8:0]   stored_count,
  output logic [9:0]   dropped_count,
  output logic [6:0]   closed_bins,

  output logic         store_claim,
  output logic         store_write,
  output logic [7:0]   store_index,
  output logic [355:0] store_data,

  output logic         index_claim,
  output logic [5:0]   index_bin,
  output logic [16:0]  index_entry,
  output logic         index_clear
);

  localparam logic signed [20:0] ROT = (SIDE == 0) ? -21'sd174533 : 21'sd174533;

  function automatic logic [19:0] sat20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'h7FFFF;
    end else if (value < -22'sd524288) begin
      return 20'h80000;
    end else begin
      return value[19:0];
    end
  endfunction

  // The bin shift is kept within 11 to 15, so the bin is one of five bit
  // fields of the relative angle, or 63 when bits above it are set.
  function automatic logic [5:0] angle_bin(input logic [19:0] angle, input logic [19:0] low,
                                           input logic [3:0] shift);
    logic [21:0] relative;
    logic [5:0]  field;
    logic        over;
    relative = {{2{angle[19]}}, angle} - {{2{low[19]}}, low};
    case (shift)
      4'd11: begin
        field = relative[16:11];
        over  = relative[20:17] != 4'd0;
      end
      4'd12: begin
        field = relative[17:12];
        over  = relative[20:18] != 3'd0;
      end
      4'd13: begin
        field = relative[18:13];
        over  = relative[20:19] != 2'd0;
      end
      4'd14: begin
        field = relative[19:14];
        over  = relative[20];
      end
      default: begin
        field = relative[20:15];
        over  = 1'b0;
      end
    endcase
    if (relative[21]) begin
      return 6'd0;
    end else if (over) begin
      return 6'd63;
    end else begin
      return field;
    end
  endfunction

  // Bin configuration of the window, a copy beside each feeder's bin logic.
  // It is taken at the same edges as the control unit's copy of the gate.
  logic [19:0] phi_lo;
  logic [3:0]  bin_shift;
  logic        window_clk;

  tsm_icg u_window_gate (
    .clk         (clk),
    .enable      (window_capture),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    phi_lo <= cfg_phi_lo;
    if (cfg_bin_shift < 4'd11) begin
      bin_shift <= 4'd11;
    end else begin
      bin_shift <= cfg_bin_shift;
    end
  end

  // Input skid buffer, two beats
  logic [128:0] fifo_head;
  logic [128:0] fifo_tail;
  logic [1:0]   fifo_count;
  logic [1:0]   fifo_count_next;
  logic         push;
  logic         pop;

  assign push            = beat_valid && beat_ready;
  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      beat_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      beat_ready <= stream_enable && (fifo_count_next != 2'd2);
    end
  end

  // Both entries are clock gated. An entry that is not valid afterwards may
  // load a stale beat, so the enables need not wait for the handshake.
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = pop || (fifo_count == 2'd0 && beat_valid);
  assign tail_load = fifo_count == 2'd1 && beat_valid;

  tsm_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tsm_icg u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fifo_count == 2'd2) begin
      fifo_head <= fifo_tail;
    end else begin
      fifo_head <= {beat_last, beat_data};
    end
  end

  always_ff @(posedge tail_clk) begin
    fifo_tail <= {beat_last, beat_data};
  end

  logic [127:0] head_data;
  logic         head_last;
  logic         head_valid;

  assign head_data  = fifo_head[127:0];
  assign head_last  = fifo_head[128];
  assign head_valid = fifo_count != 2'd0;

  // Window state of the intake
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_LOAD,
    WINDOW_DISCARD,
    WINDOW_DONE
  } window_state_t;

  window_state_t window_state;
  logic          syncing;
  logic [1:0]    beat_number;
  logic          record_dropped;
  logic          window_reset;

  assign window_reset = load_start || discard;

  // Covariance assembly and the store's write register
  typedef enum logic [1:0] {
    COV_EMPTY,
    COV_HALF,
    COV_FULL
  } cov_state_t;

  cov_state_t   cov_state;
  logic [127:0] cov_low;
  logic [111:0] cov_high;
  logic         out_loaded;
  logic         transfer;

  assign transfer = cov_state == COV_FULL && !out_loaded;

  // Intake decisions for the head beat
  logic take_sync;
  logic take_first;
  logic take_rest;
  logic first_trailer;

  assign first_trailer = head_data[127];
  assign take_sync     = head_valid && syncing;
  assign take_first    = head_valid && !syncing && beat_number == 2'd0
                      && (window_state == WINDOW_DISCARD
                          || (window_state == WINDOW_LOAD && (cov_state == COV_EMPTY || transfer)));
  assign take_rest     = head_valid && !syncing && beat_number != 2'd0
                      && (record_dropped || beat_number == 2'd2 || cov_state == COV_EMPTY || transfer);
  assign pop           = take_sync || ((take_first || take_rest) && !window_reset);

  logic start_record;

  assign start_record = take_first && !window_reset && window_state == WINDOW_LOAD;

  // A beat of a window is waiting (beats before the first end of a trailer
  // after a core reset belong to no window)
  assign beat_waiting = head_valid && !syncing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_state   <= WINDOW_IDLE;
      syncing        <= 1'b1;
      beat_number    <= '0;
      record_dropped <= 1'b0;
      window_valid   <= 1'b0;
    end else begin
      if (take_sync && head_last) begin
        syncing <= 1'b0;
      end

      if (window_reset) begin
        window_valid <= 1'b0;
        if (beat_number != 2'd0) begin
          record_dropped <= 1'b1;
        end
        if (load_start || window_state == WINDOW_DONE) begin
          window_state <= WINDOW_LOAD;
        end else begin
          window_state <= WINDOW_DISCARD;
        end
      end else if (pop && !syncing) begin
        beat_number <= (beat_number == 2'd2) ? 2'd0 : beat_number + 2'd1;
        if (take_first) begin
          record_dropped <= first_trailer || window_state == WINDOW_DISCARD;
          if (window_state == WINDOW_DISCARD) begin
            if (first_trailer) begin
              window_state <= WINDOW_LOAD;
            end
          end else begin
            window_valid <= 1'b1;
            if (first_trailer) begin
              window_state <= WINDOW_DONE;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_record && !window_valid) begin
      window_number <= head_data[107:100];
    end
  end

  // Covariance beats
  always_ff @(posedge clk) begin
    if (!rst_n || window_reset) begin
      cov_state <= COV_EMPTY;
    end else if (take_rest && !record_dropped && beat_number == 2'd1) begin
      cov_state <= COV_HALF;
    end else if (take_rest && !record_dropped && beat_number == 2'd2) begin
      cov_state <= COV_FULL;
    end else if (transfer) begin
      cov_state <= COV_EMPTY;
    end
  end

  logic cov_low_load;
  logic cov_high_load;
  logic cov_low_clk;
  logic cov_high_clk;

  assign cov_low_load  = take_rest && !record_dropped && beat_number == 2'd1;
  assign cov_high_load = take_rest && !record_dropped && beat_number == 2'd2;

  tsm_icg u_cov_low_gate (
    .clk         (clk),
    .enable      (cov_low_load),
    .test_enable (scan_en),
    .gated_clk   (cov_low_clk)
  );

  tsm_icg u_cov_high_gate (
    .clk         (clk),
    .enable      (cov_high_load),
    .test_enable (scan_en),
    .gated_clk   (cov_high_clk)
  );

  always_ff @(posedge cov_low_clk) begin
    cov_low <= head_data;
  end

  always_ff @(posedge cov_high_clk) begin
    cov_high <= head_data[111:0];
  end

  // Parameter pipeline, one stage a cycle from beat 0
  logic [4:0]  stage_valid;
  logic [4:0]  stage_trailer;
  logic [99:0] first_params;
  logic [19:0] phi_r;
  logic [5:0]  raw_bin;
  logic [19:0] phi_b;
  logic [5:0]  final_bin;
  logic [19:0] z_b;
  logic [39:0] passed_params;
  logic [19:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n || window_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], start_record};
    end
  end

  always_ff @(posedge clk) begin
    stage_trailer <= {stage_trailer[3:0], first_trailer};
  end

  logic params_clk;

  tsm_icg u_params_gate (
    .clk         (clk),
    .enable      (start_record),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    first_params <= head_data[99:0];
  end

  // Stage 0: rotation. Stage 1: raw bin.
  logic signed [21:0] rotated;

  assign rotated = $signed({{2{first_params[59]}}, first_params[59:40]}) + 22'(ROT);

  logic stage_0_clk;

  tsm_icg u_stage_0_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage_0_clk)
  );

  always_ff @(posedge stage_0_clk) begin
    phi_r <= sat20(rotated);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      raw_bin <= angle_bin(phi_r, phi_lo, bin_shift);
    end
  end

  // Shared multiplier, for the turn from p4 at stage 0, z from p3 at stage 1
  // and y from phi_r at stage 2. Its operands are loaded in the cycle before
  // each of these, and each result arrives two cycles after its stage.
  logic [19:0] multiply_operand;
  logic [19:0] multiply_addend;
  logic        multiply_t1;

  always_comb begin
    if (stage_valid[0]) begin
      multiply_operand = first_params[79:60];
      multiply_addend  = first_params[39:20];
      multiply_t1      = 1'b1;
    end else if (stage_valid[1]) begin
      multiply_operand = phi_r;
      multiply_addend  = first_params[19:0];
      multiply_t1      = 1'b1;
    end else begin
      multiply_operand = head_data[99:80];
      multiply_addend  = '0;
      multiply_t1      = 1'b0;
    end
  end

  tsm_stepmul #(
    .SIDE (SIDE)
  ) u_stepmul (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start_record || stage_valid[0] || stage_valid[1]),
    .operand (multiply_operand),
    .use_t1  (multiply_t1),
    .addend  (multiply_addend),
    .result  (product)
  );

  // Stage 2: phi_b. The multiplier has clamped the turn to +-2047, below the
  // narrowest bin. Stage 3: final bin.
  logic signed [21:0] turn;

  assign turn = {{10{product[11]}}, product[11:0]};

  logic stage_2_clk;
  logic stage_3_clk;

  tsm_icg u_stage_2_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  tsm_icg u_stage_3_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    phi_b         <= sat20($signed({{2{phi_r[19]}}, phi_r}) + turn);
    passed_params <= first_params[99:60];
  end

  always_ff @(posedge stage_3_clk) begin
    final_bin <= angle_bin(phi_b, phi_lo, bin_shift);
    z_b       <= product;
  end

  // Decision slot. A segment is decided once its parameters are done (y_b is
  // still on the multiplier output) and its covariance is in the write
  // register. The beat 0 rule above keeps the decision within a cycle of the
  // next record's stage 1, before the multiplier output moves on.
  logic segment_waiting;
  logic params_ready_next;
  logic out_loaded_next;
  logic decide_trailer;

  assign params_ready_next = (stage_valid[3] && !stage_trailer[3]) || (segment_waiting && !store_claim);
  assign out_loaded_next   = (out_loaded && !store_claim) || transfer;
  assign decide_trailer    = stage_valid[4] && stage_trailer[4];

  always_ff @(posedge clk) begin
    if (!rst_n || window_reset) begin
      segment_waiting <= 1'b0;
      store_claim     <= 1'b0;
      out_loaded      <= 1'b0;
    end else begin
      segment_waiting <= params_ready_next;
      store_claim     <= params_ready_next && out_loaded_next;
      out_loaded      <= out_loaded_next;
    end
  end

  // Window state: max_raw, the three live bins and the counts
  logic       has_max;
  logic [5:0] max_raw;
  logic [7:0] live_head  [3];
  logic [8:0] live_count [3];
  logic       trailer_seen;

  logic       drop_closed;
  logic       drop_full;
  logic       keep;
  logic [5:0] new_max;
  logic [1:0] shift_bins;
  logic [1:0] slot;
  logic [7:0] shifted_head  [3];
  logic [8:0] shifted_count [3];
  logic [6:0] raw_above;

  assign drop_closed = has_max && ({1'b0, final_bin} + 7'd2 <= {1'b0, max_raw});
  assign drop_full   = stored_count[8];
  assign keep        = !drop_closed && !drop_full;
  assign raw_above   = {1'b0, raw_bin} - {1'b0, max_raw};

  always_comb begin
    if (!has_max) begin
      new_max    = raw_bin;
      shift_bins = 2'd3;
    end else if (raw_bin > max_raw) begin
      new_max    = raw_bin;
      shift_bins = (raw_above > 7'd3) ? 2'd3 : raw_above[1:0];
    end else begin
      new_max    = max_raw;
      shift_bins = 2'd0;
    end
  end

  assign slot = 2'(final_bin + 6'd1 - new_max);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (k + int'(shift_bins) < 3) begin
        shifted_head[k]  = live_head[k + int'(shift_bins)];
        shifted_count[k] = live_count[k + int'(shift_bins)];
      end else begin
        shifted_head[k]  = '0;
        shifted_count[k] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_reset) begin
      has_max       <= 1'b0;
      max_raw       <= '0;
      stored_count  <= '0;
      dropped_count <= '0;
      trailer_seen  <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        live_count[k] <= '0;
      end
    end else if (store_claim && keep) begin
      has_max      <= 1'b1;
      max_raw      <= new_max;
      stored_count <= stored_count + 9'd1;
      for (int k = 0; k < 3; k++) begin
        if (slot == 2'(k)) begin
          live_head[k]  <= stored_count[7:0];
          live_count[k] <= shifted_count[k] + 9'd1;
        end else begin
          live_head[k]  <= shifted_head[k];
          live_count[k] <= shifted_count[k];
        end
      end
    end else if (store_claim) begin
      if (dropped_count != 10'd1023) begin
        dropped_count <= dropped_count + 10'd1;
      end
    end else if (decide_trailer) begin
      trailer_seen <= 1'b1;
      for (int k = 0; k < 3; k++) begin
        live_count[k] <= '0;
      end
    end
  end

  // Store write, covariance at the transfer and word 0 at the decision
  logic [7:0] next_index;

  always_comb begin
    case (slot)
      2'd0:    next_index = shifted_head[0];
      2'd1:    next_index = shifted_head[1];
      default: next_index = shifted_head[2];
    endcase
  end

  assign store_write = keep;
  assign store_index = stored_count[7:0];

  // The write register leaves out the zero bits of words 0 and 2
  logic [115:0] store_word;
  logic [239:0] store_cov;
  logic         word_clk;
  logic         cov_clk;

  assign store_data = {store_cov, store_word};

  tsm_icg u_word_gate (
    .clk         (clk),
    .enable      (store_claim),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  tsm_icg u_cov_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    store_cov <= {cov_high, cov_low};
  end

  always_ff @(posedge word_clk) begin
    store_word <= {stored_count[7:0], next_index, passed_params, phi_b, z_b, product};
  end

  // Write-back of closed bins, at most three per decision. A decision comes
  // at most every three cycles and the bin index takes one write a cycle, so
  // the buffer is always empty again in time.
  logic [2:0] writeback_valid;
  logic [5:0] writeback_bin   [3];
  logic [5:0] low_bin;
  logic [5:0] middle_bin;
  logic [5:1] high_bin;
  logic [16:0] writeback_entry [3];
  logic [1:0] writeback_first;

  always_comb begin
    if (writeback_valid[0]) begin
      writeback_first = 2'd0;
    end else if (writeback_valid[1]) begin
      writeback_first = 2'd1;
    end else begin
      writeback_first = 2'd2;
    end
  end

  // Bins max_raw - 1, max_raw and max_raw + 1. The first and the last share
  // bit 0, so that bit is held once.
  assign writeback_bin[0] = low_bin;
  assign writeback_bin[1] = middle_bin;
  assign writeback_bin[2] = {high_bin, low_bin[0]};

  assign index_claim = |writeback_valid;
  assign index_bin   = writeback_bin[writeback_first];
  assign index_entry = writeback_entry[writeback_first];
  assign index_clear = window_reset;

  always_ff @(posedge clk) begin
    if (!rst_n || window_reset) begin
      writeback_valid <= '0;
    end else if (store_claim && keep && has_max) begin
      for (int k = 0; k < 3; k++) begin
        writeback_valid[k] <= k < int'(shift_bins) && live_count[k] != 9'd0;
      end
    end else if (decide_trailer && has_max) begin
      for (int k = 0; k < 3; k++) begin
        writeback_valid[k] <= live_count[k] != 9'd0;
      end
    end else if (index_claim) begin
      writeback_valid[writeback_first] <= 1'b0;
    end
  end

  // Loading on a dropped segment is harmless, because no write-back is pending
  // then and the valid bits above are set only for a kept one.
  logic writeback_clk;

  tsm_icg u_writeback_gate (
    .clk         (clk),
    .enable      (store_claim || decide_trailer),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  logic [5:0] next_high_bin;

  assign next_high_bin = max_raw + 6'd1;

  always_ff @(posedge writeback_clk) begin
    low_bin    <= max_raw - 6'd1;
    middle_bin <= max_raw;
    high_bin   <= next_high_bin[5:1];
    for (int k = 0; k < 3; k++) begin
      writeback_entry[k] <= {live_count[k], live_head[k]};
    end
  end

  // Closure, published once the write-backs behind it have been issued
  always_ff @(posedge clk) begin
    if (!rst_n || window_reset) begin
      closed_bins <= '0;
    end else if (!index_claim && !store_claim && !decide_trailer) begin
      if (trailer_seen) begin
        closed_bins <= 7'd64;
      end else if (has_max && max_raw != 6'd0) begin
        closed_bins <= {1'b0, max_raw} - 7'd1;
      end
    end
  end

endmodule
