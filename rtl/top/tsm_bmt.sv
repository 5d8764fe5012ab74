// Best-match table. It keeps the result with the lowest chi16 for each side-A
// segment, and a tie goes to the lower side-B index. A result reads its entry,
// is compared in the cycle the read data arrives and, when better, is written
// back at the next edge. A read is not started two cycles after another one,
// because that edge belongs to the earlier read's write, and the second of two
// back-to-back reads to one entry compares against the first one's write,
// forwarded from the pin registers.
module tsm_bmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // Result start, blocked two cycles after the previous one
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

  logic stage_1_clk;
  logic stage_2_clk;

  tsm_icg u_stage_1_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  tsm_icg u_stage_2_gate (
    .clk         (clk),
    .enable      (stage_1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1 <= result;
  end

  always_ff @(posedge stage_2_clk) begin
    stage_2 <= stage_1;
  end

  // The valid bit is sampled in stage 1. It then holds every write decided up
  // to two cycles before the compare. The write decided one cycle before is
  // forwarded below, and none can be decided in between.
  always_ff @(posedge clk) begin
    stage_2_mask <= entry_valid[stage_1[7:0]];
  end

  // Compare. Chi-square and side-B index together form one key, and the key
  // against the forwarded write is ready a cycle early, so only one compare
  // and a select follow the read data.
  logic [123:0] raw_entry;
  logic         forward;
  logic [23:0]  new_key;
  logic [23:0]  read_key;
  logic [23:0]  forward_key;
  logic         better;
  logic [123:0] new_entry;

  assign forward     = pin_enable && pin_write && pin_address == stage_2[7:0];
  assign new_key     = {stage_2[31:16], stage_2[15:8]};
  assign read_key    = {raw_entry[115:100], raw_entry[123:116]};
  assign forward_key = {pin_data[115:100], pin_data[123:116]};
  assign new_entry   = {stage_2[15:8], stage_2[31:16], stage_2[131:32]};

  always_comb begin
    if (forward) begin
      better = new_key < forward_key;
    end else begin
      better = !stage_2_mask || new_key < read_key;
    end
  end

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

  // The write data is loaded for every compared result, so it does not wait
  // for the compare. It is used only when pin_write is set.
  logic data_clk;

  tsm_icg u_data_gate (
    .clk         (clk),
    .enable      (stage_2_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= new_entry;
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      pin_address <= stage_2[7:0];
    end else if (start) begin
      pin_address <= result[7:0];
    end else if (read_request) begin
      pin_address <= read_index;
    end
  end

  // The mask is set from the pin registers, a cycle after the decision, to
  // keep the compare off the 256 mask flops.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (pin_enable && pin_write) begin
      entry_valid[pin_address] <= 1'b1;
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

  // The write inputs are loaded one cycle after the read data arrives, so a
  // read for a result on the pins is followed two edges later by its write or
  // by an idle port, and by no other access.
  compare_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(pin_enable && !pin_write && stage_1_valid, 2)
      |-> (!pin_enable || (pin_write && pin_address == $past(pin_address, 2))));

  // When one entry is written in consecutive cycles, the second write was
  // compared with the first through forwarding, so it must be strictly better.
  forwarded_compare: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n) && pin_enable && pin_write && $past(pin_enable && pin_write) && pin_address == $past(pin_address))
      |-> (pin_data[115:100] < $past(pin_data[115:100])
           || (pin_data[115:100] == $past(pin_data[115:100]) && pin_data[123:116] < $past(pin_data[123:116]))));

endmodule
