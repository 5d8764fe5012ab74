// Pair input register. The beat register at the pins takes every beat of the pair bus. A side-A half
// for this tile moves on into the side-A register, and a side-B half that follows it is kept in the
// beat register. The pair stays there, read in place by the first operations of its schedule, until
// the sequencer releases it.
module tile_in (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     port_reset,
  input  logic                     test_enable,
  input  logic [347:0]             pr_data,
  input  logic                     pr_load,
  input  logic                     pr_half,
  input  logic                     release_pair,
  input  logic                     stall,
  output logic                     pr_ready,
  output logic                     full,
  output logic [39:0][19:0]        fields,
  output logic [15:0]              indices
);

  logic         load_q;
  logic         half_q;
  logic         side_a_valid;
  logic         take_a;
  logic         take_b;
  logic         beat_enable;
  logic         beat_clk;
  logic         side_a_clk;
  logic [347:0] beat;
  logic [347:0] side_a;
  logic         side_a_next;
  logic         full_next;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      load_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      load_q <= pr_load;
      half_q <= pr_half;
    end
  end

  // A side-B half counts only right after a side-A half to this tile
  assign take_a = load_q & !half_q & !full;
  assign take_b = load_q & half_q & side_a_valid & !full;
  assign beat_enable = !full & !take_b;

  tsm_icg u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  tsm_icg u_side_a_gate (
    .clk         (clk),
    .enable      (take_a),
    .test_enable (test_enable),
    .gated_clk   (side_a_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= pr_data;
  end

  always_ff @(posedge side_a_clk) begin
    side_a <= beat;
  end

  // pair state and ready
  assign side_a_next = !release_pair & (take_a | side_a_valid);
  assign full_next = !release_pair & (full | take_b);

  always_ff @(posedge clk) begin
    if (reset) begin
      side_a_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      side_a_valid <= side_a_next;
      full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      pr_ready <= 1'b0;
    end else begin
      pr_ready <= !side_a_next & !full_next & !stall;
    end
  end

  // operand fields, covariances sign-extended
  for (genvar i = 0; i < 5; i++) begin : g_parameter
    assign fields[i] = side_a[20*i+:20];
    assign fields[20+i] = beat[20*i+:20];
  end
  for (genvar k = 0; k < 15; k++) begin : g_covariance
    assign fields[5+k] = {{4{side_a[100+16*k+15]}}, side_a[100+16*k+:16]};
    assign fields[25+k] = {{4{beat[100+16*k+15]}}, beat[100+16*k+:16]};
  end
  assign indices = {beat[347:340], side_a[347:340]};

endmodule
