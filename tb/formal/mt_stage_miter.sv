// Port stage against its reference, both driven by the same inputs
module mt_stage_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [126:0] in_data,
  input  logic         in_valid,
  input  logic         out_ready
);

  logic         stage_in_ready;
  logic [126:0] stage_out_data;
  logic         stage_out_valid;
  logic         queue_in_ready;
  logic [126:0] queue_out_data;
  logic         queue_out_valid;

  tsm_mt_stage u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (stage_in_ready),
    .out_data  (stage_out_data),
    .out_valid (stage_out_valid),
    .out_ready (out_ready)
  );

  tsm_mt_stage_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (queue_in_ready),
    .out_data  (queue_out_data),
    .out_valid (queue_out_valid),
    .out_ready (out_ready)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Same ports from the cycle after that reset on. The data registers have
  // no reset, so out_data is compared only while a record is on the port.
  always_comb begin
    if (started) begin
      assert (stage_in_ready == queue_in_ready);
      assert (stage_out_valid == queue_out_valid);
      if (queue_out_valid) begin
        assert (stage_out_data == queue_out_data);
      end
    end
  end

endmodule
