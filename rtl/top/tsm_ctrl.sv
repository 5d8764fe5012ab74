// Window control. The front window is loaded and then paired once both sides
// have given the same window number, while the back window waits for its last
// result and is then drained. The next window's LOAD starts as soon as PAIR
// ends, and its PAIR waits until the back window's DRAIN has ended. The
// configuration is copied from LOAD start until the window's first beat is in,
// and the gate reaches the tiles at PAIR start.
module tsm_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [15:0] cfg_gate,

  input  logic        a_beat_waiting,
  input  logic        b_beat_waiting,
  input  logic        a_window_valid,
  input  logic [7:0]  a_window_number,
  input  logic [8:0]  a_stored,
  input  logic [9:0]  a_dropped,
  input  logic        b_window_valid,
  input  logic [7:0]  b_window_number,
  input  logic [8:0]  b_stored,
  input  logic [9:0]  b_dropped,

  output logic        load_start,
  output logic        a_discard,
  output logic        b_discard,
  output logic        window_capture,

  output logic        pair_start,
  output logic [15:0] tile_gate,
  input  logic        pair_done,
  input  logic        pair_issue,
  input  logic [15:0] pairs_issued,
  input  logic        collect_retired,
  input  logic        table_retired,

  output logic        drain_start,
  output logic [7:0]  drain_window,
  output logic [8:0]  drain_a_stored,
  output logic [8:0]  drain_b_stored,
  output logic [9:0]  drain_a_dropped,
  output logic [9:0]  drain_b_dropped,
  output logic [15:0] drain_pairs,
  input  logic        drain_done
);

  typedef enum logic [1:0] {
    FRONT_NONE,
    FRONT_LOAD,
    FRONT_PAIR
  } front_state_t;

  typedef enum logic [1:0] {
    BACK_NONE,
    BACK_RESULTS,
    BACK_DRAIN
  } back_state_t;

  front_state_t front_state;
  back_state_t  back_state;
  logic         matched;
  logic [15:0]  window_gate;
  logic [7:0]   outstanding;

  // Window numbers. The older side, modulo 256, discards its window. The
  // feeders clear their numbers one cycle after a load start or a discard,
  // so we do not compare in that cycle.
  logic       compare;
  logic [7:0] number_difference;

  assign compare           = front_state == FRONT_LOAD && !matched && !load_start && !a_discard && !b_discard
                          && a_window_valid && b_window_valid;
  assign number_difference = a_window_number - b_window_number;

  logic pair_end;

  assign pair_end = front_state == FRONT_PAIR && pair_done && !pair_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= FRONT_NONE;
      back_state  <= BACK_NONE;
      matched     <= 1'b0;
      load_start  <= 1'b0;
      a_discard   <= 1'b0;
      b_discard   <= 1'b0;
      pair_start  <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      load_start  <= 1'b0;
      a_discard   <= 1'b0;
      b_discard   <= 1'b0;
      pair_start  <= 1'b0;
      drain_start <= 1'b0;

      case (front_state)
        FRONT_NONE: begin
          if (cfg_valid) begin
            front_state <= FRONT_LOAD;
            load_start  <= 1'b1;
          end
        end
        FRONT_LOAD: begin
          if (compare) begin
            if (number_difference == 8'd0) begin
              matched <= 1'b1;
            end else if (number_difference[7]) begin
              a_discard <= 1'b1;
            end else begin
              b_discard <= 1'b1;
            end
          end
          if (matched && back_state == BACK_NONE) begin
            front_state <= FRONT_PAIR;
            matched     <= 1'b0;
            pair_start  <= 1'b1;
          end
        end
        FRONT_PAIR: begin
          if (pair_end) begin
            front_state <= FRONT_NONE;
          end
        end
        default: begin
          front_state <= FRONT_NONE;
        end
      endcase

      case (back_state)
        BACK_NONE: begin
          if (pair_end) begin
            back_state <= BACK_RESULTS;
          end
        end
        BACK_RESULTS: begin
          if (outstanding == 8'd0) begin
            back_state  <= BACK_DRAIN;
            drain_start <= 1'b1;
          end
        end
        BACK_DRAIN: begin
          if (drain_done) begin
            back_state <= BACK_NONE;
          end
        end
        default: begin
          back_state <= BACK_NONE;
        end
      endcase
    end
  end

  // Pairs issued and not yet retired
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {7'd0, pair_issue} - {7'd0, collect_retired} - {7'd0, table_retired};
    end
  end

  // Configuration of the loading window, and the gate of the pairing one.
  // The copy is taken at LOAD start and at every edge after it until a beat of
  // the window waits in either feeder, so the copy taken at the edge that
  // accepted that beat stands. The feeders keep their own copies of the bin
  // configuration, taken at the same edges as the gate below.
  logic config_frozen;
  logic window_clk;
  logic gate_clk;
  logic drain_clk;

  assign window_capture = cfg_valid && (front_state == FRONT_NONE
                                        || (front_state == FRONT_LOAD && !config_frozen
                                            && !a_beat_waiting && !b_beat_waiting));

  always_ff @(posedge clk) begin
    if (!rst_n || front_state != FRONT_LOAD) begin
      config_frozen <= 1'b0;
    end else if (a_beat_waiting || b_beat_waiting) begin
      config_frozen <= 1'b1;
    end
  end

  tsm_icg u_window_gate (
    .clk         (clk),
    .enable      (window_capture),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  tsm_icg u_tile_gate (
    .clk         (clk),
    .enable      (front_state == FRONT_LOAD && matched && back_state == BACK_NONE),
    .test_enable (scan_en),
    .gated_clk   (gate_clk)
  );

  always_ff @(posedge window_clk) begin
    window_gate <= cfg_gate;
  end

  always_ff @(posedge gate_clk) begin
    tile_gate <= window_gate;
  end

  // Counts of the window that leaves PAIR, for its trailer
  tsm_icg u_drain_gate (
    .clk         (clk),
    .enable      (pair_end),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_window    <= a_window_number;
    drain_a_stored  <= a_stored;
    drain_b_stored  <= b_stored;
    drain_a_dropped <= a_dropped;
    drain_b_dropped <= b_dropped;
    drain_pairs     <= pairs_issued;
  end

endmodule
