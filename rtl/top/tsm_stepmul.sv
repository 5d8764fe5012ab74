// Feeder multiply-add: result = sat20(addend + rnd(operand * T, 12)), two stages
module tsm_stepmul #(
  parameter int SIDE = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [19:0] operand,
  input  logic        use_t1,
  input  logic [19:0] addend,
  output logic [19:0] result
);

  // T1 is exactly twice T3 on both sides, so one constant multiplier by |T3|
  // (819 = 3 * 273) serves both products. Side B's constants are negative,
  // so its product is subtracted.
  logic signed [20:0] multiplicand;
  logic signed [29:0] times_273;

  assign multiplicand = use_t1 ? {operand, 1'b0} : {operand[19], operand};
  assign times_273    = (30'(multiplicand) <<< 8) + (30'(multiplicand) <<< 4) + 30'(multiplicand);

  // Stage 1
  logic signed [29:0] stage_times_273;
  logic        [19:0] stage_addend;
  logic               stage_product_negative;
  logic               stage_valid;

  logic issue_clk;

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
    stage_times_273        <= times_273;
    stage_addend           <= addend;
    stage_product_negative <= (SIDE == 0) ? operand[19] : !operand[19];
  end

  // Stage 2: rnd(x, 12) is floor((x + 2047 + (x >= 0)) / 4096), and the
  // addend joins the sum above the rounding point.
  logic signed [33:0] product;
  logic signed [33:0] scaled_addend;
  logic signed [33:0] rounding;
  logic signed [33:0] total;
  logic signed [21:0] shifted;

  assign product       = 34'(stage_times_273) + (34'(stage_times_273) <<< 1);
  assign scaled_addend = 34'($signed(stage_addend)) <<< 12;
  assign rounding      = stage_product_negative ? 34'sd2047 : 34'sd2048;
  assign total         = (SIDE == 0) ? scaled_addend + rounding + product
                                     : scaled_addend + rounding - product;
  assign shifted       = total[33:12];

  // The result is held until the next product arrives
  logic result_clk;

  tsm_icg u_result_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (shifted > 22'sd524287) begin
      result <= 20'h7FFFF;
    end else if (shifted < -22'sd524288) begin
      result <= 20'h80000;
    end else begin
      result <= shifted[19:0];
    end
  end

endmodule
