// Segment store: three 256x128 macros side by side, one record a word.
// Word 0 holds the stepped parameters, the list link and the own index, words 1
// and 2 the covariance. The feeder's write always wins the port. The write data
// comes without the zero bits at the top of words 0 and 2.
module tsm_segstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_claim,
  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic [355:0] write_data,

  input  logic         read_request,
  input  logic [7:0]   read_index,
  output logic         read_grant,
  output logic         read_start,
  output logic [7:0]   read_address,
  output logic [7:0]   read_next,
  output logic         read_done,
  output logic [347:0] read_half
);

  // Address and control registers in the pin channel
  logic       pin_enable;
  logic       pin_write;
  logic [7:0] pin_address;

  assign read_grant = !write_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else if (write_claim) begin
      pin_enable <= write_enable;
      pin_write  <= 1'b1;
    end else begin
      pin_enable <= read_request;
      pin_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_claim) begin
      pin_address <= write_index;
    end else if (read_request) begin
      pin_address <= read_index;
    end
  end

  assign read_start   = pin_enable && !pin_write;
  assign read_address = pin_address;

  // Macros
  logic [127:0] word [3];

  tsm_sram_256x128 u_word0 (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data ({12'd0, write_data[115:0]}),
    .read_data  (word[0])
  );

  tsm_sram_256x128 u_word1 (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data (write_data[243:116]),
    .read_data  (word[1])
  );

  tsm_sram_256x128 u_word2 (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data ({16'd0, write_data[355:244]}),
    .read_data  (word[2])
  );

  // Read data is registered in the cycle it arrives. The list link is also
  // passed on straight from the macro in that cycle, so the pair generator
  // can follow a list at one read every two cycles.
  logic       raw_valid;
  logic [7:0] next_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      raw_valid <= read_start;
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

  always_ff @(posedge read_clk) begin
    read_half <= {word[0][115:108], word[2][111:0], word[1], word[0][99:0]};
    next_held <= word[0][107:100];
  end

  assign read_next = raw_valid ? word[0][107:100] : next_held;

endmodule
