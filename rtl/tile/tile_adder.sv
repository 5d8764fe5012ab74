// Two-operand adder with a Sklansky parallel-prefix carry network, log2(WIDTH) levels deep.
// Sum bits below LOW are not formed, but their carries still count.
module tile_adder #(
  parameter int WIDTH = 40,
  parameter int LOW   = 0
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;

  assign propagate = a ^ b;
  assign generate_bit = a & b;

  // group generate and propagate, level by level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (l == 0) begin : g_bits
      assign group_generate = generate_bit;
      assign group_propagate = propagate;
    end else begin : g_prefix
      localparam int SPAN = 1 << (l - 1);
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        // bits in the upper half of each 2 * SPAN block take the carry of the lower half's top bit
        if ((i / SPAN) % 2 == 1) begin : g_merge
          localparam int FROM = (i / SPAN) * SPAN - 1;
          assign group_generate[i] = g_level[l-1].group_generate[i]
                                     | (g_level[l-1].group_propagate[i] & g_level[l-1].group_generate[FROM]);
          assign group_propagate[i] = g_level[l-1].group_propagate[i] & g_level[l-1].group_propagate[FROM];
        end else begin : g_keep
          assign group_generate[i] = g_level[l-1].group_generate[i];
          assign group_propagate[i] = g_level[l-1].group_propagate[i];
        end
      end
    end
  end

  logic [WIDTH-1:0] carry_in;

  assign carry_in = {g_level[LEVELS].group_generate[WIDTH-2:0], 1'b0};
  assign sum = propagate[WIDTH-1:LOW] ^ carry_in[WIDTH-1:LOW];

endmodule
