// Pair distributor. It reserves a free tile when the pair generator issues a
// side-B read, then drives the pair bus with the side-A half and, in the next
// cycle, the side-B half, with a one-hot load to the reserved tile. The bus
// register is built twice, one copy for the west tiles 0 to 3 and one for the
// east tiles 4 to 7, so that each copy drives only its own half of the die.
module tsm_distrib (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pair_issue,
  output logic         tile_available,
  input  logic [7:0]   tile_ready,

  input  logic [347:0] a_half,
  input  logic [347:0] b_half,
  input  logic         b_read_start,
  input  logic [7:0]   b_read_address,

  output logic [347:0] pr_data_west,
  output logic [347:0] pr_data_east,
  output logic [7:0]   pr_load,
  output logic         pr_half_west,
  output logic         pr_half_east
);

  // Free tiles. After a reservation the tile is held off for eight cycles, until
  // its pr_ready has had time to show the load. The side-B half is on the bus
  // four cycles after the reservation, the tile reflects a load within three
  // cycles, and we see pr_ready through one more register.
  logic [7:0] ready_sampled;
  logic [7:0][3:0] holdoff;
  logic [7:0] eligible;
  logic [7:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= '0;
    end else begin
      ready_sampled <= tile_ready;
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      eligible[t] = ready_sampled[t] && holdoff[t] == 4'd0;
    end
  end

  assign selected       = eligible & (~eligible + 8'd1);
  assign tile_available = eligible != 8'd0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        holdoff[t] <= '0;
      end else if (pair_issue && selected[t]) begin
        holdoff[t] <= 4'd8;
      end else if (holdoff[t] != 4'd0) begin
        holdoff[t] <= holdoff[t] - 4'd1;
      end
    end
  end

  // Delivery pipeline. The tile is reserved at the side-B read request, and the
  // side-B address goes into the store one edge later (edge k). The side-A half
  // is on the bus at k + 1, the side-B half at k + 2, and the pair is in the
  // tile's input register at k + 3.
  logic [7:0] reserved_1;
  logic [7:0] reserved_2;
  logic [7:0] reserved_3;
  logic       issued_1;
  logic       launch_a;
  logic       launch_b;
  logic       pr_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_1   <= '0;
      reserved_2   <= '0;
      reserved_3   <= '0;
      issued_1     <= 1'b0;
      launch_a     <= 1'b0;
      launch_b     <= 1'b0;
      pr_load      <= '0;
      pr_half      <= 1'b0;
    end else begin
      reserved_1 <= pair_issue ? selected : 8'd0;
      reserved_2 <= reserved_1;
      reserved_3 <= reserved_2;
      issued_1   <= pair_issue;
      launch_a   <= issued_1;
      launch_b   <= launch_a;
      if (launch_a) begin
        pr_load <= reserved_2;
        pr_half <= 1'b0;
      end else begin
        pr_load <= reserved_3;
        pr_half <= launch_b;
      end
    end
  end

  // One flop serves both halves. A copy per half would hold the same value
  // and synthesis merges it into the other.
  assign pr_half_west = pr_half;
  assign pr_half_east = pr_half;

  // Bus registers, one copy a half
  logic [347:0] bus_next;
  logic         bus_load;
  logic         west_clk;
  logic         east_clk;

  assign bus_next = launch_a ? a_half : b_half;
  assign bus_load = launch_a || launch_b;

  tsm_icg u_west_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  tsm_icg u_east_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    pr_data_west <= bus_next;
  end

  always_ff @(posedge east_clk) begin
    pr_data_east <= bus_next;
  end

  // The side-B half must be on the bus two edges after the edge that starts
  // its store read, so that it is in the tile's input register at k + 3.
  delivery_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(b_read_start, 3)
      |-> (pr_half_west && pr_half_east && pr_load != 8'd0
           && pr_data_west[347:340] == $past(b_read_address, 3)
           && pr_data_east[347:340] == $past(b_read_address, 3)));

  single_tile_load: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(pr_load));

endmodule
