// Port stage before the change to two slots, the reference of the port-equivalence proof
// The output register and a spare register make the queue of two, and mt_ready reaches every data enable.
module tsm_mt_stage_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [126:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [126:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic [126:0] spare_data;
  logic         spare_valid;
  logic         push;
  logic         pop;
  logic         load_out;
  logic         load_spare;

  assign in_ready = !spare_valid;
  assign push     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;

  // The data registers load through enables, not clock gates. pop comes from
  // mt_ready half a cycle into the period, and a gate's enable is timed
  // against its own clock, which the tree puts about 190 ps ahead.
  assign load_out   = (!out_valid || pop) && (spare_valid || push);
  assign load_spare = push && out_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || pop) begin
        out_valid   <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_data <= in_data;
    end
  end

endmodule
