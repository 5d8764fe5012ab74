// Operand store for every pair in flight. The registers form chains that advance one place at each
// slot boundary, so a value keeps a fixed place relative to its pair while it waits. A register loads
// from its producer (a lane, the reciprocal or an input field) or from its predecessor in the chain,
// under a clock gate shared by the registers that load in the same phases. Each read port takes one
// of a short list of sources, chosen by a one-hot select from the schedule ROM.
module tile_rf #(
  parameter int LANES = tsm_pkg::LANES
) (
  input  logic                                                  clk,
  input  logic                                                  test_enable,
  input  logic [tile_schedule_pkg::REGISTERS[LANES]-1:0]        load,
  input  logic                                                  boundary,
  input  logic [tile_schedule_pkg::PORTS[LANES]-1:0][tile_schedule_pkg::MAX_SOURCES-1:0] select,
  input  logic [tile_schedule_pkg::INPUTS-1:0][19:0]            inputs,
  input  logic [LANES-1:0][19:0]                                lane_results,
  input  logic [19:0]                                           recip_result,
  output logic [tile_schedule_pkg::PORTS[LANES]-1:0][19:0]      port_data
);

  import tile_schedule_pkg::*;

  localparam int COUNT = REGISTERS[LANES];
  localparam int GATES = GROUPS[LANES];
  localparam int SOURCES = SOURCE_REGISTER + COUNT;
  localparam int READS = PORTS[LANES];

  logic [19:0] source [SOURCES];
  logic [19:0] value [COUNT];
  logic [GATES-1:0] gated_clk;

  // source numbering of the schedule package
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    assign source[SOURCE_INPUT+i] = inputs[i];
  end
  for (genvar i = 0; i < SOURCE_LANE - SOURCE_CONSTANT; i++) begin : g_constant
    assign source[SOURCE_CONSTANT+i] = 20'(CONSTANT_VALUE[i]);
  end
  for (genvar i = 0; i < MAX_LANES; i++) begin : g_lane
    if (i < LANES) begin : g_used
      assign source[SOURCE_LANE+i] = lane_results[i];
    end else begin : g_absent
      assign source[SOURCE_LANE+i] = '0;
    end
  end
  assign source[SOURCE_RECIP] = recip_result;
  for (genvar r = 0; r < COUNT; r++) begin : g_value
    assign source[SOURCE_REGISTER+r] = value[r];
  end

  // clock gates
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    tsm_icg u_icg (
      .clk         (clk),
      .enable      (load[GROUP_LEADER[at_group(LANES, g)]]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[g])
    );
  end

  // registers
  for (genvar r = 0; r < COUNT; r++) begin : g_register
    localparam int PRODUCER = REGISTER_SOURCE[at_register(LANES, r)];
    localparam bit CHAINED = REGISTER_CHAINED[LANES - FIRST_LANES][r];
    localparam int GROUP = REGISTER_GROUP[at_register(LANES, r)];

    if (CHAINED || PRODUCER >= 0) begin : g_used
      logic [19:0] next;
      logic [19:0] held;

      if (CHAINED && PRODUCER >= 0) begin : g_both
        assign next = boundary ? value[r-1] : source[PRODUCER];
      end else if (CHAINED) begin : g_chain
        assign next = value[r-1];
      end else begin : g_producer
        assign next = source[PRODUCER];
      end

      always_ff @(posedge gated_clk[GROUP]) begin
        held <= next;
      end

      assign value[r] = held;
    end else begin : g_unused
      assign value[r] = '0;
    end
  end

  // read ports
  for (genvar p = 0; p < READS; p++) begin : g_port
    logic [MAX_SOURCES-1:0][19:0] term;

    for (genvar k = 0; k < MAX_SOURCES; k++) begin : g_term
      localparam int FROM = PORT_SOURCE[at_source(LANES, p, k)];
      if (FROM >= 0) begin : g_used
        assign term[k] = {20{select[p][k]}} & source[FROM];
      end else begin : g_absent
        assign term[k] = '0;
      end
    end

    always_comb begin
      port_data[p] = '0;
      for (int k = 0; k < MAX_SOURCES; k++) begin
        port_data[p] = port_data[p] | term[k];
      end
    end
  end

endmodule
