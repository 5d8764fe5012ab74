// Multiplier lane computing y = sat20(c + rnd(x1 * x2, s)), or c - rnd(...) when subtract is set,
// with s = 12 when round is set and 0 otherwise. The result is readable four cycles after the
// issue. The addend c is taken two cycles after the issue, or with forward set it is this lane's
// result of the operation issued one cycle before, which lets a chain of sums run back to back.
module tile_lane (
  input  logic        clk,
  input  logic [19:0] multiplicand,
  input  logic [19:0] multiplier,
  input  logic        subtract,
  input  logic        round,
  input  logic        forward,
  input  logic [19:0] addend,
  output logic [19:0] result
);

  logic [9:0]  one;
  logic [9:0]  two;
  logic [9:0]  negative;
  logic [19:0] multiplicand_q;
  logic [9:0]  one_q;
  logic [9:0]  two_q;
  logic [9:0]  negative_q;
  logic        product_negative_q;
  logic        round_q;
  logic        forward_q;
  logic [39:0] offset;
  logic [39:0] sum_row;
  logic [39:0] carry_row;
  logic [39:0] sum_q;
  logic [39:0] carry_q;
  logic        round_q2;
  logic        forward_q2;
  logic [39:0] product;
  logic [39:0] window;
  logic        window_fits;
  logic [20:0] window_q;
  logic        window_fits_q;
  logic        window_negative_q;
  logic [20:0] limited;
  logic [19:0] addend_q;
  logic        forward_q3;
  logic [19:0] addend_in;
  logic [21:0] total;
  logic        overflow;

  // issue, Booth digits of x2 and the product sign from the operand signs
  tile_booth #(
    .B_WIDTH (20)
  ) u_booth (
    .multiplier (multiplier),
    .negate     (subtract),
    .one        (one),
    .two        (two),
    .negative   (negative)
  );

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    one_q <= one;
    two_q <= two;
    negative_q <= negative;
    product_negative_q <= multiplicand[19] ^ multiplier[19] ^ subtract;
    round_q <= round;
    forward_q <= forward;
  end

  // stage 1: product rows with the rounding offset
  // Rounding to nearest with ties away from zero is floor((p + 2^11 - [p < 0]) / 2^12). A zero
  // product may take either offset, because both floor to zero.
  assign offset = round_q ? (product_negative_q ? 40'h7ff : 40'h800) : 40'h0;

  tile_mul_tree #(
    .A_WIDTH (20),
    .DIGITS  (10),
    .WIDTH   (40)
  ) u_tree (
    .multiplicand (multiplicand_q),
    .one          (one_q),
    .two          (two_q),
    .negative     (negative_q),
    .addend       (offset),
    .sum          (sum_row),
    .carry        (carry_row)
  );

  always_ff @(posedge clk) begin
    sum_q <= sum_row;
    carry_q <= carry_row;
    round_q2 <= round_q;
    forward_q2 <= forward_q;
  end

  // stage 2: rounded product, and whether it fits in 21 bits
  tile_adder #(
    .WIDTH (40)
  ) u_product_adder (
    .a   (sum_q),
    .b   (carry_q),
    .sum (product)
  );

  assign window = round_q2 ? {{12{product[39]}}, product[39:12]} : product;
  assign window_fits = (&window[39:20]) || !(|window[39:20]);

  always_ff @(posedge clk) begin
    window_q <= window[20:0];
    window_fits_q <= window_fits;
    window_negative_q <= window[39];
    addend_q <= addend;
    forward_q3 <= forward_q2;
  end

  // stage 3: addend and saturation
  // A product beyond 21 bits saturates the sum whatever c is, so limiting it keeps the result
  // exact and lets this stage add on 22 bits.
  assign limited = window_fits_q ? window_q : (window_negative_q ? 21'h100000 : 21'h0fffff);
  assign addend_in = forward_q3 ? result : addend_q;

  tile_adder #(
    .WIDTH (22)
  ) u_sum_adder (
    .a   ({{2{addend_in[19]}}, addend_in}),
    .b   ({limited[20], limited}),
    .sum (total)
  );

  assign overflow = !((&total[21:19]) || !(|total[21:19]));

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= total[21] ? 20'h80000 : 20'h7ffff;
    end else begin
      result <= total[19:0];
    end
  end

endmodule
