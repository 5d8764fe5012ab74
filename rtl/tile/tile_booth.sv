// Radix-4 Booth digits of a signed multiplier, each one or two times the multiplicand with a sign.
// Setting negate flips the sign of every digit, which negates the product.
module tile_booth #(
  parameter int B_WIDTH = 20,
  parameter int DIGITS  = (B_WIDTH + 1) / 2
) (
  input  logic [B_WIDTH-1:0] multiplier,
  input  logic               negate,
  output logic [DIGITS-1:0]  one,
  output logic [DIGITS-1:0]  two,
  output logic [DIGITS-1:0]  negative
);

  logic [2*DIGITS:0] bits;

  if (2 * DIGITS > B_WIDTH) begin : g_extend
    assign bits = {multiplier[B_WIDTH-1], multiplier, 1'b0};
  end else begin : g_even
    assign bits = {multiplier, 1'b0};
  end

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] triple;
    assign triple = bits[2*i+2:2*i];
    assign one[i] = triple[1] ^ triple[0];
    assign two[i] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[i] = triple[2] ^ negate;
  end

endmodule
