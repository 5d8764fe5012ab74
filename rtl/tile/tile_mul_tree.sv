// Partial products of a signed multiplicand and Booth digits, plus an addend, reduced to two rows.
// Partial products use the usual sign-extension constant, so every row is a plain unsigned field.
module tile_mul_tree #(
  parameter int A_WIDTH = 20,
  parameter int DIGITS  = 10,
  parameter int WIDTH   = 40
) (
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]  one,
  input  logic [DIGITS-1:0]  two,
  input  logic [DIGITS-1:0]  negative,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = DIGITS + 3;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (A_WIDTH + 2 * i < WIDTH) begin
        value = value - (WIDTH'(1) << (A_WIDTH + 2 * i));
      end
    end
    return value;
  endfunction

  logic [A_WIDTH:0]           single;
  logic [A_WIDTH:0]           double;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           negative_row;

  assign single = {multiplicand[A_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // one row per Booth digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] product;

    assign magnitude = ({(A_WIDTH + 1){one[i]}} & single) | ({(A_WIDTH + 1){two[i]}} & double);
    assign product = magnitude ^ {(A_WIDTH + 1){negative[i]}};
    assign rows[i] = WIDTH'({~product[A_WIDTH], product[A_WIDTH-1:0]}) << (2 * i);
    assign negative_row[2*i] = negative[i];
    if (2 * i + 1 < WIDTH) begin : g_gap
      assign negative_row[2*i+1] = 1'b0;
    end
  end

  if (2 * DIGITS < WIDTH) begin : g_negative_top
    assign negative_row[WIDTH-1:2*DIGITS] = '0;
  end

  // digit signs, sign extension and addend
  assign rows[DIGITS] = negative_row;
  assign rows[DIGITS+1] = sign_constant();
  assign rows[DIGITS+2] = addend;

  tile_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
