// Result buffer and result bus. A finished pair is captured whole, and on the way to the bus its
// chi-square is forced to 65535 when the pair is singular, limited to 16 bits and compared with the
// gate. The result leaves as two beats, and the buffer is free again once the second beat is loaded.
module tile_out (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             test_enable,
  input  logic             capture,
  input  logic [15:0]      indices,
  input  logic             singular,
  input  logic [5:0][19:0] values,
  input  logic [15:0]      cfg_gate,
  input  logic             rs_ready,
  output logic             full,
  output logic [72:0]      rs_data,
  output logic             rs_valid
);

  logic [15:0]      gate_q;
  logic             result_clk;
  logic [15:0]      indices_q;
  logic             singular_q;
  logic [5:0][19:0] values_q;
  logic [15:0]      chi16;
  logic             under;
  logic             second;
  logic             fire;
  logic             send_first;
  logic             send_second;

  always_ff @(posedge clk) begin
    gate_q <= cfg_gate;
  end

  // result buffer
  tsm_icg u_result_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    indices_q <= indices;
    singular_q <= singular;
    values_q <= values;
  end

  // chi16 and gate
  // The chi-square is a sum of non-negative terms, so only the high bits need a look.
  assign chi16 = (singular_q || (|values_q[0][19:16])) ? 16'hffff : values_q[0][15:0];
  assign under = chi16 < gate_q;

  // two-beat handshake
  assign fire = rs_valid & rs_ready;
  assign send_first = full & (!rs_valid | (fire & second));
  assign send_second = fire & !second;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      second <= 1'b0;
    end else begin
      full <= capture | (full & !send_second);
      if (send_first) begin
        second <= 1'b0;
      end else if (send_second) begin
        second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      rs_valid <= 1'b0;
    end else if (send_first) begin
      rs_valid <= 1'b1;
    end else if (fire && second) begin
      rs_valid <= 1'b0;
    end
  end

  // rs_data has no reset. It holds while a reset runs, so it changes only at an edge after
  // which rs_valid is high.
  always_ff @(posedge clk) begin
    if (!port_reset) begin
      if (send_first) begin
        rs_data <= {values_q[2], values_q[1], under, chi16, indices_q[15:8], indices_q[7:0]};
      end else if (send_second) begin
        rs_data <= {13'h0, values_q[5], values_q[4], values_q[3]};
      end
    end
  end

endmodule
