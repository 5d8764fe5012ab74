// Register ring and the configuration handshake into the core clock.
// The 40-bit frame is shifted and updated on ring_clk. An update, a ring reset
// or a reload request from the core copies the update register into the held
// register and raises req. The core copies the held register while req is
// high and answers with ack, in a four-phase handshake with two-flop
// synchronizers both ways.
module tsm_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  output logic [15:0] cfg_gate,
  output logic [3:0]  cfg_bin_shift,
  output logic [19:0] cfg_phi_lo,
  output logic        cfg_valid
);

  localparam logic [39:0] FRAME_RESET = {20'hC0000, 4'd13, 16'd1600};

  // Ring clock domain
  logic [39:0] shift_reg;
  logic [39:0] update_reg;
  logic [39:0] held_reg;
  logic        update_pending;
  logic        req;
  logic        ack_sync;
  logic        reload_sync;
  logic        reload;
  logic        ack;

  tsm_sync2 u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  tsm_sync2 u_reload_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (reload),
    .sync_out (reload_sync)
  );

  // Shift and update
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_reg <= '0;
    end else if (ring_shift) begin
      shift_reg <= {ring_si, shift_reg[39:1]};
    end
  end

  // The update and held registers are clock gated, and the gates open during
  // the reset so that both take their reset values.
  logic update_clk;

  tsm_icg u_update_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || (ring_update && !ring_shift)),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!ring_rst_n) begin
      update_reg <= FRAME_RESET;
    end else begin
      update_reg <= shift_reg;
    end
  end

  assign ring_so = shift_reg[0];

  // Request side of the handshake. A ring reset leaves update_pending set, so
  // the core gets the reset values at its next window start.
  logic send;

  assign send = !req && !ack_sync && (update_pending || reload_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      update_pending <= 1'b1;
      req            <= 1'b0;
    end else begin
      if (ring_update && !ring_shift) begin
        update_pending <= 1'b1;
      end else if (send) begin
        update_pending <= 1'b0;
      end

      if (send) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  logic held_clk;

  tsm_icg u_held_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || send),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!ring_rst_n) begin
      held_reg <= FRAME_RESET;
    end else begin
      held_reg <= update_reg;
    end
  end

  // Core clock domain
  logic req_sync;

  tsm_sync2 u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Acknowledge side. After a core reset the reload level stays high until a
  // copy has been taken, so the ring sends the held frame again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack       <= 1'b0;
      reload    <= 1'b1;
      cfg_valid <= 1'b0;
    end else if (req_sync && !ack) begin
      ack       <= 1'b1;
      reload    <= 1'b0;
      cfg_valid <= 1'b1;
    end else if (!req_sync && ack) begin
      ack <= 1'b0;
    end
  end

  // The held register is stable while req is high, so these flops capture
  // settled data even though it comes from the ring clock domain.
  logic copy_clk;

  tsm_icg u_copy_gate (
    .clk         (clk),
    .enable      (req_sync && !ack),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cfg_gate      <= held_reg[15:0];
    cfg_bin_shift <= held_reg[19:16];
    cfg_phi_lo    <= held_reg[39:20];
  end

endmodule
