// Merged-track port stage, a two-entry queue placed at the east end of the
// strip next to the mt_ ports. A registered head pointer selects the slot on
// the port, and mt_ready reaches only that pointer and the two slot flags, so
// it does not fan out to the 254 data enables. Records leave in the order they
// arrive, one a cycle, and a record that is not taken stays on the port. At
// the ports the stage behaves as a queue of two, whose in_ready falls when
// both slots are full.
module tsm_mt_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [126:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [126:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic [126:0] slot0_data;
  logic [126:0] slot1_data;
  logic         slot0_valid;
  logic         slot1_valid;
  logic         head;
  logic         head_valid;
  logic         tail;
  logic         push;
  logic         pop;
  logic         load0;
  logic         load1;

  // The head slot holds a record whenever the queue is not empty, so a new
  // record goes behind it, or into the head slot of an empty queue.
  assign head_valid = head ? slot1_valid : slot0_valid;
  assign tail       = head_valid ? !head : head;

  assign in_ready = !(slot0_valid && slot1_valid);
  assign push     = in_valid && in_ready;
  assign pop      = head_valid && out_ready;

  assign load0 = push && !tail;
  assign load1 = push && tail;

  assign out_valid = head_valid;
  assign out_data  = head ? slot1_data : slot0_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 1'b0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      if (pop) begin
        head <= !head;
      end
      if (load0) begin
        slot0_valid <= 1'b1;
      end else if (pop && !head) begin
        slot0_valid <= 1'b0;
      end
      if (load1) begin
        slot1_valid <= 1'b1;
      end else if (pop && head) begin
        slot1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      slot0_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      slot1_data <= in_data;
    end
  end

endmodule
