// Yabby-TSM top level. Each side's feeder writes the segments of a window to
// its segment store and bin index, the pair generator sweeps the bins, and the
// distributor sends each pair to one of the eight match tiles. The collector
// returns the results to the best-match table, which the egress streams out as
// merged-track records once the window's last result is in.
module yabby_tsm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] sa_data,
  input  logic         sa_valid,
  input  logic         sa_last,
  output logic         sa_ready,

  input  logic [127:0] sb_data,
  input  logic         sb_valid,
  input  logic         sb_last,
  output logic         sb_ready,

  output logic [127:0] mt_data,
  output logic         mt_valid,
  output logic         mt_last,
  input  logic         mt_ready,

  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_so,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets, one synchronizer per clock domain
  logic core_rst_n;
  logic core_rst_n_early;
  logic ring_domain_rst_n;

  tsm_rst_sync u_core_rst_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_rst_n_early),
    .rst_n_out   (core_rst_n)
  );

  tsm_rst_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (),
    .rst_n_out   (ring_domain_rst_n)
  );

  // Local reset copies at the gated outputs and in each half of the tile row.
  // In functional mode each copy equals core_rst_n in every cycle, without the
  // long wire from the synchronizer.
  logic a_port_rst_n;
  logic b_port_rst_n;
  logic mt_port_rst_n;
  logic west_tile_rst_n;
  logic east_tile_rst_n;

  tsm_rst_copy u_a_port_rst (
    .clk         (clk),
    .rst_n_early (core_rst_n_early),
    .rst_n_local (a_port_rst_n)
  );

  tsm_rst_copy u_b_port_rst (
    .clk         (clk),
    .rst_n_early (core_rst_n_early),
    .rst_n_local (b_port_rst_n)
  );

  tsm_rst_copy u_mt_port_rst (
    .clk         (clk),
    .rst_n_early (core_rst_n_early),
    .rst_n_local (mt_port_rst_n)
  );

  tsm_rst_copy u_west_tile_rst (
    .clk         (clk),
    .rst_n_early (core_rst_n_early),
    .rst_n_local (west_tile_rst_n)
  );

  tsm_rst_copy u_east_tile_rst (
    .clk         (clk),
    .rst_n_early (core_rst_n_early),
    .rst_n_local (east_tile_rst_n)
  );

  // Register ring and configuration
  logic [15:0] cfg_gate;
  logic [3:0]  cfg_bin_shift;
  logic [19:0] cfg_phi_lo;
  logic        cfg_valid;

  tsm_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_domain_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ring_si       (ring_si),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_so       (ring_so),
    .cfg_gate      (cfg_gate),
    .cfg_bin_shift (cfg_bin_shift),
    .cfg_phi_lo    (cfg_phi_lo),
    .cfg_valid     (cfg_valid)
  );

  // Window control
  logic        load_start;
  logic        a_discard;
  logic        b_discard;
  logic        window_capture;
  logic        pair_start;
  logic [15:0] tile_gate;
  logic        pair_done;
  logic        pair_issue;
  logic [15:0] pairs_issued;
  logic        collect_retired;
  logic        table_retired;
  logic        drain_start;
  logic [7:0]  drain_window;
  logic [8:0]  drain_a_stored;
  logic [8:0]  drain_b_stored;
  logic [9:0]  drain_a_dropped;
  logic [9:0]  drain_b_dropped;
  logic [15:0] drain_pairs;
  logic        drain_done;

  logic        a_beat_waiting;
  logic        b_beat_waiting;
  logic        a_window_valid;
  logic [7:0]  a_window_number;
  logic [8:0]  a_stored;
  logic [9:0]  a_dropped;
  logic [6:0]  a_closed;
  logic        b_window_valid;
  logic [7:0]  b_window_number;
  logic [8:0]  b_stored;
  logic [9:0]  b_dropped;
  logic [6:0]  b_closed;

  tsm_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_gate         (cfg_gate),
    .a_beat_waiting   (a_beat_waiting),
    .b_beat_waiting   (b_beat_waiting),
    .a_window_valid   (a_window_valid),
    .a_window_number  (a_window_number),
    .a_stored         (a_stored),
    .a_dropped        (a_dropped),
    .b_window_valid   (b_window_valid),
    .b_window_number  (b_window_number),
    .b_stored         (b_stored),
    .b_dropped        (b_dropped),
    .load_start       (load_start),
    .a_discard        (a_discard),
    .b_discard        (b_discard),
    .window_capture   (window_capture),
    .pair_start       (pair_start),
    .tile_gate        (tile_gate),
    .pair_done        (pair_done),
    .pair_issue       (pair_issue),
    .pairs_issued     (pairs_issued),
    .collect_retired  (collect_retired),
    .table_retired    (table_retired),
    .drain_start      (drain_start),
    .drain_window     (drain_window),
    .drain_a_stored   (drain_a_stored),
    .drain_b_stored   (drain_b_stored),
    .drain_a_dropped  (drain_a_dropped),
    .drain_b_dropped  (drain_b_dropped),
    .drain_pairs      (drain_pairs),
    .drain_done       (drain_done)
  );

  // Side A: feeder, segment store and bin index
  logic         a_ready_register;
  logic         a_store_claim;
  logic         a_store_write;
  logic [7:0]   a_store_index;
  logic [355:0] a_store_data;
  logic         a_index_claim;
  logic [5:0]   a_index_bin;
  logic [16:0]  a_index_entry;
  logic         a_index_clear;

  tsm_feeder #(
    .SIDE (0)
  ) u_feeder_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_data      (sa_data),
    .beat_valid     (sa_valid),
    .beat_last      (sa_last),
    .beat_ready     (a_ready_register),
    .stream_enable  (cfg_valid),
    .beat_waiting   (a_beat_waiting),
    .load_start     (load_start),
    .discard        (a_discard),
    .window_capture (window_capture),
    .cfg_phi_lo     (cfg_phi_lo),
    .cfg_bin_shift  (cfg_bin_shift),
    .window_valid   (a_window_valid),
    .window_number  (a_window_number),
    .stored_count   (a_stored),
    .dropped_count  (a_dropped),
    .closed_bins    (a_closed),
    .store_claim    (a_store_claim),
    .store_write    (a_store_write),
    .store_index    (a_store_index),
    .store_data     (a_store_data),
    .index_claim    (a_index_claim),
    .index_bin      (a_index_bin),
    .index_entry    (a_index_entry),
    .index_clear    (a_index_clear)
  );

  assign sa_ready = a_ready_register && a_port_rst_n;

  logic         a_store_request;
  logic [7:0]   a_store_address;
  logic         a_store_grant;
  logic [7:0]   a_store_next;
  logic         a_store_done;
  logic [347:0] a_half;

  tsm_segstore u_store_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_claim  (a_store_claim),
    .write_enable (a_store_write),
    .write_index  (a_store_index),
    .write_data   (a_store_data),
    .read_request (a_store_request),
    .read_index   (a_store_address),
    .read_grant   (a_store_grant),
    .read_start   (),
    .read_address (),
    .read_next    (a_store_next),
    .read_done    (a_store_done),
    .read_half    (a_half)
  );

  logic         a_index_request;
  logic [5:0]   a_index_read_bin;
  logic         a_index_grant;
  logic         a_index_done;
  logic [7:0]   a_index_head;
  logic [8:0]   a_index_count;

  tsm_binidx u_index_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (a_index_clear),
    .write_claim  (a_index_claim),
    .write_bin    (a_index_bin),
    .write_entry  (a_index_entry),
    .read_request (a_index_request),
    .read_bin     (a_index_read_bin),
    .read_grant   (a_index_grant),
    .read_done    (a_index_done),
    .read_head    (a_index_head),
    .read_count   (a_index_count)
  );

  // Side B: feeder, segment store and bin index
  logic         b_ready_register;
  logic         b_store_claim;
  logic         b_store_write;
  logic [7:0]   b_store_index;
  logic [355:0] b_store_data;
  logic         b_index_claim;
  logic [5:0]   b_index_bin;
  logic [16:0]  b_index_entry;
  logic         b_index_clear;

  tsm_feeder #(
    .SIDE (1)
  ) u_feeder_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_data      (sb_data),
    .beat_valid     (sb_valid),
    .beat_last      (sb_last),
    .beat_ready     (b_ready_register),
    .stream_enable  (cfg_valid),
    .beat_waiting   (b_beat_waiting),
    .load_start     (load_start),
    .discard        (b_discard),
    .window_capture (window_capture),
    .cfg_phi_lo     (cfg_phi_lo),
    .cfg_bin_shift  (cfg_bin_shift),
    .window_valid   (b_window_valid),
    .window_number  (b_window_number),
    .stored_count   (b_stored),
    .dropped_count  (b_dropped),
    .closed_bins    (b_closed),
    .store_claim    (b_store_claim),
    .store_write    (b_store_write),
    .store_index    (b_store_index),
    .store_data     (b_store_data),
    .index_claim    (b_index_claim),
    .index_bin      (b_index_bin),
    .index_entry    (b_index_entry),
    .index_clear    (b_index_clear)
  );

  assign sb_ready = b_ready_register && b_port_rst_n;

  logic         b_store_request;
  logic [7:0]   b_store_address;
  logic         b_store_grant;
  logic         b_read_start;
  logic [7:0]   b_read_address;
  logic [7:0]   b_store_next;
  logic [347:0] b_half;

  tsm_segstore u_store_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_claim  (b_store_claim),
    .write_enable (b_store_write),
    .write_index  (b_store_index),
    .write_data   (b_store_data),
    .read_request (b_store_request),
    .read_index   (b_store_address),
    .read_grant   (b_store_grant),
    .read_start   (b_read_start),
    .read_address (b_read_address),
    .read_next    (b_store_next),
    .read_done    (),
    .read_half    (b_half)
  );

  logic         b_index_request;
  logic [5:0]   b_index_read_bin;
  logic         b_index_grant;
  logic         b_index_done;
  logic [7:0]   b_index_head;
  logic [8:0]   b_index_count;

  tsm_binidx u_index_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (b_index_clear),
    .write_claim  (b_index_claim),
    .write_bin    (b_index_bin),
    .write_entry  (b_index_entry),
    .read_request (b_index_request),
    .read_bin     (b_index_read_bin),
    .read_grant   (b_index_grant),
    .read_done    (b_index_done),
    .read_head    (b_index_head),
    .read_count   (b_index_count)
  );

  // Pair generation and delivery
  logic         tile_available;
  logic [347:0] pr_data_west;
  logic [347:0] pr_data_east;
  logic [7:0]   pr_load;
  logic         pr_half_west;
  logic         pr_half_east;
  logic [7:0]   pr_ready;

  tsm_pairgen u_pairgen (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (pair_start),
    .closed_a        (a_closed),
    .closed_b        (b_closed),
    .a_index_request (a_index_request),
    .a_index_bin     (a_index_read_bin),
    .a_index_grant   (a_index_grant),
    .a_index_done    (a_index_done),
    .a_index_head    (a_index_head),
    .a_index_count   (a_index_count),
    .b_index_request (b_index_request),
    .b_index_bin     (b_index_read_bin),
    .b_index_grant   (b_index_grant),
    .b_index_done    (b_index_done),
    .b_index_head    (b_index_head),
    .b_index_count   (b_index_count),
    .a_store_request (a_store_request),
    .a_store_address (a_store_address),
    .a_store_grant   (a_store_grant),
    .a_store_done    (a_store_done),
    .a_store_next    (a_store_next),
    .b_store_request (b_store_request),
    .b_store_address (b_store_address),
    .b_store_grant   (b_store_grant),
    .b_store_next    (b_store_next),
    .tile_available  (tile_available),
    .pair_issue      (pair_issue),
    .done            (pair_done),
    .pairs_issued    (pairs_issued)
  );

  tsm_distrib u_distrib (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pair_issue     (pair_issue),
    .tile_available (tile_available),
    .tile_ready     (pr_ready),
    .a_half         (a_half),
    .b_half         (b_half),
    .b_read_start   (b_read_start),
    .b_read_address (b_read_address),
    .pr_data_west   (pr_data_west),
    .pr_data_east   (pr_data_east),
    .pr_load        (pr_load),
    .pr_half_west   (pr_half_west),
    .pr_half_east   (pr_half_east)
  );

  // Match tiles, west 0 to 3 and east 4 to 7, each half on its own copy of the pair bus
  logic [72:0] rs_data [8];
  logic [7:0]  rs_valid;
  logic [7:0]  rs_ready;

  tsm_tile u_tile0 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n),
    .pr_data   (pr_data_west),
    .pr_load   (pr_load[0]),
    .pr_half   (pr_half_west),
    .pr_ready  (pr_ready[0]),
    .rs_data   (rs_data[0]),
    .rs_valid  (rs_valid[0]),
    .rs_ready  (rs_ready[0]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  tsm_tile u_tile1 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n),
    .pr_data   (pr_data_west),
    .pr_load   (pr_load[1]),
    .pr_half   (pr_half_west),
    .pr_ready  (pr_ready[1]),
    .rs_data   (rs_data[1]),
    .rs_valid  (rs_valid[1]),
    .rs_ready  (rs_ready[1]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  tsm_tile u_tile2 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n),
    .pr_data   (pr_data_west),
    .pr_load   (pr_load[2]),
    .pr_half   (pr_half_west),
    .pr_ready  (pr_ready[2]),
    .rs_data   (rs_data[2]),
    .rs_valid  (rs_valid[2]),
    .rs_ready  (rs_ready[2]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  tsm_tile u_tile3 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n),
    .pr_data   (pr_data_west),
    .pr_load   (pr_load[3]),
    .pr_half   (pr_half_west),
    .pr_ready  (pr_ready[3]),
    .rs_data   (rs_data[3]),
    .rs_valid  (rs_valid[3]),
    .rs_ready  (rs_ready[3]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  tsm_tile u_tile4 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n),
    .pr_data   (pr_data_east),
    .pr_load   (pr_load[4]),
    .pr_half   (pr_half_east),
    .pr_ready  (pr_ready[4]),
    .rs_data   (rs_data[4]),
    .rs_valid  (rs_valid[4]),
    .rs_ready  (rs_ready[4]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  tsm_tile u_tile5 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n),
    .pr_data   (pr_data_east),
    .pr_load   (pr_load[5]),
    .pr_half   (pr_half_east),
    .pr_ready  (pr_ready[5]),
    .rs_data   (rs_data[5]),
    .rs_valid  (rs_valid[5]),
    .rs_ready  (rs_ready[5]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  tsm_tile u_tile6 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n),
    .pr_data   (pr_data_east),
    .pr_load   (pr_load[6]),
    .pr_half   (pr_half_east),
    .pr_ready  (pr_ready[6]),
    .rs_data   (rs_data[6]),
    .rs_valid  (rs_valid[6]),
    .rs_ready  (rs_ready[6]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  tsm_tile u_tile7 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n),
    .pr_data   (pr_data_east),
    .pr_load   (pr_load[7]),
    .pr_half   (pr_half_east),
    .pr_ready  (pr_ready[7]),
    .rs_data   (rs_data[7]),
    .rs_valid  (rs_valid[7]),
    .rs_ready  (rs_ready[7]),
    .cfg_gate  (tile_gate),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  assign scan_out[16] = 1'b0;

  // Results and the best-match table
  logic         result_valid;
  logic [131:0] result;
  logic         result_take;
  logic         table_read_request;
  logic [7:0]   table_read_index;
  logic         table_read_valid;
  logic [123:0] table_read_entry;
  logic         table_read_matched;

  tsm_collect u_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rs_data        (rs_data),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .result_valid   (result_valid),
    .result         (result),
    .result_take    (result_take),
    .result_retired (collect_retired)
  );

  tsm_bmt u_bmt (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (pair_start),
    .result_valid   (result_valid),
    .result         (result),
    .result_take    (result_take),
    .result_retired (table_retired),
    .read_request   (table_read_request),
    .read_index     (table_read_index),
    .read_valid     (table_read_valid),
    .read_entry     (table_read_entry),
    .read_matched   (table_read_matched)
  );

  // Merged-track output: the egress queue, then the port stage at the east end
  logic [127:0] egress_data;
  logic         egress_valid;
  logic         egress_ready;
  logic [126:0] port_data;
  logic         port_valid;

  tsm_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drain_start   (drain_start),
    .window_number (drain_window),
    .a_stored      (drain_a_stored),
    .b_stored      (drain_b_stored),
    .a_dropped     (drain_a_dropped),
    .b_dropped     (drain_b_dropped),
    .pairs         (drain_pairs),
    .drain_done    (drain_done),
    .read_request  (table_read_request),
    .read_index    (table_read_index),
    .read_valid    (table_read_valid),
    .read_entry    (table_read_entry),
    .read_matched  (table_read_matched),
    .mt_data       (egress_data),
    .mt_valid      (egress_valid),
    .mt_last       (),
    .mt_ready      (egress_ready)
  );

  // Its reset is the local copy at the port, which equals core_rst_n in
  // every cycle of functional mode.
  tsm_mt_stage u_mt_stage (
    .clk       (clk),
    .rst_n     (mt_port_rst_n),
    .in_data   (egress_data[126:0]),
    .in_valid  (egress_valid),
    .in_ready  (egress_ready),
    .out_data  (port_data),
    .out_valid (port_valid),
    .out_ready (mt_ready)
  );

  // The stage's data registers have no reset, so mt_last follows mt_valid,
  // which also drops in the first cycle of a core reset.
  assign mt_data  = {1'b0, port_data};
  assign mt_valid = port_valid && mt_port_rst_n;
  assign mt_last  = port_data[126] && mt_valid;

endmodule
