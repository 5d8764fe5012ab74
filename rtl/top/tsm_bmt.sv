// Best-match table: keeps, for each side-A segment, the result with the lowest
// chi16, ties going to the lower side-B index. A result reads its entry, is
// compared in the cycle the read data arrives and, when better, writes back on
// the next edge. The single port is shared as read, read, write, write: a read
// is not started two cycles after another one, because that edge belongs to
// the earlier read's write. The second of two back-to-back reads to one entry
// compares against the first one's write, forwarded from the pin registers.
module tsm_bmt (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear,

  input  logic         result_valid,
  input  logic [131:0] result,
  output logic         result_take,
  output logic         result_retired,

  input  logic         read_request,
  input  logic [7:0]   read_index,
  output logic         read_valid,
  output logic [123:0] read_entry,
  output logic         read_matched
);

  // Entries written in the current window
  logic [255:0] entry_valid;

  // Pin registers
  logic         pin_enable;
  logic         pin_write;
  logic [7:0]   pin_address;
  logic [123:0] pin_data;

  // Start of a result: not two cycles after the previous start
  logic start;
  logic started_1;
  logic started_2;

  assign start       = result_valid && !started_2;
  assign result_take = start;

  // Stage 1: read on the pins. Stage 2: read data arrives and is compared.
  logic [131:0] stage_1;
  logic [131:0] stage_2;
  logic         stage_1_valid;
  logic         stage_2_valid;
  logic         stage_2_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_1 <= 1'b0;
      started_2 <= 1'b0;
    end else begin
      started_1 <= start;
      started_2 <= started_1;
    end
  end

  assign stage_1_valid = started_1;
  assign stage_2_valid = started_2;

  always_ff @(posedge clk) begin
    if (start) begin
      stage_1 <= result;
    end
    if (stage_1_valid) begin
      stage_2 <= stage_1;
    end
  end

  // The valid bit is sampled at the start. A write that lands after that is
  // the previous start's, and is forwarded below.
  logic stage_1_mask;

  always_ff @(posedge clk) begin
    stage_1_mask <= entry_valid[result[7:0]];
    stage_2_mask <= stage_1_mask;
  end

  // Compare
  logic [123:0] raw_entry;
  logic         forward;
  logic         stored_valid;
  logic [15:0]  stored_chi;
  logic [7:0]   stored_b;
  logic [15:0]  new_chi;
  logic [7:0]   new_b;
  logic         better;
  logic [123:0] new_entry;

  assign forward      = pin_enable && pin_write && pin_address == stage_2[7:0];
  assign stored_valid = forward || stage_2_mask;
  assign stored_chi   = forward ? pin_data[115:100] : raw_entry[115:100];
  assign stored_b     = forward ? pin_data[123:116] : raw_entry[123:116];
  assign new_chi      = stage_2[31:16];
  assign new_b        = stage_2[15:8];
  assign better       = !stored_valid || new_chi < stored_chi
                     || (new_chi == stored_chi && new_b < stored_b);
  assign new_entry    = {new_b, new_chi, stage_2[131:32]};

  logic write_back;

  assign write_back = stage_2_valid && better;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else begin
      pin_enable <= write_back || start || read_request;
      pin_write  <= write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      pin_address <= stage_2[7:0];
      pin_data    <= new_entry;
    end else if (start) begin
      pin_address <= result[7:0];
    end else if (read_request) begin
      pin_address <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (write_back) begin
      entry_valid[stage_2[7:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_retired <= 1'b0;
    end else begin
      result_retired <= stage_2_valid;
    end
  end

  // Macro
  logic [127:0] word;

  tsm_sram_256x128 u_table (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data ({4'd0, pin_data}),
    .read_data  (word)
  );

  assign raw_entry = word[123:0];

  // Egress reads, in the drain phase only
  logic egress_1;
  logic egress_1_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_1   <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      egress_1   <= read_request;
      read_valid <= egress_1;
    end
  end

  always_ff @(posedge clk) begin
    egress_1_mask <= entry_valid[read_index];
    read_matched  <= egress_1_mask;
  end

  assign read_entry = raw_entry;

  // The write inputs are loaded one cycle after the read data arrives: a read
  // for a result on the pins is followed two edges later by its write or by
  // an idle port, never by another access.
  compare_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(pin_enable && !pin_write && stage_1_valid, 2)
      |-> (!pin_enable || (pin_write && pin_address == $past(pin_address, 2))));

  // Two writes to one entry in consecutive cycles: the second was compared
  // with the first through forwarding, so it must be strictly better.
  forwarded_compare: assert property (@(posedge clk) disable iff (!rst_n)
    (pin_enable && pin_write && $past(pin_enable && pin_write) && pin_address == $past(pin_address))
      |-> (pin_data[115:100] < $past(pin_data[115:100])
           || (pin_data[115:100] == $past(pin_data[115:100]) && pin_data[123:116] < $past(pin_data[123:116]))));

endmodule
