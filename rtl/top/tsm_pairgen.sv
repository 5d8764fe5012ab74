// Pair generator: sweeps the side-A bins in order and pairs every segment in
// the side-A list of bin b with every segment in the side-B lists of bins b-1,
// b and b+1. A fetch stage reads the bin index entries of the next step (side-A
// bin b and side-B bin b+1) once both are closed, while the issue stage walks
// the lists of the current step. Each pair is one side-B store read, issued only
// when a tile is reserved for it, so the pair reaches its tile after a fixed
// number of cycles.
module tsm_pairgen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [6:0]  closed_a,
  input  logic [6:0]  closed_b,

  output logic        a_index_request,
  output logic [5:0]  a_index_bin,
  input  logic        a_index_grant,
  input  logic        a_index_done,
  input  logic [7:0]  a_index_head,
  input  logic [8:0]  a_index_count,

  output logic        b_index_request,
  output logic [5:0]  b_index_bin,
  input  logic        b_index_grant,
  input  logic        b_index_done,
  input  logic [7:0]  b_index_head,
  input  logic [8:0]  b_index_count,

  output logic        a_store_request,
  output logic [7:0]  a_store_address,
  input  logic        a_store_grant,
  input  logic        a_store_done,
  input  logic [7:0]  a_store_next,

  output logic        b_store_request,
  output logic [7:0]  b_store_address,
  input  logic        b_store_grant,
  input  logic [7:0]  b_store_next,

  input  logic        tile_available,
  output logic        pair_issue,

  output logic        done,
  output logic [15:0] pairs_issued
);

  // Fetch stage. Step s reads side-A bin s-1 and side-B bin s, for s from 0 to
  // 64, and step 0 only primes the side-B window.
  typedef enum logic [1:0] {
    FETCH_WAIT,
    FETCH_READ,
    FETCH_HOLD,
    FETCH_END
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [6:0]   fetch_step;
  logic         a_asked;
  logic         b_asked;
  logic         a_fetched;
  logic         b_fetched;
  logic [7:0]   next_a_head;
  logic [8:0]   next_a_count;
  logic [7:0]   next_b_head;
  logic [8:0]   next_b_count;
  logic         next_last;
  logic         take_step;
  logic         step_closed;
  logic [6:0]   b_needed;

  assign b_needed    = (fetch_step == 7'd64) ? 7'd64 : fetch_step + 7'd1;
  assign step_closed = (fetch_step == 7'd0 || closed_a >= fetch_step) && closed_b >= b_needed;

  assign a_index_request = fetch_state == FETCH_READ && !a_asked;
  assign a_index_bin     = 6'(fetch_step - 7'd1);
  assign b_index_request = fetch_state == FETCH_READ && !b_asked;
  assign b_index_bin     = fetch_step[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_END;
    end else if (start) begin
      fetch_state <= FETCH_WAIT;
      fetch_step  <= '0;
    end else begin
      case (fetch_state)
        FETCH_WAIT: begin
          if (step_closed) begin
            fetch_state <= FETCH_READ;
            a_asked     <= fetch_step == 7'd0;
            b_asked     <= fetch_step == 7'd64;
            a_fetched   <= fetch_step == 7'd0;
            b_fetched   <= fetch_step == 7'd64;
          end
        end
        FETCH_READ: begin
          if (a_index_request && a_index_grant) begin
            a_asked <= 1'b1;
          end
          if (b_index_request && b_index_grant) begin
            b_asked <= 1'b1;
          end
          if (a_index_done) begin
            a_fetched <= 1'b1;
          end
          if (b_index_done) begin
            b_fetched <= 1'b1;
          end
          if (a_fetched && b_fetched) begin
            fetch_state <= FETCH_HOLD;
          end
        end
        FETCH_HOLD: begin
          if (take_step) begin
            fetch_state <= (fetch_step == 7'd64) ? FETCH_END : FETCH_WAIT;
            fetch_step  <= fetch_step + 7'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_WAIT) begin
      next_a_count <= '0;
      next_b_count <= '0;
      next_last    <= fetch_step == 7'd64;
    end else begin
      if (a_index_done) begin
        next_a_head  <= a_index_head;
        next_a_count <= a_index_count;
      end
      if (b_index_done) begin
        next_b_head  <= b_index_head;
        next_b_count <= b_index_count;
      end
    end
  end

  // Issue stage
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_FETCH_A,
    ISSUE_PAIRS
  } issue_state_t;

  // The issue state and the list number keep their encoding. Synthesis would
  // recode both, and the equivalence check then finds no partner for them.
  (* fsm_encoding = "none" *) issue_state_t issue_state;
  logic [7:0]   window_head  [3];
  logic [8:0]   window_count [3];
  logic [7:0]   a_first_head;
  logic [8:0]   a_remaining;
  logic         a_first;
  logic         a_loaded;
  (* fsm_encoding = "none" *) logic [1:0] list;
  logic [8:0]   b_remaining;
  logic         from_head;
  logic         issued_last;
  logic         last_step_taken;

  // First non-empty list of the window after the one given (3 for none)
  function automatic logic [1:0] next_list(input logic [1:0] after, input logic [8:0] count0,
                                           input logic [8:0] count1, input logic [8:0] count2);
    if (after == 2'd3 && count0 != 9'd0) begin
      return 2'd0;
    end else if ((after == 2'd3 || after == 2'd0) && count1 != 9'd0) begin
      return 2'd1;
    end else if (after != 2'd2 && count2 != 9'd0) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  logic [1:0] first_list;
  logic [1:0] following_list;
  logic       a_grant;
  logic [7:0] list_head;
  logic [8:0] first_count;
  logic [8:0] following_count;

  always_comb begin
    case (list)
      2'd0:    list_head = window_head[0];
      2'd1:    list_head = window_head[1];
      default: list_head = window_head[2];
    endcase
    case (first_list)
      2'd0:    first_count = window_count[0];
      2'd1:    first_count = window_count[1];
      default: first_count = window_count[2];
    endcase
    case (following_list)
      2'd0:    following_count = window_count[0];
      2'd1:    following_count = window_count[1];
      default: following_count = window_count[2];
    endcase
  end

  assign take_step      = fetch_state == FETCH_HOLD && issue_state == ISSUE_IDLE;
  assign first_list     = next_list(2'd3, window_count[0], window_count[1], window_count[2]);
  assign following_list = next_list(list, window_count[0], window_count[1], window_count[2]);

  assign a_store_request = issue_state == ISSUE_FETCH_A && (a_first || a_loaded);
  assign a_store_address = a_first ? a_first_head : a_store_next;
  assign a_grant         = a_store_request && a_store_grant;

  assign b_store_request = issue_state == ISSUE_PAIRS && !issued_last && tile_available;
  assign b_store_address = from_head ? list_head : b_store_next;
  assign pair_issue      = b_store_request && b_store_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_state     <= ISSUE_IDLE;
      last_step_taken <= 1'b0;
      issued_last     <= 1'b0;
      a_loaded        <= 1'b0;
      window_count[1] <= '0;
      window_count[2] <= '0;
    end else begin
      issued_last <= pair_issue;

      if (a_grant) begin
        a_loaded <= 1'b0;
      end else if (a_store_done) begin
        a_loaded <= 1'b1;
      end

      case (issue_state)
        ISSUE_IDLE: begin
          if (take_step) begin
            window_head[0]  <= window_head[1];
            window_head[1]  <= window_head[2];
            window_head[2]  <= next_b_head;
            window_count[0] <= window_count[1];
            window_count[1] <= window_count[2];
            window_count[2] <= next_b_count;
            a_first_head    <= next_a_head;
            a_remaining     <= next_a_count;
            a_first         <= 1'b1;
            last_step_taken <= next_last;
            if (next_a_count != 9'd0
                && (window_count[1] != 9'd0 || window_count[2] != 9'd0 || next_b_count != 9'd0)) begin
              issue_state <= ISSUE_FETCH_A;
            end
          end
        end
        ISSUE_FETCH_A: begin
          if (a_grant) begin
            a_remaining <= a_remaining - 9'd1;
            a_first     <= 1'b0;
            list        <= first_list;
            b_remaining <= first_count;
            from_head   <= 1'b1;
            issue_state <= ISSUE_PAIRS;
          end
        end
        ISSUE_PAIRS: begin
          if (pair_issue) begin
            from_head   <= 1'b0;
            b_remaining <= b_remaining - 9'd1;
            if (b_remaining == 9'd1) begin
              if (following_list != 2'd3) begin
                list        <= following_list;
                b_remaining <= following_count;
                from_head   <= 1'b1;
              end else if (a_remaining != 9'd0) begin
                issue_state <= ISSUE_FETCH_A;
              end else begin
                issue_state <= ISSUE_IDLE;
              end
            end
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // Pair count and end of the sweep
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pairs_issued <= '0;
      done         <= 1'b0;
    end else begin
      if (pair_issue && pairs_issued != 16'hFFFF) begin
        pairs_issued <= pairs_issued + 16'd1;
      end
      done <= last_step_taken && issue_state == ISSUE_IDLE && fetch_state == FETCH_END;
    end
  end

endmodule
