// Result collector. It serves the eight tile result buses round robin,
// starting after the tile served last. A grant holds rs_ready high for two
// cycles, so the two beats of one result are taken in consecutive transfers.
// Results under the gate go to a two-entry queue for the best-match table, and
// the others are retired here.
module tsm_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [72:0]  rs_data [8],
  input  logic [7:0]   rs_valid,
  output logic [7:0]   rs_ready,

  output logic         result_valid,
  output logic [131:0] result,
  input  logic         result_take,
  output logic         result_retired
);

  // Round-robin grant. A tile's valid is seen through a register, so the tile
  // just served sits out one more cycle until its sampled valid is current.
  logic [7:0] valid_sampled;
  logic [7:0] cooldown;
  logic [2:0] last_served;
  logic       second_beat;
  logic [7:0] request;
  logic [7:0] grant;
  logic [2:0] grant_index;
  logic [2:0] candidate;
  logic       grant_found;
  logic [1:0] queue_count;
  logic       queue_room;
  logic       grant_free;

  assign request    = valid_sampled & ~cooldown & ~rs_ready;
  assign grant_free = rs_ready == 8'd0 || second_beat;
  assign queue_room = {1'b0, queue_count} + {2'd0, rs_ready != 8'd0} - {2'd0, result_take} < 3'd2;

  always_comb begin
    grant_found = 1'b0;
    grant_index = last_served;
    for (int i = 1; i <= 8; i++) begin
      candidate = last_served + 3'(i);
      if (!grant_found && request[candidate]) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign grant = (grant_found && grant_free && queue_room) ? 8'd1 << grant_index : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sampled <= '0;
      cooldown      <= '0;
      rs_ready      <= '0;
      second_beat   <= 1'b0;
      last_served   <= 3'd7;
    end else begin
      valid_sampled <= rs_valid;
      cooldown      <= second_beat ? rs_ready : 8'd0;
      if (grant != 8'd0) begin
        rs_ready    <= grant;
        second_beat <= 1'b0;
        last_served <= grant_index;
      end else if (second_beat) begin
        rs_ready    <= '0;
        second_beat <= 1'b0;
      end else if (rs_ready != 8'd0) begin
        second_beat <= 1'b1;
      end
    end
  end

  // Beat capture. The served tile is the one whose rs_ready is high, so the
  // buses are merged by an AND-OR on the one-hot rs_ready register.
  logic [72:0] beat_data;
  logic [72:0] first_beat;
  logic        under;
  logic        first_clk;

  always_comb begin
    beat_data = '0;
    for (int t = 0; t < 8; t++) begin
      beat_data = beat_data | (rs_data[t] & {73{rs_ready[t]}});
    end
  end

  assign under = first_beat[32];

  tsm_icg u_first_gate (
    .clk         (clk),
    .enable      (rs_ready != 8'd0 && !second_beat),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= beat_data;
  end

  // Result queue (indices, chi16 and x_0 to x_4)
  logic         push;
  logic [131:0] pushed;
  logic [131:0] queue_head;
  logic [131:0] queue_tail;

  assign push   = rs_ready != 8'd0 && second_beat && under;
  assign pushed = {beat_data[59:0], first_beat[72:33], first_beat[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count    <= '0;
      result_retired <= 1'b0;
    end else begin
      queue_count    <= queue_count + {1'b0, push} - {1'b0, result_take};
      result_retired <= rs_ready != 8'd0 && second_beat && !under;
    end
  end

  // A head that is empty afterwards may load a stale result
  logic head_clk;
  logic tail_clk;

  tsm_icg u_head_gate (
    .clk         (clk),
    .enable      (result_take || (push && queue_count == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tsm_icg u_tail_gate (
    .clk         (clk),
    .enable      (push && ((queue_count == 2'd1 && !result_take) || queue_count == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_count == 2'd2) begin
      queue_head <= queue_tail;
    end else begin
      queue_head <= pushed;
    end
  end

  always_ff @(posedge tail_clk) begin
    queue_tail <= pushed;
  end

  assign result_valid = queue_count != 2'd0;
  assign result       = queue_head;

endmodule
