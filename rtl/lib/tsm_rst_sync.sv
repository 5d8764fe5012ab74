// Reset synchronizer, bypassed in test mode
module tsm_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both stages are plain flops, because ASAP7 has no scan flop with an
  // asynchronous clear. The reset therefore takes effect two edges after
  // rst_n_in falls and ends two edges after it rises.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
