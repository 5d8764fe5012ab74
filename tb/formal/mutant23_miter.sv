// Tile reciprocal against its mutated copy, both driven by the same pivots
module mutant23_miter #(
  parameter int SETTLE = 8
) (
  input logic        clk,
  input logic [19:0] pivot
);

  logic        original_singular;
  logic [19:0] original_result;
  logic        mutant_singular;
  logic [19:0] mutant_result;

  tile_recip u_original (
    .clk      (clk),
    .pivot    (pivot),
    .singular (original_singular),
    .result   (original_result)
  );

  tile_recip_mutant u_mutant (
    .clk      (clk),
    .pivot    (pivot),
    .singular (mutant_singular),
    .result   (mutant_result)
  );

  // Outputs compared from cycle SETTLE on
  logic [3:0] cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (cycles < 4'(SETTLE)) begin
      cycles <= cycles + 4'd1;
    end
  end

  always_comb begin
    if (cycles >= 4'(SETTLE)) begin
      assert (mutant_singular == original_singular && mutant_result == original_result);
    end
  end

endmodule
