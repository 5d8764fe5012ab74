// Merged-track egress. In the drain phase it reads the best-match table for
// each stored side-A segment in index order, and sends one record per segment
// and then the window trailer. Reads are issued only against free places in the
// two-entry output queue, so back-pressure on mt_ready cannot lose a record.
module tsm_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         drain_start,
  input  logic [7:0]   window_number,
  input  logic [8:0]   a_stored,
  input  logic [8:0]   b_stored,
  input  logic [9:0]   a_dropped,
  input  logic [9:0]   b_dropped,
  input  logic [15:0]  pairs,
  output logic         drain_done,

  output logic         read_request,
  output logic [7:0]   read_index,
  input  logic         read_valid,
  input  logic [123:0] read_entry,
  input  logic         read_matched,

  output logic [127:0] mt_data,
  output logic         mt_valid,
  output logic         mt_last,
  input  logic         mt_ready
);

  logic       active;
  logic [8:0] next_index;
  logic [1:0] in_flight;
  logic       trailer_sent;
  logic       first_pending;
  logic [8:0] matched_count;

  // Output queue of the mt_ registers and one spare entry. Bit 127 of a record
  // is always zero, and bit 126 is the trailer flag, which is also mt_last.
  logic [126:0] out_data;
  logic [126:0] spare_data;
  logic         spare_valid;
  logic         pop;
  logic         push;
  logic [126:0] push_data;
  logic [2:0]   places_used;
  logic         room;

  assign mt_data = {1'b0, out_data};
  assign mt_last = out_data[126];

  assign pop         = mt_valid && mt_ready;
  assign places_used = {2'd0, mt_valid} + {2'd0, spare_valid} + {1'b0, in_flight};
  assign room        = places_used < 3'd2;

  // Requests
  logic records_left;
  logic send_trailer;

  assign records_left = next_index != a_stored;
  assign read_request = active && records_left && room;
  assign read_index   = next_index[7:0];
  assign send_trailer = active && !records_left && in_flight == 2'd0 && !trailer_sent && room;

  // Record and trailer formats
  logic [126:0] record;
  logic [126:0] trailer;

  always_comb begin
    if (read_matched) begin
      record = {1'b0, first_pending, 1'b1, read_entry};
    end else begin
      record = {1'b0, first_pending, 1'b0, 8'd0, 16'hFFFF, 100'd0};
    end
    trailer = {1'b1, first_pending, 54'd0, matched_count, pairs, b_dropped, a_dropped,
               b_stored, a_stored, window_number};
  end

  assign push      = read_valid || send_trailer;
  assign push_data = read_valid ? record : trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      in_flight     <= '0;
      trailer_sent  <= 1'b0;
      first_pending <= 1'b0;
      drain_done    <= 1'b0;
    end else begin
      in_flight  <= in_flight + {1'b0, read_request} - {1'b0, read_valid};
      drain_done <= pop && mt_last;
      if (drain_start) begin
        active        <= 1'b1;
        trailer_sent  <= 1'b0;
        first_pending <= 1'b1;
      end else begin
        if (push) begin
          first_pending <= 1'b0;
        end
        if (send_trailer) begin
          trailer_sent <= 1'b1;
        end
        if (pop && mt_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      next_index    <= '0;
      matched_count <= '0;
    end else begin
      if (read_request) begin
        next_index <= next_index + 9'd1;
      end
      if (read_valid && read_matched) begin
        matched_count <= matched_count + 9'd1;
      end
    end
  end

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!mt_valid || pop) begin
        mt_valid    <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  logic out_clk;
  logic spare_clk;

  tsm_icg u_out_gate (
    .clk         (clk),
    .enable      ((!mt_valid || pop) && (spare_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  tsm_icg u_spare_gate (
    .clk         (clk),
    .enable      (push && ((mt_valid && !pop) || spare_valid)),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
