// Carry-save reduction of a set of rows to one sum row and one carry row
module tile_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_after(l - 1) / 3;
      localparam int PASSED = rows_after(l - 1) - 3 * GROUPS;

      // full adders, three rows into two
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;
        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                          | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {majority, 1'b0};
      end

      // rows left over at this level
      for (genvar r = 0; r < PASSED; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
