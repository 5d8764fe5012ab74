// Feeder multiply-add, result = sat20(addend + rnd(operand * T, 12)), with a
// turn product (T3) clamped to +-2047. The operands are loaded one cycle before
// the issue. The issue cycle reduces the six partial products of the constant,
// the addend and the rounding constant to a sum and a carry word and resolves
// their low twelve bits to one carry, and the next cycle adds the upper bits.
module tsm_stepmul #(
  parameter int SIDE = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [19:0] operand,
  input  logic        use_t1,
  input  logic [19:0] addend,
  output logic [19:0] result
);

  // Carry-save adder on 34-bit words, exact modulo 2^34
  function automatic logic [67:0] csa(input logic [33:0] x, input logic [33:0] y,
                                      input logic [33:0] z);
    logic [33:0] sum;
    logic [33:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[32:0], 1'b0, sum};
  endfunction

  // Operand registers
  logic [20:0] multiplicand;
  logic [19:0] held_addend;
  logic        held_turn;
  logic        issue;
  logic        load_clk;

  tsm_icg u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    issue <= load;
  end

  always_ff @(posedge load_clk) begin
    multiplicand <= use_t1 ? {operand, 1'b0} : {operand[19], operand};
    held_addend  <= addend;
    held_turn    <= !use_t1;
  end

  // Partial products. T1 is exactly twice T3 on both sides, so both products
  // are |T3| = 819 = 2^9 + 2^8 + 2^5 + 2^4 + 2^1 + 2^0 times the multiplicand.
  // Side B's constants are negative, so its terms are inverted. Each inverted
  // term is one less than the negated term, and six is added back below.
  logic [33:0] wide;
  logic [33:0] term [6];

  assign wide = {{13{multiplicand[20]}}, multiplicand};

  always_comb begin
    term[0] = wide;
    term[1] = wide << 1;
    term[2] = wide << 4;
    term[3] = wide << 5;
    term[4] = wide << 8;
    term[5] = wide << 9;
    if (SIDE != 0) begin
      for (int k = 0; k < 6; k++) begin
        term[k] = ~term[k];
      end
    end
  end

  // rnd(x, 12) is floor((x + 2047 + (x >= 0)) / 4096). The addend sits above
  // the rounding point, so the rounding constant fills its low twelve bits.
  logic        product_negative;
  logic [11:0] rounding;
  logic [33:0] base;

  assign product_negative = (SIDE == 0) ? multiplicand[20] : !multiplicand[20];

  always_comb begin
    if (SIDE == 0) begin
      rounding = product_negative ? 12'd2047 : 12'd2048;
    end else begin
      rounding = product_negative ? 12'd2053 : 12'd2054;
    end
  end

  assign base = {{2{held_addend[19]}}, held_addend, rounding};

  // Seven words to two, then the carry out of the low twelve bits
  logic [67:0] level_1a;
  logic [67:0] level_1b;
  logic [67:0] level_2;
  logic [67:0] level_3;
  logic [67:0] level_4;
  logic [12:0] low_sum;

  assign level_1a = csa(term[0], term[1], term[2]);
  assign level_1b = csa(term[3], term[4], term[5]);
  assign level_2  = csa(level_1a[33:0], level_1a[67:34], level_1b[33:0]);
  assign level_3  = csa(level_2[33:0], level_2[67:34], level_1b[67:34]);
  assign level_4  = csa(level_3[33:0], level_3[67:34], base);
  assign low_sum  = {1'b0, level_4[11:0]} + {1'b0, level_4[45:34]};

  // Issue registers. The top three bits of each word out of level_4 are
  // always equal, so we hold only the lowest of them and extend it.
  logic [19:0] upper_sum;
  logic [19:0] upper_carry;
  logic        low_carry;
  logic        stage_turn;
  logic        stage_valid;
  logic        issue_clk;

  tsm_icg u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    stage_valid <= issue;
  end

  always_ff @(posedge issue_clk) begin
    upper_sum   <= level_4[31:12];
    upper_carry <= level_4[65:46];
    low_carry   <= low_sum[12];
    stage_turn  <= held_turn;
  end

  // Upper bits, clamp and saturation
  logic [21:0] shifted;

  assign shifted = {{2{upper_sum[19]}}, upper_sum} + {{2{upper_carry[19]}}, upper_carry}
                   + {21'd0, low_carry};

  // The result is held until the next product arrives
  logic result_clk;

  tsm_icg u_result_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (stage_turn && $signed(shifted) > 22'sd2047) begin
      result <= 20'd2047;
    end else if (stage_turn && $signed(shifted) < -22'sd2047) begin
      result <= -20'sd2047;
    end else if ($signed(shifted) > 22'sd524287) begin
      result <= 20'h7FFFF;
    end else if ($signed(shifted) < -22'sd524288) begin
      result <= 20'h80000;
    end else begin
      result <= shifted[19:0];
    end
  end

endmodule
