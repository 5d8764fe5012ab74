// Reciprocal of a pivot, 2^24 / D, from a 64-entry seed table and one Newton step. A pivot at or
// below the floor of 32 is taken as 33 on entry and flagged singular. The two roundings of the
// Newton step and of the final scaling are merged into one addend, which gives the same result
// because both are floor divisions of non-negative values by powers of two.
module tile_recip (
  input  logic        clk,
  input  logic [19:0] pivot,
  output logic        singular,
  output logic [19:0] result
);

  function automatic logic [15:0] seed(int n);
    return 16'((2 * 8388608 + (129 + 2 * n)) / (2 * (129 + 2 * n)));
  endfunction

  logic [19:0] pivot_q;
  logic        floor_hit;
  logic [4:0]  lead;
  logic [33:0] widened;
  logic [15:0] normalised;
  logic [15:0] mantissa_q;
  logic [4:0]  exponent_q;
  logic [15:0] seed_value;
  logic [15:0] seed_q;
  logic [8:0]  mantissa_one;
  logic [8:0]  mantissa_two;
  logic [8:0]  mantissa_negative;
  logic [8:0]  mantissa_one_q;
  logic [8:0]  mantissa_two_q;
  logic [7:0]  mantissa_negative_q;
  logic [4:0]  exponent_q2;
  logic [31:0] error_sum;
  logic [31:0] error_carry;
  logic [31:0] error_sum_q;
  logic [31:0] error_carry_q;
  logic [15:0] seed_q3;
  logic [4:0]  exponent_q3;
  logic [31:16] error;
  logic [8:0]  error_one;
  logic [8:0]  error_two;
  logic [8:0]  error_negative;
  logic [8:0]  error_one_q;
  logic [8:0]  error_two_q;
  logic [8:0]  error_negative_q;
  logic [15:0] seed_q4;
  logic [4:0]  exponent_q4;
  logic [32:0] rounding;
  logic [32:0] step_sum;
  logic [32:0] step_carry;
  logic [32:0] step_sum_q;
  logic [32:0] step_carry_q;
  logic [4:0]  exponent_q5;
  logic [32:15] step;
  logic [17:0] quotient_q;
  logic [4:0]  exponent_q6;
  logic [20:0] enlarged;

  // issue
  always_ff @(posedge clk) begin
    pivot_q <= pivot;
  end

  // stage 1: floor, leading one and normalisation to Q1.15
  assign floor_hit = $signed(pivot_q) < 20'sd33;

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (pivot_q[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign widened = {pivot_q[18:0], 15'h0};
  assign normalised = 16'(widened >> lead);

  always_ff @(posedge clk) begin
    singular <= floor_hit;
    mantissa_q <= floor_hit ? 16'd33792 : normalised;
    exponent_q <= floor_hit ? 5'd5 : lead;
  end

  // stage 2: seed table, and Booth digits of m. The top digit of {0, m} is a
  // negated zero, so its negative flag is always 1 and goes to the tree as a
  // constant instead of through a register.
  always_comb begin
    seed_value = '0;
    for (int n = 0; n < 64; n++) begin
      if (mantissa_q[14:9] == 6'(n)) begin
        seed_value = seed(n);
      end
    end
  end

  tile_booth #(
    .B_WIDTH (17)
  ) u_mantissa_booth (
    .multiplier ({1'b0, mantissa_q}),
    .negate     (1'b1),
    .one        (mantissa_one),
    .two        (mantissa_two),
    .negative   (mantissa_negative)
  );

  always_ff @(posedge clk) begin
    seed_q <= seed_value;
    mantissa_one_q <= mantissa_one;
    mantissa_two_q <= mantissa_two;
    mantissa_negative_q <= mantissa_negative[7:0];
    exponent_q2 <= exponent_q;
  end

  // stage 3: 2^32 - m * x0 modulo 2^32, with the rounding half of rnd(., 16)
  tile_mul_tree #(
    .A_WIDTH (17),
    .DIGITS  (9),
    .WIDTH   (32)
  ) u_error (
    .multiplicand ({1'b0, seed_q}),
    .one          (mantissa_one_q),
    .two          (mantissa_two_q),
    .negative     ({1'b1, mantissa_negative_q}),
    .addend       (32'h0000_8000),
    .sum          (error_sum),
    .carry        (error_carry)
  );

  always_ff @(posedge clk) begin
    error_sum_q <= error_sum;
    error_carry_q <= error_carry;
    seed_q3 <= seed_q;
    exponent_q3 <= exponent_q2;
  end

  // stage 4: e = rnd(2^32 - t, 16), and its Booth digits
  tile_adder #(
    .WIDTH (32),
    .LOW   (16)
  ) u_error_adder (
    .a   (error_sum_q),
    .b   (error_carry_q),
    .sum (error)
  );

  tile_booth #(
    .B_WIDTH (17)
  ) u_error_booth (
    .multiplier ({1'b0, error}),
    .negate     (1'b0),
    .one        (error_one),
    .two        (error_two),
    .negative   (error_negative)
  );

  always_ff @(posedge clk) begin
    error_one_q <= error_one;
    error_two_q <= error_two;
    error_negative_q <= error_negative;
    seed_q4 <= seed_q3;
    exponent_q4 <= exponent_q3;
  end

  // stage 5: x0 * e with the halves of rnd(., 15) and of the final rnd(., p - 8)
  assign rounding = (33'h1 << 14) | ((exponent_q4 > 5'd8) ? (33'h1 << (exponent_q4 + 5'd6)) : 33'h0);

  tile_mul_tree #(
    .A_WIDTH (17),
    .DIGITS  (9),
    .WIDTH   (33)
  ) u_step (
    .multiplicand ({1'b0, seed_q4}),
    .one          (error_one_q),
    .two          (error_two_q),
    .negative     (error_negative_q),
    .addend       (rounding),
    .sum          (step_sum),
    .carry        (step_carry)
  );

  always_ff @(posedge clk) begin
    step_sum_q <= step_sum;
    step_carry_q <= step_carry;
    exponent_q5 <= exponent_q4;
  end

  // stage 6: x1, with the final rounding already added
  tile_adder #(
    .WIDTH (33),
    .LOW   (15)
  ) u_step_adder (
    .a   (step_sum_q),
    .b   (step_carry_q),
    .sum (step)
  );

  always_ff @(posedge clk) begin
    quotient_q <= step;
    exponent_q6 <= exponent_q5;
  end

  // stage 7: scale by 2^(8 - p)
  assign enlarged = {3'b0, quotient_q} << (5'd8 - exponent_q6);

  always_ff @(posedge clk) begin
    if (exponent_q6 >= 5'd8) begin
      result <= 20'(quotient_q >> (exponent_q6 - 5'd8));
    end else if (enlarged > 21'd524287) begin
      result <= 20'd524287;
    end else begin
      result <= enlarged[19:0];
    end
  end

endmodule
