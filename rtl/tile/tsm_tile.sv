// Match tile: scores one side-A and side-B pair by its chi-square and forms the combined parameters.
// The 141 lane operations of a pair run on LANES multiplier lanes and a reciprocal unit under a
// modulo schedule with one pair starting every II cycles at most, so several pairs are in flight,
// each with its own values in the operand store. Every pair takes the same number of cycles.
module tsm_tile #(
  parameter int LANES = tsm_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [347:0] pr_data,
  input  logic         pr_load,
  input  logic         pr_half,
  output logic         pr_ready,
  output logic [72:0]  rs_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  input  logic [15:0]  cfg_gate,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int COUNT = tile_schedule_pkg::REGISTERS[LANES];
  localparam int READS = tile_schedule_pkg::PORTS[LANES];
  localparam int SOURCES = tile_schedule_pkg::MAX_SOURCES;
  localparam int PORT_RECIP = 3 * LANES;
  localparam int PORT_OUT = 3 * LANES + 1;

  logic                              reset;
  logic                              port_reset;
  logic                              test_enable;
  logic                              datapath_clk;
  logic                              advance;
  logic                              stall;
  logic                              release_pair;
  logic                              capture;
  logic [15:0]                       capture_indices;
  logic                              capture_singular;
  logic                              pair_full;
  logic [39:0][19:0]                 fields;
  logic [15:0]                       pair_indices;
  logic                              result_full;
  logic [LANES-1:0]                  subtract;
  logic [LANES-1:0]                  round;
  logic [LANES-1:0]                  forward;
  logic [READS-1:0][SOURCES-1:0]     select;
  logic [COUNT-1:0]                  load;
  logic                              boundary;
  logic [READS-1:0][19:0]            port_data;
  logic [LANES-1:0][19:0]            lane_results;
  logic [19:0]                       recip_result;
  logic                              recip_singular;

  // The scan chains are inserted by the flow, so scan_out is tied low here.
  assign scan_out = 2'b00;
  assign test_enable = scan_en | test_mode;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // pr_ready and rs_valid drop at the first edge that sees rst_n low, one cycle ahead of the
  // registered reset, because the top's own registers are reset at that edge and a ready or
  // valid held one cycle longer would start a transfer that the reset then loses.
  assign port_reset = reset | !rst_n;

  tile_in u_in (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .test_enable  (test_enable),
    .pr_data      (pr_data),
    .pr_load      (pr_load),
    .pr_half      (pr_half),
    .release_pair (release_pair),
    .stall        (stall),
    .pr_ready     (pr_ready),
    .full         (pair_full),
    .fields       (fields),
    .indices      (pair_indices)
  );

  tile_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk),
    .reset            (reset),
    .pair_waiting     (pair_full),
    .pair_indices     (pair_indices),
    .recip_singular   (recip_singular),
    .result_full      (result_full),
    .advance          (advance),
    .stall            (stall),
    .release_pair     (release_pair),
    .capture          (capture),
    .capture_indices  (capture_indices),
    .capture_singular (capture_singular),
    .subtract         (subtract),
    .round            (round),
    .forward          (forward),
    .boundary         (boundary),
    .select           (select),
    .load             (load)
  );

  // datapath clock, stopped when no pair is in flight or the schedule must wait
  tsm_icg u_datapath_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  tile_rf #(
    .LANES (LANES)
  ) u_rf (
    .clk          (datapath_clk),
    .test_enable  (test_enable),
    .load         (load),
    .boundary     (boundary),
    .select       (select),
    .inputs       (fields),
    .lane_results (lane_results),
    .recip_result (recip_result),
    .port_data    (port_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tile_lane u_lane (
      .clk          (datapath_clk),
      .multiplicand (port_data[3*l]),
      .multiplier   (port_data[3*l+1]),
      .subtract     (subtract[l]),
      .round        (round[l]),
      .forward      (forward[l]),
      .addend       (port_data[3*l+2]),
      .result       (lane_results[l])
    );
  end

  tile_recip u_recip (
    .clk      (datapath_clk),
    .pivot    (port_data[PORT_RECIP]),
    .singular (recip_singular),
    .result   (recip_result)
  );

  tile_out u_out (
    .clk         (clk),
    .reset       (reset),
    .port_reset  (port_reset),
    .test_enable (test_enable),
    .capture     (capture),
    .indices     (capture_indices),
    .singular    (capture_singular),
    .values      (port_data[PORT_OUT+:6]),
    .cfg_gate    (cfg_gate),
    .rs_ready    (rs_ready),
    .full        (result_full),
    .rs_data     (rs_data),
    .rs_valid    (rs_valid)
  );

endmodule
