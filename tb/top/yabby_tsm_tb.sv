`timescale 1ns / 1ps

// Self-checking top-level testbench of yabby_tsm, scored by the reference model
module yabby_tsm_tb;

  import tsm_pkg::*;
  import tsm_model_pkg::*;
  import tsm_stimulus_pkg::*;

  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam real NEVER = 1.0e30;
  localparam int STALL_LIMIT_CYCLES = 40000;
  localparam int MAX_ERRORS = 12;
  localparam int RESET_STAGES = 3;


  // Ring commands
  localparam int RING_IDLE = 0;
  localparam int RING_SHIFT = 1;
  localparam int RING_UPDATE = 2;
  localparam int RING_SHIFT_UPDATE = 3;
  localparam int RING_RESET = 4;
  localparam int RING_RELEASE = 5;

  typedef struct {
    logic [127:0] data;
    bit last;
  } beat_t;

  typedef struct {
    int kind;
    bit data;
  } ring_command_t;

  typedef struct {
    logic [39:0] frame;
    realtime earliest;
    realtime latest;
  } config_event_t;

  // One window of one side, as the feeder takes it
  class side_window;
    int number;
    bit numbered;
    logic [383:0] records[$];
    realtime record_times[$];
    realtime first_beat_at;
    realtime first_in;
    realtime trailer_in;
  endclass

  // One window with equal numbers on both sides
  class merged_window;
    int number;
    int epoch;
    bit first_in_epoch;
    realtime reset_at;
    realtime release_at;
    merged_window previous;
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    realtime a_record_times[$];
    realtime b_record_times[$];
    realtime trailers_in;
    realtime records_in;
    realtime first_beat_at;
    realtime any_beat_at;
    realtime first_valid_at;
    bit seen_valid;
    realtime last_record_at;
    logic [127:0] trailer;
  endclass

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] sa_data = '0;
  logic sa_valid = 1'b0;
  logic sa_last = 1'b0;
  logic sa_ready;
  logic [127:0] sb_data = '0;
  logic sb_valid = 1'b0;
  logic sb_last = 1'b0;
  logic sb_ready;
  logic [127:0] mt_data;
  logic mt_valid;
  logic mt_last;
  logic mt_ready = 1'b0;
  logic ring_si = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_so;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  yabby_tsm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .sa_data     (sa_data),
    .sa_valid    (sa_valid),
    .sa_last     (sa_last),
    .sa_ready    (sa_ready),
    .sb_data     (sb_data),
    .sb_valid    (sb_valid),
    .sb_last     (sb_last),
    .sb_ready    (sb_ready),
    .mt_data     (mt_data),
    .mt_valid    (mt_valid),
    .mt_last     (mt_last),
    .mt_ready    (mt_ready),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  real clk_period = 0.8888;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.8888;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at a phase that no multiple of the core period meets
  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Expected reset timing. Each reset takes effect, and ends, three edges
  // after its input changes.
  logic [RESET_STAGES-1:0] core_sync = '1;
  logic [RESET_STAGES-1:0] ring_sync = '1;
  logic core_synced;
  logic ring_synced;
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    core_sync <= {core_sync[RESET_STAGES-2:0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_sync <= {ring_sync[RESET_STAGES-2:0], ring_rst_n};
  end

  assign core_synced = core_sync[RESET_STAGES-1];
  assign ring_synced = ring_sync[RESET_STAGES-1];

  // Separate random sources for records and stalls, so that the records do not depend on the design's timing
  random_source record_random = new(1);
  random_source stall_random = new(1001);
  window_maker maker = new(record_random);

  // Errors
  int errors = 0;
  realtime last_progress = 0.0;
  realtime time_limit = 200000.0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endfunction

  // Stream drivers and the feeders' view of what they took
  beat_t send_queue[2][$];
  bit taken[2] = '{1'b0, 1'b0};
  int gap_percent[2] = '{0, 0};
  int accepted_beats[2] = '{0, 0};
  bit resync[2] = '{1'b1, 1'b1};
  int beat_in_record[2] = '{0, 0};
  logic [383:0] assembly[2] = '{'0, '0};
  side_window open_window[2];
  side_window done_windows[2][$];
  int discarded_windows[2] = '{0, 0};

  merged_window expected[$];
  merged_window previous_merged = null;
  merged_window window_log[int];
  int epoch = 0;
  realtime reset_at = 0.0;
  realtime release_at = 0.0;
  realtime unmatched_beat_at[2] = '{NEVER, NEVER};
  int abandoned_windows = 0;

  function automatic void match_windows();
    while (done_windows[0].size() > 0 && done_windows[1].size() > 0) begin
      side_window a = done_windows[0][0];
      side_window b = done_windows[1][0];
      if (a.number == b.number) begin
        merged_window m = new;
        realtime a_first;
        realtime b_first;
        m.number = a.number;
        m.epoch = epoch;
        m.reset_at = reset_at;
        m.release_at = release_at;
        m.first_in_epoch = previous_merged == null;
        m.previous = previous_merged;
        m.a_records = a.records;
        m.b_records = b.records;
        m.a_record_times = a.record_times;
        m.b_record_times = b.record_times;
        m.trailers_in = a.trailer_in > b.trailer_in ? a.trailer_in : b.trailer_in;
        m.records_in = a.first_in > b.first_in ? a.first_in : b.first_in;
        m.first_beat_at = a.first_beat_at < b.first_beat_at ? a.first_beat_at : b.first_beat_at;
        a_first = unmatched_beat_at[0] < a.first_beat_at ? unmatched_beat_at[0] : a.first_beat_at;
        b_first = unmatched_beat_at[1] < b.first_beat_at ? unmatched_beat_at[1] : b.first_beat_at;
        m.any_beat_at = a_first < b_first ? a_first : b_first;
        unmatched_beat_at = '{NEVER, NEVER};
        expected.push_back(m);
        previous_merged = m;
        void'(done_windows[0].pop_front());
        void'(done_windows[1].pop_front());
      end else if (((a.number - b.number) & 255) >= 128) begin
        discarded_windows[0]++;
        if (a.first_beat_at < unmatched_beat_at[0]) begin
          unmatched_beat_at[0] = a.first_beat_at;
        end
        void'(done_windows[0].pop_front());
      end else begin
        discarded_windows[1]++;
        if (b.first_beat_at < unmatched_beat_at[1]) begin
          unmatched_beat_at[1] = b.first_beat_at;
        end
        void'(done_windows[1].pop_front());
      end
    end
  endfunction

  function automatic void accept_beat(input int side, input beat_t beat, input realtime at);
    accepted_beats[side]++;
    last_progress = at;
    if (resync[side]) begin
      if (beat.last) begin
        resync[side] = 1'b0;
      end
      return;
    end
    if (open_window[side] == null) begin
      open_window[side] = new;
      open_window[side].first_beat_at = at;
    end
    assembly[side][128 * beat_in_record[side] +: 128] = beat.data;
    beat_in_record[side]++;
    if (beat_in_record[side] < 3) begin
      return;
    end
    beat_in_record[side] = 0;

    // The first record, or a lone trailer, gives the window number
    if (!open_window[side].numbered) begin
      open_window[side].numbered = 1'b1;
      open_window[side].first_in = at;
      open_window[side].number = int'(assembly[side][107:100]);
    end
    if (is_trailer(assembly[side])) begin
      open_window[side].trailer_in = at;
      done_windows[side].push_back(open_window[side]);
      open_window[side] = null;
      match_windows();
    end else begin
      open_window[side].records.push_back(assembly[side]);
      open_window[side].record_times.push_back(at);
    end
  endfunction

  // Idle cycles carry random data, so that nothing is taken without valid
  always @(negedge clk) begin
    for (int side = 0; side < 2; side++) begin
      logic ready;
      logic valid;
      ready = side == 0 ? sa_ready : sb_ready;
      valid = side == 0 ? sa_valid : sb_valid;
      if (taken[side]) begin
        void'(send_queue[side].pop_front());
        valid = 1'b0;
      end
      if (!valid && send_queue[side].size() > 0 && !stall_random.chance(gap_percent[side])) begin
        valid = 1'b1;
      end
      taken[side] = valid && ready === 1'b1;
      if (taken[side]) begin
        accept_beat(side, send_queue[side][0], $realtime + clk_period / 2.0);
      end
      if (side == 0) begin
        sa_valid = valid;
        sa_data = valid ? send_queue[0][0].data : {stall_random.next(), stall_random.next(), stall_random.next(), stall_random.next()};
        sa_last = valid ? send_queue[0][0].last : stall_random.next() % 2 == 1;
      end else begin
        sb_valid = valid;
        sb_data = valid ? send_queue[1][0].data : {stall_random.next(), stall_random.next(), stall_random.next(), stall_random.next()};
        sb_last = valid ? send_queue[1][0].last : stall_random.next() % 2 == 1;
      end
    end
  end

  // Configuration events at the ring
  config_event_t config_events[$];
  logic [39:0] expect_frame[int];
  logic [39:0] differ_frames[int][$];

  function automatic cfg_t config_of(input logic [39:0] frame);
    cfg_t config_value;
    config_value.gate = frame[15:0];
    config_value.bin_shift = 4'(effective_shift(frame[19:16]));
    config_value.phi_lo = frame[39:20];
    return config_value;
  endfunction

  function automatic void add_frame(ref logic [39:0] frames[$], input logic [39:0] frame);
    foreach (frames[i]) begin
      if (frames[i] == frame) begin
        return;
      end
    end
    frames.push_back(frame);
  endfunction

  // A ring update reaches the core within three ring_clk and three clk edges,
  // twice that when it waits for an earlier handshake
  function automatic realtime config_delay();
    return 2.0 * (3.0 * RING_PERIOD_NS + 3.0 * clk_period) + clk_period;
  endfunction

  // Frames that may stand in the window's copy when it freezes, at the later of
  // its LOAD start and the first beat that waits in a feeder. We bound the LOAD
  // start from below by the previous window's trailers and its pair count (a
  // pair takes two beats of the pair bus), and from above by the first merged
  // record of the previous window and of this one. Any beat taken since the
  // previous window, a discarded window's too, may be the one that freezes the
  // copy. After a core reset the core reloads from the ring, so a frame that
  // stood at the reset, or one still on its way, may be the one it gets.
  function automatic void config_candidates(input merged_window m, output logic [39:0] frames[$]);
    realtime low;
    realtime high;
    int base;
    int reload;
    frames.delete();
    if (m.first_in_epoch) begin
      low = m.release_at > m.any_beat_at ? m.release_at : m.any_beat_at;
      high = m.first_beat_at;
    end else begin
      merged_window previous;
      logic [127:0] trailer;
      realtime load_low;
      realtime load_high;
      previous = m.previous;
      trailer = previous.trailer;
      load_low = previous.records_in + 2.0 * (real'(trailer[61:46]) - 1.0) * clk_period;
      if (previous.trailers_in > load_low) begin
        load_low = previous.trailers_in;
      end
      load_high = previous.first_valid_at < m.first_valid_at ? previous.first_valid_at : m.first_valid_at;
      low = load_low > m.any_beat_at ? load_low : m.any_beat_at;
      high = load_high > m.first_beat_at ? load_high : m.first_beat_at;
    end
    low -= clk_period;
    high += clk_period;

    base = 0;
    foreach (config_events[i]) begin
      if (config_events[i].latest <= low) begin
        base = i;
      end
    end
    if (m.first_in_epoch) begin
      reload = 0;
      foreach (config_events[i]) begin
        if (config_events[i].earliest <= m.reset_at) begin
          reload = i;
        end
      end
      if (base < reload) begin
        for (int i = 0; i < reload; i++) begin
          if (config_events[i].latest > m.reset_at) begin
            add_frame(frames, config_events[i].frame);
          end
        end
        base = reload;
      end
    end
    add_frame(frames, config_events[base].frame);
    foreach (config_events[i]) begin
      if (i > base && config_events[i].earliest < high) begin
        add_frame(frames, config_events[i].frame);
      end
    end
  endfunction

  function automatic void merge_of(input merged_window m, input logic [39:0] frame, output logic [127:0] records[$]);
    window_merge(m.a_records, m.b_records, m.number[7:0], config_of(frame), records);
  endfunction

  // The first bit is checked on its own, from its position in the window
  function automatic bit same_records(input logic [127:0] got[$], input logic [127:0] want[$]);
    logic [127:0] mask;
    mask = ~(128'd1 << 125);
    if (got.size() != want.size()) begin
      return 1'b0;
    end
    foreach (got[i]) begin
      if ((got[i] & mask) != (want[i] & mask)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(input logic [127:0] record);
    if (record[126]) begin
      return $sformatf("trailer window %0d a %0d b %0d drop_a %0d drop_b %0d pairs %0d matched %0d",
                       record[7:0], record[16:8], record[25:17], record[35:26], record[45:36], record[61:46], record[70:62]);
    end
    return $sformatf("matched %0d b %0d chi16 %0d x %0h %0h %0h %0h %0h", record[124], record[123:116], record[115:100],
                     record[99:80], record[79:60], record[59:40], record[39:20], record[19:0]);
  endfunction

  function automatic void report_difference(input merged_window m, input logic [127:0] got[$], input logic [127:0] want[$],
                                            input logic [39:0] frame);
    logic [127:0] mask;
    mask = ~(128'd1 << 125);
    fail($sformatf("window %0d differs from the model (frame %010h): %0d records, model %0d", m.number, frame,
                   got.size(), want.size()));
    for (int i = 0; i < got.size() && i < want.size(); i++) begin
      if ((got[i] & mask) != (want[i] & mask)) begin
        $display("    record %0d got   %s", i, describe(got[i]));
        $display("    record %0d model %s", i, describe(want[i]));
        break;
      end
    end
  endfunction

  // Merged-track receiver
  logic [127:0] partial[$];
  bit after_reset = 1'b0;
  bit attributed = 1'b0;
  int checked_windows = 0;
  int dropped_partials = 0;
  int ambiguous_windows = 0;
  int mt_ready_percent = 100;
  int mt_hold_after = -1;
  bit mt_hold_trailer = 1'b0;
  int mt_release_stage = -1;
  bit ready_forbidden = 1'b0;

  function automatic void check_window(input realtime at);
    merged_window m;
    logic [39:0] frames[$];
    logic [127:0] want[$];
    logic [127:0] first_want[$];
    int found;
    if (expected.size() == 0) begin
      fail($sformatf("merged window %0d arrived with no window expected", partial[$][7:0]));
      return;
    end
    m = expected.pop_front();
    m.last_record_at = at;
    m.trailer = partial[$];
    window_log[m.number] = m;
    checked_windows++;
    foreach (partial[i]) begin
      if (partial[i][125] != (i == 0)) begin
        fail($sformatf("window %0d record %0d has first = %0d", m.number, i, partial[i][125]));
      end
    end
    config_candidates(m, frames);
    if (frames.size() > 1) begin
      ambiguous_windows++;
    end
    found = -1;
    foreach (frames[i]) begin
      merge_of(m, frames[i], want);
      if (i == 0) begin
        first_want = want;
      end
      if (found < 0 && same_records(partial, want)) begin
        found = i;
      end
    end
    if (found < 0) begin
      report_difference(m, partial, first_want, frames[0]);
      for (int i = 1; i < frames.size(); i++) begin
        $display("    also tried frame %010h", frames[i]);
      end

      // Any other frame of the run that would explain it
      foreach (config_events[i]) begin
        merge_of(m, config_events[i].frame, want);
        if (same_records(partial, want)) begin
          $display("    the records fit frame %010h, written at %0.1f ns", config_events[i].frame, config_events[i].earliest);
          break;
        end
      end
    end

    // Windows that a test relies on
    if (expect_frame.exists(m.number)) begin
      logic [127:0] intended[$];
      logic [127:0] other[$];
      logic [39:0] others[$];
      if (frames.size() != 1 || frames[0] != expect_frame[m.number]) begin
        fail($sformatf("test timing: window %0d should take frame %010h, but %0d frames may stand at its LOAD start",
                       m.number, expect_frame[m.number], frames.size()));
        foreach (frames[i]) begin
          $display("    frame %010h", frames[i]);
        end
      end
      merge_of(m, expect_frame[m.number], intended);
      if (differ_frames.exists(m.number)) begin
        others = differ_frames[m.number];
      end
      foreach (others[i]) begin
        merge_of(m, others[i], other);
        if (same_records(intended, other)) begin
          fail($sformatf("window %0d gives the same records under frames %010h and %010h", m.number,
                         expect_frame[m.number], others[i]));
        end
      end
      expect_frame.delete(m.number);
      differ_frames.delete(m.number);
    end
  endfunction

  function automatic void receive_record(input logic [127:0] record, input logic last, input realtime at);
    last_progress = at;
    if (after_reset) begin
      if (!record[125]) begin
        fail("the first merged record after a core reset has first clear");
      end
      if (partial.size() > 0) begin
        dropped_partials++;
        partial.delete();
      end
      after_reset = 1'b0;
    end else if (partial.size() > 0 && record[125]) begin
      fail($sformatf("first set inside a merged window after %0d records", partial.size()));
      partial.delete();
    end
    if (last !== record[126]) begin
      fail($sformatf("mt_last %b on a record with trailer bit %b", last, record[126]));
    end
    partial.push_back(record);
    if (record[126]) begin
      check_window(at);
      partial.delete();
      attributed = 1'b0;
    end
  endfunction

  // A merged record offered and not taken must stay until it is taken, unless a core reset cuts it off
  logic [127:0] offered_record = '0;
  bit offered = 1'b0;

  always @(negedge clk) begin
    logic ready;
    if (core_synced == 1'b0) begin
      core_reset_seen = 1'b1;
      offered = 1'b0;
    end
    ready = mt_ready_percent >= 100 ? 1'b1 : stall_random.chance(mt_ready_percent);
    if (mt_hold_after >= 0 && partial.size() >= mt_hold_after) begin
      ready = 1'b0;
    end
    if (mt_hold_trailer && mt_valid === 1'b1 && mt_data[126] === 1'b1) begin
      ready = 1'b0;
    end

    // Ready from the cycle after the given synchronizer stage has seen rst_n low
    if (mt_release_stage >= 0 && core_sync[mt_release_stage] === 1'b0) begin
      ready = 1'b1;
    end
    mt_ready = ready;

    // mt_last in every cycle, taken or not, and low in reset
    if (core_reset_seen && (mt_valid === 1'b1 ? mt_last !== mt_data[126] : mt_last !== 1'b0)) begin
      fail($sformatf("mt_last %b with mt_valid %b and trailer bit %b", mt_last, mt_valid, mt_data[126]));
    end
    if (core_reset_seen && core_synced == 1'b0) begin
      if (sa_ready !== 1'b0 || sb_ready !== 1'b0 || mt_valid !== 1'b0) begin
        fail($sformatf("sa_ready %b sb_ready %b mt_valid %b while the core is in reset", sa_ready, sb_ready, mt_valid));
      end
    end else if (core_reset_seen) begin
      if (ready_forbidden && (sa_ready !== 1'b0 || sb_ready !== 1'b0)) begin
        fail("sa_ready or sb_ready high before the ring has answered");
      end
      if (offered && (mt_valid !== 1'b1 || mt_data !== offered_record)) begin
        fail("a merged record changed or was withdrawn before it was taken");
      end
      offered = mt_valid === 1'b1 && !ready;
      offered_record = mt_data;
      if (mt_valid === 1'b1) begin
        if (!attributed) begin
          attributed = 1'b1;
          if (expected.size() == 0) begin
            fail("mt_valid high with no window expected");
          end else if (!expected[0].seen_valid) begin
            expected[0].seen_valid = 1'b1;
            expected[0].first_valid_at = $realtime;
          end
        end
        if (ready) begin
          receive_record(mt_data, mt_last, $realtime + clk_period / 2.0);
        end
      end
    end
  end

  // A core reset abandons every window that has not been sent whole. A frame
  // on its way during the reset may wait for a handshake that the reset held
  // up, so it arrives only after the release.
  function automatic void begin_epoch(input realtime asserted);
    foreach (config_events[i]) begin
      if (config_events[i].latest > asserted && config_events[i].latest < $realtime + config_delay()) begin
        config_events[i].latest = $realtime + config_delay();
      end
    end
    abandoned_windows += expected.size();
    expected.delete();
    for (int side = 0; side < 2; side++) begin
      resync[side] = 1'b1;
      beat_in_record[side] = 0;
      open_window[side] = null;
      done_windows[side].delete();
    end
    previous_merged = null;
    unmatched_beat_at = '{NEVER, NEVER};
    epoch++;
    reset_at = asserted;
    release_at = $realtime;
    after_reset = 1'b1;
    attributed = 1'b0;
  endfunction

  // Ring driver and its shift register as seen from the ports. ring_so may
  // come straight from bit 0 or from a register of the bit last shifted out,
  // so we follow both and need one to hold.
  ring_command_t ring_queue[$];
  ring_command_t ring_applied = '{RING_IDLE, 1'b0};
  bit ring_applied_in_reset = 1'b0;
  logic [39:0] ring_shadow = '0;
  logic ring_so_shifted = 1'b0;
  bit ring_so_direct_holds = 1'b1;
  bit ring_so_shifted_holds = 1'b1;
  int updates_since_ring_reset = 0;
  int ring_reset_event = 0;

  function automatic void add_event(input logic [39:0] frame, input realtime earliest, input realtime latest);
    config_event_t config_event;
    config_event.frame = frame;
    config_event.earliest = earliest;
    config_event.latest = latest;
    config_events.push_back(config_event);
  endfunction

  always @(negedge ring_clk) begin
    ring_command_t command;

    // Effect of the command at the edge just past
    if (ring_applied_in_reset) begin
      ring_shadow = '0;
      ring_so_shifted = 1'b0;
      ring_reset_seen = 1'b1;
    end else if (ring_applied.kind == RING_SHIFT || ring_applied.kind == RING_SHIFT_UPDATE) begin
      ring_so_shifted = ring_shadow[0];
      ring_shadow = {ring_applied.data, ring_shadow[39:1]};
    end else if (ring_applied.kind == RING_UPDATE) begin
      add_event(ring_shadow, $realtime - RING_PERIOD_NS / 2.0, $realtime - RING_PERIOD_NS / 2.0 + config_delay());
      updates_since_ring_reset++;
    end

    if (ring_reset_seen) begin
      if (ring_so !== ring_shadow[0]) begin
        ring_so_direct_holds = 1'b0;
      end
      if (ring_so !== ring_so_shifted) begin
        ring_so_shifted_holds = 1'b0;
      end
      if (!ring_so_direct_holds && !ring_so_shifted_holds) begin
        fail($sformatf("ring_so %b fits neither bit 0 (%b) nor the bit shifted out (%b)", ring_so, ring_shadow[0],
                       ring_so_shifted));
        ring_so_direct_holds = 1'b1;
        ring_so_shifted_holds = 1'b1;
      end
    end

    // Next command
    command.kind = RING_IDLE;
    command.data = 1'b0;
    if (ring_queue.size() > 0) begin
      command = ring_queue.pop_front();
    end
    if (command.kind == RING_RESET) begin
      ring_rst_n = 1'b0;
      add_event(reset_frame(), $realtime, NEVER);
      ring_reset_event = config_events.size() - 1;
      updates_since_ring_reset = 0;
    end else if (command.kind == RING_RELEASE) begin
      ring_rst_n = 1'b1;
      config_events[ring_reset_event].latest = $realtime + 3.0 * RING_PERIOD_NS + config_delay();
    end
    ring_shift = command.kind == RING_SHIFT || command.kind == RING_SHIFT_UPDATE;
    ring_update = command.kind == RING_UPDATE || command.kind == RING_SHIFT_UPDATE;
    ring_si = ring_shift ? command.data : stall_random.next() % 2 == 1;
    ring_applied = command;
    ring_applied_in_reset = ring_synced == 1'b0;
  end

  // Watchdog
  always @(negedge clk) begin
    bit busy;
    busy = send_queue[0].size() > 0 || send_queue[1].size() > 0 || expected.size() > 0 || partial.size() > 0;
    if ($realtime > time_limit) begin
      fail($sformatf("watchdog: run longer than %0.0f ns", time_limit));
      finish_run();
    end
    if (busy && $realtime - last_progress > STALL_LIMIT_CYCLES * clk_period) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (queues %0d %0d, windows expected %0d, records held %0d)",
                     STALL_LIMIT_CYCLES, send_queue[0].size(), send_queue[1].size(), expected.size(), partial.size()));
      finish_run();
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  end

  // Verdict
  task automatic finish_run();
    $display("windows checked %0d, abandoned by reset %0d, discarded a %0d b %0d, cut windows dropped %0d, ambiguous configuration %0d",
             checked_windows, abandoned_windows, discarded_windows[0], discarded_windows[1], dropped_partials, ambiguous_windows);
    $display("ring_so follows %s", ring_so_direct_holds ? (ring_so_shifted_holds ? "either reading" : "bit 0")
                                                       : "the bit shifted out");
    $display("FIGURE lanes %0d", LANES);
    if (errors == 0 && checked_windows > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Scenario helpers

  function automatic void queue_record(input int side, input logic [383:0] record);
    beat_t beat;
    for (int k = 0; k < 3; k++) begin
      beat.data = record[128 * k +: 128];
      beat.last = is_trailer(record) && k == 2;
      send_queue[side].push_back(beat);
    end
  endfunction

  function automatic void queue_records(input int side, input logic [383:0] records[$], input int first, input int count);
    for (int i = first; i < first + count && i < records.size(); i++) begin
      queue_record(side, records[i]);
    end
  endfunction

  function automatic void queue_window(input int side, input logic [383:0] records[$], input int number);
    queue_records(side, records, 0, records.size());
    queue_record(side, trailer_record(number[7:0]));
  endfunction

  function automatic void queue_trailers(input int number);
    queue_record(0, trailer_record(number[7:0]));
    queue_record(1, trailer_record(number[7:0]));
  endfunction

  function automatic void expect_config(input int number, input logic [39:0] frame);
    expect_frame[number] = frame;
  endfunction

  function automatic void expect_differs(input int number, input logic [39:0] frame);
    differ_frames[number].push_back(frame);
  endfunction

  task automatic send_window(input int number, input style_t style, input logic [39:0] frame);
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    maker.make(number, style, frame, a_records, b_records);
    queue_window(0, a_records, number);
    queue_window(1, b_records, number);
  endtask

  // Two pairs on either side of the window's gate, which catch any error in the gate compare
  function automatic style_t probed(input style_t style);
    style_t result;
    result = style;
    result.gate_probes = 2;
    return result;
  endfunction

  // Seed 1 runs without stalls, so that every transfer after a reset is offered in its first cycle
  function automatic void stalls_for(input int seed);
    gap_percent[0] = seed == 1 ? 0 : 25;
    gap_percent[1] = seed == 1 ? 0 : 40;
    mt_ready_percent = seed == 1 ? 100 : 60;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(input int side, input int beats_left);
    while (send_queue[side].size() > beats_left) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_accepted(input int side, input int beats);
    while (accepted_beats[side] < beats) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_trailer_offered();
    while (mt_valid !== 1'b1 || mt_data[126] !== 1'b1) begin
      @(negedge clk);
    end
    cycles(3);
  endtask

  task automatic wait_checked(input int count);
    while (checked_windows < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0 || expected.size() > 0 || partial.size() > 0) begin
      @(negedge clk);
    end
    cycles(20);
  endtask

  // Wait until every ring event so far has surely reached the core
  task automatic wait_config_settled();
    realtime settle;
    settle = 0.0;
    foreach (config_events[i]) begin
      if (config_events[i].latest > settle) begin
        settle = config_events[i].latest;
      end
    end
    if (settle > $realtime) begin
      #(settle - $realtime);
    end
    cycles(4);
  endtask

  task automatic ring_write(input logic [39:0] frame, input bit update = 1'b1);
    ring_command_t command;
    for (int i = 0; i < 40; i++) begin
      command.kind = RING_SHIFT;
      command.data = frame[i];
      ring_queue.push_back(command);
    end
    if (update) begin
      command.kind = RING_UPDATE;
      command.data = 1'b0;
      ring_queue.push_back(command);
    end
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_command(input int kind);
    ring_command_t command;
    command.kind = kind;
    command.data = 1'b0;
    ring_queue.push_back(command);
  endtask

  realtime core_reset_start = 0.0;

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_start = $realtime;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    begin_epoch(core_reset_start);
  endtask

  task automatic core_reset(input int length);
    assert_core_reset();
    cycles(length);
    release_core_reset();
  endtask

  // Both resets from the start, the ring first, then a lone trailer a side,
  // which the feeders discard as they come out of reset
  task automatic start_run(input int number);
    add_event(reset_frame(), 0.0, 0.0);
    begin_epoch(0.0);
    repeat (4) @(negedge ring_clk);
    ring_command(RING_RELEASE);
    repeat (3) @(negedge ring_clk);
    cycles(4);
    rst_n = 1'b1;
    begin_epoch(0.0);
    last_progress = $realtime;
    queue_trailers(number);
  endtask

  // Tests

  // Three dense windows back to back with no stall. We count the pairs that
  // the trailers report over the cycles from the taken beat after which the
  // first bin pair can start (side-A raw bin 2 and side-B raw bin 3 seen) to
  // the last merged record of the third window. This takes in more cycles than
  // the span from the first pair issued to the last result written.
  task automatic test_workload();
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    merged_window first_window;
    merged_window last_window;
    logic [39:0] frame;
    int a_index;
    int b_index;
    int pairs;
    realtime start;
    real kilocycles;
    real capacity;
    int interval;
    time_limit = 60000.0;
    frame = reset_frame();
    start_run(9);
    for (int w = 0; w < 3; w++) begin
      style_t style = plain_style(0, 63, 4, 4);
      style.cluster = 200;
      style.partner = w < 2 ? 100 : 85;
      maker.make(10 + w, style, frame, a_records, b_records);
      queue_window(0, a_records, 10 + w);
      queue_window(1, b_records, 10 + w);
    end
    wait_idle();

    if (!window_log.exists(10) || !window_log.exists(12)) begin
      fail("workload windows missing");
      finish_run();
    end
    first_window = window_log[10];
    last_window = window_log[12];
    a_index = 0;
    while (a_index < first_window.a_records.size() - 1
           && raw_bin(1'b0, first_window.a_records[a_index][99:0], frame[39:20], effective_shift(frame[19:16])) < 2) begin
      a_index++;
    end
    b_index = 0;
    while (b_index < first_window.b_records.size() - 1
           && raw_bin(1'b1, first_window.b_records[b_index][99:0], frame[39:20], effective_shift(frame[19:16])) < 3) begin
      b_index++;
    end
    start = first_window.a_record_times[a_index];
    if (first_window.b_record_times[b_index] > start) begin
      start = first_window.b_record_times[b_index];
    end
    pairs = 0;
    for (int w = 10; w <= 12; w++) begin
      pairs += int'(window_log[w].trailer[61:46]);
      if (int'(window_log[w].trailer[61:46]) < 2000) begin
        fail($sformatf("workload window %0d has only %0d pairs", w, window_log[w].trailer[61:46]));
      end
    end

    // Every table entry written in the first two windows
    for (int w = 10; w <= 11; w++) begin
      if (window_log[w].trailer[70:62] != 256) begin
        fail($sformatf("workload window %0d matched %0d of 256", w, window_log[w].trailer[70:62]));
      end
    end
    for (int w = 10; w <= 12; w++) begin
      $display("workload window %0d: records from %0.0f ns, trailers in at %0.0f ns, merged records %0.0f to %0.0f ns", w,
               window_log[w].records_in, window_log[w].trailers_in, window_log[w].first_valid_at, window_log[w].last_record_at);
    end
    kilocycles = (last_window.last_record_at - start) / clk_period / 1000.0;
    $display("workload: %0d pairs in %0.0f cycles", pairs, kilocycles * 1000.0);

    // A dense window keeps every tile supplied, so the block must come close to
    // eight pairs every interval of the tile schedule, or to the pair bus's one
    // pair every two cycles. We allow 15% for the starts and ends of windows. A
    // tile that never takes a pair costs an eighth and fails here.
    interval = (141 + LANES - 1) / LANES;
    capacity = 8000.0 / interval < 500.0 ? 8000.0 / interval : 500.0;
    if (pairs / kilocycles < 0.85 * capacity) begin
      fail($sformatf("workload rate %0.1f pairs per 1000 cycles, under 85%% of the %0.1f that eight tiles take",
                     pairs / kilocycles, capacity));
    end
    $display("FIGURE pairs_per_kcycle %0.1f", pairs / kilocycles);
    $display("FIGURE workload_start_ns %0.1f", start);
    $display("FIGURE workload_end_ns %0.1f", last_window.last_record_at);
  endtask

  // Small windows of every kind under stalls on all three streams
  task automatic test_stalls(input int seed);
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [383:0] none[$];
    logic [39:0] frame;
    style_t style;
    time_limit = 60000.0;
    frame = reset_frame();
    gap_percent[0] = seed == 1 ? 30 : 60;
    gap_percent[1] = seed == 1 ? 50 : 20;
    mt_ready_percent = seed == 1 ? 60 : 25;
    start_run(249);

    // Plain, with covariances over a wide range
    style = plain_style(5, 20, 2, 2);
    style.fill = 70;
    style.partner = 80;
    style.wide = 60;
    style.gate_probes = 4;
    send_window(250, style, frame);

    // Ties and segments carried across a bin edge
    style = plain_style(30, 36, 2, 2);
    style.ties = 4;
    style.cross_edges = 2;
    send_window(251, style, frame);

    // Empty side A, empty side B, both empty
    maker.make(252, plain_style(0, 9, 2, 2), frame, a_records, b_records);
    queue_window(0, none, 252);
    queue_window(1, b_records, 252);
    maker.make(253, plain_style(50, 59, 2, 2), frame, a_records, b_records);
    queue_window(0, a_records, 253);
    queue_window(1, none, 253);
    queue_window(0, none, 254);
    queue_window(1, none, 254);

    // Side A one window ahead across the wrap, where its window 255 is older than 0 and discarded
    maker.make(255, plain_style(10, 13, 2, 2), frame, a_records, b_records);
    queue_window(0, a_records, 255);
    send_window(0, plain_style(10, 13, 2, 2), frame);

    // Side B one window ahead
    maker.make(1, plain_style(20, 23, 2, 2), frame, a_records, b_records);
    queue_window(1, b_records, 1);
    send_window(2, plain_style(20, 23, 2, 2), frame);

    // Out-of-order drop and singular sums
    style = plain_style(40, 47, 2, 2);
    style.far_drops = 1;
    style.singulars = 2;
    send_window(3, style, frame);

    // More than 256 segments on one side, so many that the drop count saturates
    style = plain_style(0, 63, 4, 0);
    style.extra_a = 1030;
    if (seed != 1) begin
      style.a_per_bin = 0;
      style.b_per_bin = 4;
      style.extra_a = 0;
      style.extra_b = 1030;
    end
    maker.make(4, style, frame, a_records, b_records);
    begin
      logic [383:0] small_a[$];
      logic [383:0] small_b[$];
      maker.make(4, plain_style(28, 30, 2, 2), frame, small_a, small_b);
      if (seed == 1) begin
        b_records = small_b;
      end else begin
        a_records = small_a;
      end
    end
    queue_window(0, a_records, 4);
    queue_window(1, b_records, 4);

    // Sparse over all bins with saturating parameters at both ends, then dense in a few bins
    style = plain_style(0, 63, 1, 1);
    style.fill = 60;
    style.partner = 70;
    style.extremes = 1;
    send_window(5, style, frame);
    style = plain_style(30, 37, 4, 4);
    style.ties = 2;
    style.wide = 30;
    send_window(6, style, frame);

    // Long side-B lists, which keep every tile busy
    style = plain_style(20, 20, 6, 60);
    style.wide = 30;
    style.gate_probes = 2;
    send_window(7, style, frame);

    // An older window discarded after the feeder has loaded part of it: side A first, then side B
    for (int older = 0; older < 2; older++) begin
      int number;
      int queued;
      number = 8 + 2 * older;
      queued = send_queue[older].size();
      maker.make(number, plain_style(10, 30, 1, 1), frame, a_records, b_records);
      queue_window(older, older == 0 ? a_records : b_records, number);
      maker.make(number + 1, plain_style(10, 30, 1, 1), frame, a_records, b_records);
      queue_window(older, older == 0 ? a_records : b_records, number + 1);
      wait_sent(older, send_queue[older].size() - queued - 30);
      queue_window(1 - older, older == 0 ? b_records : a_records, number + 1);
    end
    wait_idle();
    for (int w = 250; w < 268; w++) begin
      if (window_log.exists(w % 256)) begin
        merged_window m;
        m = window_log[w % 256];
        $display("window %0d: %0d pairs, records from %0.0f ns, trailers in at %0.0f ns, merged records %0.0f to %0.0f ns",
                 m.number, m.trailer[61:46], m.records_in, m.trailers_in, m.first_valid_at, m.last_record_at);
      end
    end

    if (discarded_windows[0] != 2 || discarded_windows[1] != 2) begin
      fail($sformatf("expected two discarded windows a side, saw %0d and %0d", discarded_windows[0], discarded_windows[1]));
    end
    if (window_log.exists(3) && (window_log[3].trailer[35:26] == 0 || window_log[3].trailer[45:36] == 0)) begin
      fail("window 3 dropped no out-of-order segment on a side");
    end
    if (window_log.exists(4) && window_log[4].trailer[35:26] != 1023 && window_log[4].trailer[45:36] != 1023) begin
      fail("window 4 did not saturate its drop count");
    end
  endtask

  // Ring writes. A window's copy of the configuration follows the ring until
  // its first beat waits in a feeder, so a frame written while the block waits
  // for a window applies to that window, and one written after its first beat
  // applies to the next window.
  task automatic test_ring(input int seed);
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [39:0] frames[6];
    logic [39:0] staged;
    ring_command_t command;
    style_t style;
    time_limit = 60000.0;
    frames[0] = reset_frame();
    frames[1] = ring_frame(800, 12, -131072);
    frames[2] = ring_frame(2400, 14, -400000);
    frames[3] = ring_frame(30, 14, -400000);
    frames[4] = ring_frame(1200, 12, -150000);
    frames[5] = ring_frame(1000, 9, -65536);
    stalls_for(seed);
    start_run(19);

    // Written while the block waits for window 21
    send_window(20, probed(plain_style(10, 30, 2, 2)), frames[0]);
    expect_config(20, frames[0]);
    wait_idle();
    ring_write(frames[1]);
    wait_config_settled();
    send_window(21, probed(plain_style(10, 30, 2, 2)), frames[1]);
    expect_config(21, frames[1]);
    expect_differs(21, frames[0]);
    send_window(22, probed(plain_style(10, 30, 2, 2)), frames[1]);
    expect_config(22, frames[1]);
    wait_idle();

    // Written in the middle of window 23, after a third of its records, so window 24 takes it
    maker.make(23, probed(plain_style(10, 40, 2, 2)), frames[1], a_records, b_records);
    queue_records(0, a_records, 0, 20);
    queue_records(1, b_records, 0, 20);
    wait_accepted(0, accepted_beats[0] + 30);
    wait_accepted(1, accepted_beats[1] + 30);
    ring_write(frames[2]);
    wait_config_settled();
    queue_records(0, a_records, 20, a_records.size());
    queue_records(1, b_records, 20, b_records.size());
    queue_trailers(23);
    expect_config(23, frames[1]);
    expect_differs(23, frames[2]);

    // A lower gate written while window 24 is still pairing must wait for window 25.
    // Partners are loose here, so that their chi-squares fall between the two gates.
    style = probed(plain_style(10, 25, 3, 3));
    style.noise = 360;
    send_window(24, style, frames[2]);
    maker.make(25, style, frames[3], a_records, b_records);
    wait_sent(0, 0);
    wait_sent(1, 0);
    ring_write(frames[3]);
    if (window_log.exists(24) || expected.size() == 0 || expected[0].number != 24 || expected[0].seen_valid) begin
      fail("test timing: window 24 was draining before the lower gate was written");
    end
    queue_window(0, a_records, 25);
    queue_window(1, b_records, 25);
    expect_config(24, frames[2]);
    expect_differs(24, frames[3]);
    expect_config(25, frames[3]);
    expect_differs(25, frames[2]);
    wait_idle();

    // Three updates two ring cycles apart, the later ones during the first
    // one's handshake. The frame is staged so that two more shifts give the
    // wanted one.
    staged = {frames[4][37:0], 2'b11};
    for (int i = 0; i < 42; i++) begin
      command.kind = RING_SHIFT;
      command.data = i < 40 ? staged[i] : frames[4][i - 2];
      ring_queue.push_back(command);
      if (i >= 39) begin
        ring_command(RING_UPDATE);
      end
    end
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (2) @(negedge ring_clk);
    wait_config_settled();
    send_window(26, probed(plain_style(10, 50, 2, 2)), frames[4]);
    expect_config(26, frames[4]);
    expect_differs(26, staged);
    expect_differs(26, frames[3]);
    send_window(27, probed(plain_style(10, 50, 2, 2)), frames[4]);
    expect_config(27, frames[4]);
    wait_idle();

    // Shift with update on the last bit. The update is ignored, so window 28 keeps the old frame.
    for (int i = 0; i < 40; i++) begin
      command.kind = i == 39 ? RING_SHIFT_UPDATE : RING_SHIFT;
      command.data = frames[5][i];
      ring_queue.push_back(command);
    end
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (2) @(negedge ring_clk);
    wait_config_settled();
    send_window(28, probed(plain_style(10, 50, 2, 2)), frames[4]);
    expect_config(28, frames[4]);
    expect_differs(28, frames[5]);

    // A lone update in the middle of window 29 then applies from window 30
    maker.make(29, probed(plain_style(10, 50, 2, 2)), frames[4], a_records, b_records);
    queue_records(0, a_records, 0, 20);
    queue_records(1, b_records, 0, 20);
    wait_checked(checked_windows + 1);
    wait_sent(0, 0);
    wait_sent(1, 0);
    ring_command(RING_UPDATE);
    repeat (3) @(negedge ring_clk);
    wait_config_settled();
    queue_records(0, a_records, 20, a_records.size());
    queue_records(1, b_records, 20, b_records.size());
    queue_trailers(29);
    expect_config(29, frames[4]);
    expect_differs(29, frames[5]);
    send_window(30, probed(plain_style(5, 60, 2, 2)), frames[5]);
    expect_config(30, frames[5]);
    expect_differs(30, frames[4]);
    wait_idle();
  endtask

  // Ring reset alone, in a window and between windows, and the ring held in reset across a core reset
  task automatic test_ring_reset(input int seed);
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [39:0] frames[3];
    time_limit = 60000.0;
    frames[0] = reset_frame();
    frames[1] = ring_frame(800, 12, -131072);
    frames[2] = ring_frame(2400, 14, -400000);
    stalls_for(seed);
    start_run(29);
    ring_write(frames[1]);
    wait_config_settled();
    send_window(30, probed(plain_style(10, 30, 2, 2)), frames[1]);
    expect_config(30, frames[1]);
    expect_differs(30, frames[0]);
    send_window(31, probed(plain_style(10, 30, 2, 2)), frames[1]);
    wait_idle();

    // Ring reset in the middle of window 32, with a write while it lasts that must be ignored
    maker.make(32, probed(plain_style(10, 40, 2, 2)), frames[1], a_records, b_records);
    queue_records(0, a_records, 0, 20);
    queue_records(1, b_records, 0, 20);
    wait_accepted(0, accepted_beats[0] + 30);
    wait_accepted(1, accepted_beats[1] + 30);
    ring_command(RING_RESET);
    ring_write(frames[2]);
    ring_command(RING_RELEASE);
    repeat (4) @(negedge ring_clk);
    wait_config_settled();
    queue_records(0, a_records, 20, a_records.size());
    queue_records(1, b_records, 20, b_records.size());
    queue_trailers(32);
    expect_config(32, frames[1]);
    expect_differs(32, frames[0]);
    send_window(33, probed(plain_style(10, 40, 2, 2)), frames[0]);
    expect_config(33, frames[0]);
    expect_differs(33, frames[1]);
    wait_idle();

    // A write shifted in from the first ring cycle after a reset ends, taken by window 34
    ring_command(RING_RESET);
    repeat (6) ring_command(RING_IDLE);
    ring_command(RING_RELEASE);
    repeat (RESET_STAGES - 1) ring_command(RING_IDLE);
    ring_write(frames[2]);
    wait_config_settled();
    send_window(34, probed(plain_style(10, 40, 2, 2)), frames[2]);
    expect_config(34, frames[2]);
    expect_differs(34, frames[0]);
    wait_idle();

    // Core reset while the ring is held in reset, with no beat taken until the ring answers
    ring_command(RING_RESET);
    repeat (4) @(negedge ring_clk);
    assert_core_reset();

    // We offer the lone trailer only once the reset has taken effect. Its three
    // beats fit in the three edges before that, and then the resync after the
    // release would drop window 36 instead.
    while (core_synced !== 1'b0) begin
      @(negedge clk);
    end
    queue_trailers(34);
    send_window(36, probed(plain_style(10, 40, 2, 2)), frames[0]);
    cycles(16);
    release_core_reset();
    ready_forbidden = 1'b1;
    cycles(500);
    ring_command(RING_RELEASE);
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    @(negedge clk);
    ready_forbidden = 1'b0;
    expect_config(36, frames[0]);
    expect_differs(36, frames[2]);
    wait_idle();
    if (!window_log.exists(36)) begin
      fail("window 36 never came out after the ring answered");
    end
  endtask

  // Core reset alone in each phase, with the sides a window apart, against ring
  // updates, with a trailer on the merged-track port or in its stage, and as
  // pulses of one to three edges
  task automatic test_core_reset(input int seed);
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [383:0] later_a[$];
    logic [383:0] later_b[$];
    logic [39:0] frames[4];
    int count_before;
    time_limit = 60000.0;
    frames[0] = reset_frame();
    frames[1] = ring_frame(800, 12, -131072);
    frames[2] = ring_frame(2400, 14, -400000);
    frames[3] = ring_frame(1200, 11, -70000);
    stalls_for(seed);
    start_run(39);
    send_window(40, probed(plain_style(10, 30, 2, 2)), frames[0]);
    wait_idle();

    // In LOAD, with the rest of window 41 offered from the first cycle after the reset and discarded
    send_window(41, probed(plain_style(10, 30, 2, 2)), frames[0]);
    maker.make(42, probed(plain_style(10, 30, 2, 2)), frames[0], later_a, later_b);
    queue_window(0, later_a, 42);
    queue_window(1, later_b, 42);
    wait_accepted(0, accepted_beats[0] + 18);
    wait_accepted(1, accepted_beats[1] + 18);
    core_reset(12);
    wait_idle();
    if (window_log.exists(41) || !window_log.exists(42)) begin
      fail("reset in LOAD: expected window 42 alone");
    end

    // In PAIR
    send_window(43, probed(plain_style(10, 25, 3, 3)), frames[0]);
    wait_sent(0, 0);
    wait_sent(1, 0);
    cycles(30);
    if (attributed) begin
      fail("test timing: window 43 was draining before the reset");
    end
    core_reset(12);
    queue_trailers(43);
    send_window(44, probed(plain_style(10, 30, 2, 2)), frames[0]);
    wait_idle();
    if (window_log.exists(43) || !window_log.exists(44)) begin
      fail("reset in PAIR: expected window 44 alone");
    end

    // In DRAIN, with mt_ready held low after ten records; window 46 then starts with first set
    send_window(45, probed(plain_style(0, 39, 1, 1)), frames[0]);
    mt_hold_after = 10;
    while (partial.size() < 10) begin
      @(negedge clk);
    end
    cycles(5);
    count_before = dropped_partials;
    core_reset(12);
    mt_hold_after = -1;
    queue_trailers(45);
    send_window(46, probed(plain_style(10, 30, 2, 2)), frames[0]);
    wait_idle();
    if (dropped_partials != count_before + 1 || !window_log.exists(46)) begin
      fail("reset in DRAIN: the cut window 45 was not followed by window 46 with first set");
    end

    // Side B a window ahead, having sent window 47 and begun 48 while side A is halfway through 47
    maker.make(47, probed(plain_style(10, 30, 2, 2)), frames[0], a_records, b_records);
    queue_records(0, a_records, 0, a_records.size() / 2);
    queue_window(1, b_records, 47);
    maker.make(48, probed(plain_style(10, 30, 2, 2)), frames[0], later_a, later_b);
    queue_window(1, later_b, 48);
    count_before = accepted_beats[1];
    wait_accepted(1, count_before + 3 * (b_records.size() + 1));
    wait_sent(0, 0);
    for (int i = 0; i < 40 && accepted_beats[1] == count_before + 3 * (b_records.size() + 1); i++) begin
      @(negedge clk);
    end
    cycles(5);
    $display("side B took %0d beats of window 48 before the reset", accepted_beats[1] - count_before - 3 * (b_records.size() + 1));
    core_reset(12);
    queue_records(0, a_records, a_records.size() / 2, a_records.size());
    queue_record(0, trailer_record(8'd47));
    queue_window(0, later_a, 48);
    send_window(49, probed(plain_style(10, 30, 2, 2)), frames[0]);
    wait_idle();
    if (window_log.exists(47) || window_log.exists(48) || !window_log.exists(49)) begin
      fail("sides a window apart: expected window 49 alone");
    end

    // Core reset after an odd and after an even number of ring updates
    ring_write(frames[1]);
    wait_config_settled();
    if (updates_since_ring_reset % 2 != 1) begin
      fail("test setup: expected an odd number of ring updates");
    end
    core_reset(12);
    queue_trailers(49);
    send_window(50, probed(plain_style(10, 30, 2, 2)), frames[1]);
    expect_config(50, frames[1]);
    expect_differs(50, frames[0]);
    wait_idle();
    ring_write(frames[2]);
    wait_config_settled();
    if (updates_since_ring_reset % 2 != 0) begin
      fail("test setup: expected an even number of ring updates");
    end
    core_reset(12);
    queue_trailers(50);
    send_window(51, probed(plain_style(10, 30, 2, 2)), frames[2]);
    expect_config(51, frames[2]);
    expect_differs(51, frames[0]);
    expect_differs(51, frames[1]);
    wait_idle();

    // Ring update while the core is in reset. Window 52 may take the earlier
    // frame if the core asked for a reload while in reset, since the update
    // then meets a handshake; window 53 must take the new one.
    assert_core_reset();
    ring_write(frames[3]);
    cycles(60);
    release_core_reset();
    queue_trailers(51);
    send_window(52, probed(plain_style(10, 40, 2, 2)), frames[3]);
    send_window(53, probed(plain_style(10, 40, 2, 2)), frames[3]);
    expect_config(53, frames[3]);
    expect_differs(53, frames[2]);
    wait_idle();

    // Trailer of window 54 held on the port until the reset takes effect, and
    // mt_ready high from the first reset cycle on, so the window is cut there
    send_window(54, probed(plain_style(10, 30, 2, 2)), frames[3]);
    mt_hold_trailer = 1'b1;
    wait_trailer_offered();
    count_before = dropped_partials;
    mt_release_stage = RESET_STAGES - 1;
    core_reset(12);
    mt_hold_trailer = 1'b0;
    mt_release_stage = -1;
    queue_trailers(54);
    send_window(55, probed(plain_style(10, 30, 2, 2)), frames[3]);
    wait_idle();
    if (window_log.exists(54) || dropped_partials != count_before + 1 || !window_log.exists(55)) begin
      fail("trailer on the port at the reset: expected window 54 cut and window 55 whole");
    end

    // Trailer of window 56 taken at the last edge before the reset takes effect
    send_window(56, probed(plain_style(10, 30, 2, 2)), frames[3]);
    mt_hold_trailer = 1'b1;
    wait_trailer_offered();
    count_before = dropped_partials;
    mt_release_stage = RESET_STAGES - 2;
    core_reset(12);
    mt_hold_trailer = 1'b0;
    mt_release_stage = -1;
    queue_trailers(56);
    send_window(57, probed(plain_style(10, 30, 2, 2)), frames[3]);
    wait_idle();
    if (!window_log.exists(56) || dropped_partials != count_before || !window_log.exists(57)) begin
      fail("trailer taken just before the reset: expected windows 56 and 57 whole");
    end

    // Window 58 has one side-A segment. Its record waits on the port and its
    // trailer in the port stage behind it when the reset takes effect.
    maker.make(58, probed(plain_style(10, 30, 2, 2)), frames[3], a_records, b_records);
    queue_records(0, a_records, 0, 1);
    queue_record(0, trailer_record(8'd58));
    queue_window(1, b_records, 58);
    mt_hold_after = 0;
    while (mt_valid !== 1'b1) begin
      @(negedge clk);
    end
    cycles(30);
    count_before = dropped_partials;
    mt_release_stage = RESET_STAGES - 1;
    core_reset(12);
    mt_hold_after = -1;
    mt_release_stage = -1;
    queue_trailers(58);
    send_window(59, probed(plain_style(10, 30, 2, 2)), frames[3]);
    wait_idle();
    if (window_log.exists(58) || dropped_partials != count_before || !window_log.exists(59)) begin
      fail("trailer in the port stage at the reset: expected window 59 alone");
    end

    // Pulses of one to three edges while pairs are being issued
    short_core_resets(60);
  endtask

  // Random track at a given angle, drawn from the record stream
  function automatic track_t random_track(int phi);
    track_t track;
    track.y = record_random.range(-20000, 20000);
    track.z = record_random.range(-20000, 20000);
    track.phi = phi;
    track.tan_lambda = record_random.range(-3000, 3000);
    track.q_pt = record_random.range(-1200, 1200);
    return track;
  endfunction

  // Core reset pulses of one, two and three clk edges while pairs are being
  // issued, each followed by a lone trailer a side and a window of ten
  // segments. The abandoned window has 40 segments a side on the same 40
  // tracks, 60 urad apart in bin 20, so its 1,600 pairs take thousands of
  // cycles. A pulse catches a pair in delivery only if a side-B read starts
  // just before it. Reads come every other cycle in bursts, once per tile slot,
  // with gaps of up to 7 cycles, so each length is applied at two pairs of
  // consecutive offsets 12 cycles apart, and one pair lands inside a burst
  // whatever the phase.
  task automatic short_core_resets(input int first);
    int offsets[4] = '{200, 201, 212, 213};
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [39:0] frame;
    track_t track;
    segment_t segment;
    int width;
    int number;
    frame = reset_frame();
    width = 1 << RESET_BIN_SHIFT;
    number = first;
    for (int edges = 1; edges <= 3; edges++) begin
      foreach (offsets[i]) begin
        a_records.delete();
        b_records.delete();
        for (int k = 0; k < 40; k++) begin
          track = random_track(RESET_PHI_LO + 20 * width + 2000 + 60 * k);
          segment = maker.new_segment(1'b0, track);
          a_records.push_back(segment_record(raw_params(1'b0, track), number[7:0], 16'(k), segment.cov));
          segment = maker.new_segment(1'b1, track);
          b_records.push_back(segment_record(raw_params(1'b1, track), number[7:0], 16'(k), segment.cov));
        end
        queue_window(0, a_records, number);
        queue_window(1, b_records, number);
        wait_sent(0, 0);
        wait_sent(1, 0);
        cycles(offsets[i]);
        if (attributed || expected.size() != 1) begin
          fail($sformatf("test timing: window %0d was not pairing at the reset", number));
        end

        // rst_n low at exactly this many rising edges
        $display("%0.3f ns: core reset of %0d edges, %0d cycles after the trailers of window %0d", $realtime, edges,
                 offsets[i], number);
        assert_core_reset();
        cycles(edges - 1);
        release_core_reset();
        cycles(10);
        queue_trailers(number);
        send_window(number + 1, plain_style(10, 14, 2, 2), frame);
        wait_idle();
        if (window_log.exists(number) || !window_log.exists(number + 1)) begin
          fail($sformatf("reset of %0d edges in PAIR: expected window %0d alone", edges, number + 1));
        end
        number += 2;
      end
    end
  endtask

  task automatic test_short_reset();
    time_limit = 60000.0;
    start_run(69);
    short_core_resets(70);
  endtask

  // Arithmetic corners under the highest gate: first pivots at the floor, one
  // above it and wherever the Newton step of the reciprocal rounds near a tie,
  // and residuals that saturate at either end of the range. Each pair goes out
  // as two side-A and eight side-B copies in a bin of its own, with two empty
  // bins between groups, so that its sixteen copies spread over the tiles and
  // meet no other group.
  task automatic test_corners();
    segment_t a_group[$];
    segment_t b_group[$];
    segment_t a;
    segment_t b;
    int pivots[$];
    int parameters[4] = '{0, 1, 3, 4};
    logic [39:0] frame;
    int width;
    int number;
    time_limit = 60000.0;
    frame = ring_frame(65535, RESET_BIN_SHIFT, RESET_PHI_LO);
    width = 1 << RESET_BIN_SHIFT;
    start_run(59);
    ring_write(frame);
    wait_config_settled();

    // Saturated residuals, ahead of the pivots so that every window also holds
    // pairs under the gate. The angle cannot take part, because a pair shares a bin.
    foreach (parameters[i]) begin
      for (int low = 0; low < 2; low++) begin
        maker.saturated_pair(parameters[i], low == 1, 0, a, b);
        a_group.push_back(a);
        b_group.push_back(b);
      end
    end

    // Pivot groups, 32 at the floor and then the ties, which start at 33, the lowest pivot above it
    newton_ties(60000, pivots);
    pivots.push_front(32);
    foreach (pivots[i]) begin
      if (!maker.pivot_pair(pivots[i], 0, a, b)) begin
        fail($sformatf("test setup: no pair found with a first pivot of %0d", pivots[i]));
        continue;
      end
      a_group.push_back(a);
      b_group.push_back(b);
    end
    $display("corners: %0d first pivots from %0d to %0d", pivots.size(), pivots[0], pivots[$]);

    // 21 groups a window, in bins 1, 4, ... 61
    number = 60;
    for (int first = 0; first < a_group.size(); first += 21) begin
      logic [383:0] a_records[$];
      logic [383:0] b_records[$];
      for (int k = first; k < first + 21 && k < a_group.size(); k++) begin
        a = a_group[k];
        b = b_group[k];
        a.track.phi = RESET_PHI_LO + (1 + 3 * (k - first)) * width + width / 2;
        b.track.phi = a.track.phi;
        repeat (2) a_records.push_back(segment_record(raw_params(1'b0, a.track), number[7:0], 16'(k), a.cov));
        repeat (8) b_records.push_back(segment_record(raw_params(1'b1, b.track), number[7:0], 16'(k), b.cov));
      end
      queue_window(0, a_records, number);
      queue_window(1, b_records, number);
      expect_config(number, frame);
      expect_differs(number, reset_frame());
      number++;
    end
    wait_idle();
    if (checked_windows != number - 60) begin
      fail($sformatf("corners: %0d of %0d windows checked", checked_windows, number - 60));
    end
  endtask

  // One side fills its store and drops segments for being full before the
  // other side sends its first beat, so that the first pair is read only after
  // the drops. Side A goes first in window 80, side B in window 81.
  task automatic test_full_store();
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    logic [39:0] frame;
    style_t style;
    time_limit = 60000.0;
    frame = reset_frame();
    start_run(79);
    for (int full = 0; full < 2; full++) begin
      int number;
      logic [127:0] trailer;
      number = 80 + full;
      style = plain_style(0, 63, full == 0 ? 4 : 1, full == 0 ? 1 : 4);
      style.extra_a = full == 0 ? 12 : 0;
      style.extra_b = full == 1 ? 12 : 0;
      maker.make(number, style, frame, a_records, b_records);
      queue_window(full, full == 0 ? a_records : b_records, number);
      wait_sent(full, 0);
      cycles(20);
      queue_window(1 - full, full == 0 ? b_records : a_records, number);
      wait_idle();
      if (!window_log.exists(number)) begin
        fail($sformatf("full store: window %0d missing", number));
        continue;
      end
      trailer = window_log[number].trailer;
      if ((full == 0 ? trailer[16:8] : trailer[25:17]) != 256 || (full == 0 ? trailer[35:26] : trailer[45:36]) != 12) begin
        fail($sformatf("test setup: window %0d should store 256 and drop 12 on side %s", number, full == 0 ? "A" : "B"));
      end
    end

    high_bins(82);
  endtask

  // Pair of records in the middle of a bin
  function automatic void close_pair(input int bin, input int number, input int identifier, output logic [383:0] pair[2]);
    track_t track;
    segment_t segment;
    int width;
    width = 1 << RESET_BIN_SHIFT;
    track = random_track(RESET_PHI_LO + bin * width + width / 2);
    for (int side = 0; side < 2; side++) begin
      segment = maker.new_segment(side == 1, side == 0 ? track : maker.jitter(track, 120, 120));
      pair[side] = segment_record(raw_params(side == 1, segment.track), number[7:0], 16'(identifier + 3 * side),
                                  segment.cov);
    end
  endfunction

  // Bin above the highest raw bin
  // Only a segment that the step carries up over the edge of the highest raw
  // bin lands in bin max_raw + 1. The feeder writes that bin's list to the
  // bin index from its top live slot, at the trailer or when a later raw bin
  // lies three or more bins higher. Each window has one such crossing on one
  // side, either last or followed by a pair four bins up, and its partner on
  // the other side, so a lost or misplaced index entry changes the merged
  // records. The entries go to bins 7, 34 and 59, which differ in bit 0 and
  // in bits 5 to 1.
  task automatic high_bins(input int first);
    int low_bins[3] = '{6, 33, 58};
    logic [383:0] records[2][$];
    logic [383:0] pair[2];
    segment_t crossing;
    segment_t partner;
    track_t track;
    int width;
    int number;
    width = 1 << RESET_BIN_SHIFT;
    number = first;
    foreach (low_bins[i]) begin
      for (int side = 0; side < 2; side++) begin
        for (int followed = 0; followed < 2; followed++) begin
          int boundary;
          boundary = RESET_PHI_LO + (low_bins[i] + 1) * width;
          records[0].delete();
          records[1].delete();

          // Plain pair in the bin below
          close_pair(low_bins[i], number, 0, pair);
          records[0].push_back(pair[0]);
          records[1].push_back(pair[1]);

          // Crossing, raw bin low_bins[i] and bin low_bins[i] + 1 on its own side
          track = random_track(boundary + 600);
          track.q_pt = q_for_turn(side == 1, 900);
          crossing = maker.new_segment(side == 1, track);
          partner = maker.new_segment(side == 0, maker.jitter(track, 120, 120));
          if ((raw_angle(side == 1, track) - RESET_PHI_LO) / width != low_bins[i]
              || (raw_angle(side == 0, partner.track) - RESET_PHI_LO) / width != low_bins[i] + 1) begin
            fail($sformatf("test setup: window %0d crossing misses its bins", number));
          end
          if (maker.chi_of(side == 0 ? crossing : partner, side == 0 ? partner : crossing, RESET_GATE) >= RESET_GATE) begin
            fail($sformatf("test setup: window %0d crossing pair fails the gate", number));
          end
          records[side].push_back(segment_record(raw_params(side == 1, crossing.track), number[7:0], 16'(1), crossing.cov));
          records[1 - side].push_back(segment_record(raw_params(side == 0, partner.track), number[7:0], 16'(4),
                                                     partner.cov));

          // Pair four bins up, which shifts every live bin out at once
          if (followed == 1) begin
            close_pair(low_bins[i] + 4, number, 2, pair);
            records[0].push_back(pair[0]);
            records[1].push_back(pair[1]);
          end

          queue_window(0, records[0], number);
          queue_window(1, records[1], number);
          number++;
        end
      end
    end
    wait_idle();
    for (int n = first; n < number; n++) begin
      if (!window_log.exists(n)) begin
        fail($sformatf("high bins: window %0d missing", n));
      end
    end
  endtask

  task automatic test_high_bins();
    time_limit = 60000.0;
    start_run(139);
    high_bins(140);
  endtask

  // Two lone pairs some cycles apart reach idle tiles, which start them at
  // once, and a burst of 40 pairs follows, which keeps every tile supplied. The
  // gap sets the phase of the second tile's slots against the first's, so over
  // gaps of 0 to 27 cycles the two tiles release their input registers at
  // many offsets from each other, and each is loaded again right after its
  // release. Each window starts with every tile empty, once the previous
  // window has come out.
  //
  // Side A sends a segment in each of bins 10 to 13 and 15, side B one in bin
  // 10 and 40 in bin 15. The pair generator takes a side-A bin once a side-A
  // segment two bins higher has arrived, so the segments of bins 12 and 13
  // release the lone pairs of bins 10 and 11, which share the side-B segment,
  // and have no partner themselves.
  task automatic test_reload();
    int segment_bins[5] = '{10, 11, 12, 13, 15};
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    segment_t segment;
    track_t track;
    logic [39:0] frame;
    int width;
    int queued;
    time_limit = 60000.0;
    frame = reset_frame();
    width = 1 << RESET_BIN_SHIFT;
    start_run(89);
    for (int gap = 0; gap < 28; gap++) begin
      int number;
      number = 90 + gap;
      a_records.delete();
      b_records.delete();
      foreach (segment_bins[i]) begin
        track = random_track(RESET_PHI_LO + segment_bins[i] * width + width / 2);
        segment = maker.new_segment(1'b0, track);
        a_records.push_back(segment_record(raw_params(1'b0, segment.track), number[7:0], 16'(i), segment.cov));
        if (segment_bins[i] == 10 || segment_bins[i] == 15) begin
          repeat (segment_bins[i] == 15 ? 40 : 1) begin
            segment = maker.new_segment(1'b1, maker.jitter(track, 150, 150));
            b_records.push_back(segment_record(raw_params(1'b1, segment.track), number[7:0], 16'(i), segment.cov));
          end
        end
      end

      // Side B whole and the side-A segments of bins 10 and 11 first
      queue_window(1, b_records, number);
      queue_records(0, a_records, 0, 2);
      wait_sent(0, 0);
      wait_sent(1, 0);
      wait_checked(gap);
      cycles(4);

      // Bin 12 releases the first lone pair, bin 13 the second one gap cycles later
      queued = accepted_beats[0];
      queue_record(0, a_records[2]);
      wait_accepted(0, queued + 3);
      cycles(gap);
      queue_records(0, a_records, 3, 2);
      queue_record(0, trailer_record(number[7:0]));
    end
    wait_idle();
    if (checked_windows != 28) begin
      fail($sformatf("reload: %0d of 28 windows checked", checked_windows));
    end

    lone_pairs(118);
  endtask

  // Lone results at each step of the collector's search
  // A burst of n pairs goes to tiles 0 to n - 1, so the lone pair that
  // follows (tile 0) is the only request at step 9 - n after the last tile
  // served. A step that misses it leaves the window stalled, since no other
  // result comes to move the search on. The bin-12 segment has no partner and
  // releases the burst, and the trailer releases the lone pair.
  task automatic lone_pairs(input int first);
    int segment_bins[3] = '{10, 12, 20};
    logic [383:0] a_records[$];
    logic [383:0] b_records[$];
    segment_t segment;
    track_t track;
    int width;
    int queued;
    width = 1 << RESET_BIN_SHIFT;
    for (int burst = 1; burst <= 8; burst++) begin
      int number;
      number = first + burst - 1;
      a_records.delete();
      b_records.delete();
      foreach (segment_bins[i]) begin
        track = random_track(RESET_PHI_LO + segment_bins[i] * width + width / 2);
        segment = maker.new_segment(1'b0, track);
        a_records.push_back(segment_record(raw_params(1'b0, segment.track), number[7:0], 16'(i), segment.cov));
        if (segment_bins[i] != 12) begin
          repeat (segment_bins[i] == 10 ? burst : 1) begin
            segment = maker.new_segment(1'b1, maker.jitter(track, 150, 150));
            b_records.push_back(segment_record(raw_params(1'b1, segment.track), number[7:0], 16'(i), segment.cov));
          end
        end
      end

      // Burst, then the lone pair once every tile is done
      queued = accepted_beats[0];
      queue_window(1, b_records, number);
      queue_records(0, a_records, 0, 2);
      wait_accepted(0, queued + 6);

      // A tile gives its result 121 cycles after the pair arrives
      cycles(250);
      queue_records(0, a_records, 2, 1);
      queue_record(0, trailer_record(number[7:0]));
      wait_idle();
      if (!window_log.exists(number)) begin
        fail($sformatf("lone pair after a burst of %0d: window %0d missing", burst, number));
      end
    end
  endtask

  task automatic test_lone_pairs();
    time_limit = 60000.0;
    start_run(129);
    lone_pairs(130);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    record_random.reseed(seed);
    stall_random.reseed(seed + 1000);
    $display("test %s seed %0d, clk %0.4f ns, ring_clk %0.1f ns", test, seed, clk_period, RING_PERIOD_NS);
    case (test)
      "workload": test_workload();
      "stalls": test_stalls(seed);
      "ring": test_ring(seed);
      "ring_reset": test_ring_reset(seed);
      "core_reset": test_core_reset(seed);
      "short_reset": test_short_reset();
      "corners": test_corners();
      "full_store": test_full_store();
      "reload": test_reload();
      "lone_pairs": test_lone_pairs();
      "high_bins": test_high_bins();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
