// Local copy of a synchronized reset, registered next to its loads
module tsm_rst_copy (
  input  logic clk,
  input  logic rst_n_early,
  output logic rst_n_local
);

  // Yosys would merge copies with the same input, so each one is kept
  (* keep *) logic copy;

  always_ff @(posedge clk) begin
    copy <= rst_n_early;
  end

  assign rst_n_local = copy;

endmodule
