// Bin index: list head and count of each of the 64 bins of one side.
// A valid bit per bin, cleared at each window start, makes a bin that was not
// written in this window read as empty. The feeder's write-back wins the port.
module tsm_binidx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        write_claim,
  input  logic [5:0]  write_bin,
  input  logic [16:0] write_entry,

  input  logic        read_request,
  input  logic [5:0]  read_bin,
  output logic        read_grant,
  output logic        read_done,
  output logic [7:0]  read_head,
  output logic [8:0]  read_count
);

  // Written bins of the current window
  logic [63:0] bin_written;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bin_written <= '0;
    end else if (write_claim) begin
      bin_written[write_bin] <= 1'b1;
    end
  end

  // Address, data and control registers in the pin channel
  logic        pin_enable;
  logic        pin_write;
  logic [5:0]  pin_address;
  logic [16:0] pin_data;
  logic        pin_written;

  assign read_grant = !write_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else begin
      pin_enable <= write_claim || read_request;
      pin_write  <= write_claim;
    end
  end

  logic write_clk;

  tsm_icg u_write_gate (
    .clk         (clk),
    .enable      (write_claim),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pin_data <= write_entry;
  end

  always_ff @(posedge clk) begin
    if (write_claim) begin
      pin_address <= write_bin;
    end else if (read_request) begin
      pin_address <= read_bin;
      pin_written <= bin_written[read_bin];
    end
  end

  logic [27:0] word;

  tsm_sram_64x28 u_index (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data ({11'd0, pin_data}),
    .read_data  (word)
  );

  // Read data registered in the cycle it arrives
  logic raw_valid;
  logic raw_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      raw_valid <= pin_enable && !pin_write;
      read_done <= raw_valid;
    end
  end

  logic read_clk;

  tsm_icg u_read_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    raw_written <= pin_written;
  end

  always_ff @(posedge read_clk) begin
    read_head  <= word[7:0];
    read_count <= raw_written ? word[16:8] : 9'd0;
  end

endmodule
