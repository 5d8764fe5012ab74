// Schedule sequencer. A one-hot phase steps through the II words of the schedule ROM, and a pair
// starts at a slot boundary when one waits in the input register. A stage pipeline follows each pair
// in flight with its segment indices and its singular flag. The datapath clock runs only while a pair
// is in flight or waiting, and stops while a finished pair finds the result buffer still full, so the
// whole schedule waits and no result is lost.
module tile_seq #(
  parameter int LANES = tsm_pkg::LANES
) (
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  pair_waiting,
  input  logic [15:0]                                           pair_indices,
  input  logic                                                  recip_singular,
  input  logic                                                  result_full,
  output logic                                                  advance,
  output logic                                                  stall,
  output logic                                                  release_pair,
  output logic                                                  capture,
  output logic [15:0]                                           capture_indices,
  output logic                                                  capture_singular,
  output logic [LANES-1:0]                                      subtract,
  output logic [LANES-1:0]                                      round,
  output logic [LANES-1:0]                                      forward,
  output logic                                                  boundary,
  output logic [tile_schedule_pkg::PORTS[LANES]-1:0][tile_schedule_pkg::MAX_SOURCES-1:0] select,
  output logic [tile_schedule_pkg::REGISTERS[LANES]-1:0]        load
);

  import tile_schedule_pkg::*;

  localparam int SLOT = II[LANES];
  localparam int DEPTH = STAGES[LANES];
  localparam int COUNT = REGISTERS[LANES];
  localparam int LAST = SLOT - 1;
  localparam int READS = PORTS[LANES];

  logic [SLOT-1:0]    phase;
  logic [DEPTH-1:0]   stage_valid;
  logic [15:0]        stage_indices [DEPTH];
  logic [DEPTH-1:0]   stage_singular;
  logic [DEPTH-1:0]   singular_next;
  logic [DEPTH-1:0]   singular_select;
  logic               busy;
  logic               capture_due;

  assign busy = |stage_valid;
  assign boundary = phase[LAST];
  assign capture_due = phase[CAPTURE_PHASE[LANES]] & stage_valid[OUT_STAGE[LANES]];
  assign stall = capture_due & result_full;
  assign advance = (busy | pair_waiting) & !stall;
  assign capture = capture_due & !result_full;
  assign release_pair = phase[RELEASE_PHASE[LANES]] & stage_valid[0] & advance;
  assign capture_indices = stage_indices[OUT_STAGE[LANES]];
  assign capture_singular = stage_singular[OUT_STAGE[LANES]];

  // phase, parked on the last phase while the tile is empty so that a new pair starts at once
  always_ff @(posedge clk) begin
    if (reset || (!busy && !boundary)) begin
      phase <= SLOT'(1) << LAST;
    end else if (advance) begin
      phase <= {phase[SLOT-2:0], phase[LAST]};
    end
  end

  // stage pipeline
  assign singular_next = stage_singular | ({DEPTH{advance & recip_singular}} & singular_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance && boundary) begin
      stage_valid <= {stage_valid[DEPTH-2:0], pair_waiting};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && boundary) begin
      stage_indices[0] <= pair_indices;
      for (int k = 1; k < DEPTH; k++) begin
        stage_indices[k] <= stage_indices[k-1];
      end
      stage_singular <= {singular_next[DEPTH-2:0], 1'b0};
    end else begin
      stage_singular <= singular_next;
    end
  end

  // ROM word of the current phase
  logic [SLOT-1:0][LANES-1:0]                  subtract_word;
  logic [SLOT-1:0][LANES-1:0]                  round_word;
  logic [SLOT-1:0][LANES-1:0]                  forward_word;
  logic [SLOT-1:0][COUNT-1:0]                  load_word;
  logic [SLOT-1:0][READS-1:0][MAX_SOURCES-1:0] select_word;
  logic [SLOT-1:0][DEPTH-1:0]                  singular_word;

  for (genvar t = 0; t < SLOT; t++) begin : g_word
    localparam logic [MAX_LANES-1:0] SUBTRACT = ROM_SUBTRACT[at_phase(LANES, t)];
    localparam logic [MAX_LANES-1:0] ROUND = ROM_ROUND[at_phase(LANES, t)];
    localparam logic [MAX_LANES-1:0] FORWARD = ROM_FORWARD[at_phase(LANES, t)];
    localparam logic [MAX_REGISTERS-1:0] LOAD = ROM_LOAD[at_phase(LANES, t)];
    localparam int SINGULAR = ROM_SINGULAR[at_phase(LANES, t)];

    assign subtract_word[t] = {LANES{phase[t]}} & SUBTRACT[LANES-1:0];
    assign round_word[t] = {LANES{phase[t]}} & ROUND[LANES-1:0];
    assign forward_word[t] = {LANES{phase[t]}} & FORWARD[LANES-1:0];
    assign load_word[t] = {COUNT{phase[t]}} & LOAD[COUNT-1:0];

    for (genvar p = 0; p < READS; p++) begin : g_port
      localparam int SELECT = ROM_SELECT[at_select(LANES, t, p)];
      if (SELECT >= 0) begin : g_read
        assign select_word[t][p] = MAX_SOURCES'(phase[t]) << SELECT;
      end else begin : g_idle
        assign select_word[t][p] = '0;
      end
    end

    if (SINGULAR >= 0) begin : g_singular
      assign singular_word[t] = DEPTH'(phase[t]) << SINGULAR;
    end else begin : g_no_singular
      assign singular_word[t] = '0;
    end
  end

  always_comb begin
    subtract = '0;
    round = '0;
    forward = '0;
    load = '0;
    select = '0;
    singular_select = '0;
    for (int t = 0; t < SLOT; t++) begin
      subtract = subtract | subtract_word[t];
      round = round | round_word[t];
      forward = forward | forward_word[t];
      load = load | load_word[t];
      select = select | select_word[t];
      singular_select = singular_select | singular_word[t];
    end
  end

endmodule
