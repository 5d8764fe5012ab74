// Reset synchronizer, bypassed in test mode
module tsm_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // All stages are plain flops, because ASAP7 has no scan flop with an
  // asynchronous clear. The reset takes effect three edges after rst_n_in
  // falls. rst_n_early shows each change one cycle ahead of rst_n_out, so
  // local copies registered from it near their loads switch with rst_n_out.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_n_early = test_mode ? rst_n_in : stage2;
  assign rst_n_out = test_mode ? rst_n_in : stage3;

endmodule
