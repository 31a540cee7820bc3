// Self-checking top-level testbench of dstx_top
module dstx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dstx_tb_pkg::*;

  // Alignment recorded in the interface specification (-1 searches)
  localparam int ALIGNMENT = 29;
  localparam int LATENCY = 24;
  localparam int MAX_LATENCY = 32;

  // ser_data reads 0 from the 6th edge that samples the core reset asserted
  localparam int RESET_GRACE = 5;

  // Synchronizer stages that test_mode bypasses
  localparam int CORE_SYNC_STAGES = 3;
  localparam int RING_SYNC_STAGES = 2;

  // Bounds the bench assumes for the DFE input path and the staging FIFO
  localparam int PIPE_MAX = 16;
  localparam int FIFO_WORDS = 20;

  // Ring length from the segment tables (eight 104-bit tiles and 82 top bits)
  localparam int TILE_BITS = 104;
  localparam int TOP_BITS = 82;
  localparam int TOP_BASE = 8 * TILE_BITS;
  localparam int RING_BITS = TOP_BASE + TOP_BITS;
  localparam int OBS_SIZE = 4096;
  localparam int MAX_EVENTS = 128;
  localparam int MAX_RUNS = 32;
  localparam int POOL_WORDS = 65536;
  localparam int MAX_HYPOTHESES = 256;
  localparam int UNSET = -1;
  localparam int HANDSHAKE_CYCLES = 100;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_sdi;
  logic         ring_sdo;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_capture;
  logic         scan_en;
  logic         test_mode;
  logic [28:0]  scan_in;
  logic [28:0]  scan_out;
  logic [127:0] dfe_data;
  logic [11:0]  dfe_tag;
  logic [3:0]   dfe_valid;
  logic [31:0]  ser_data;

  // Every variable shared between processes is set by its declaration, never
  // by the run's own process, because Verilator's dataflow optimization can
  // otherwise carry a constant across the run's waits.

  // Time base and verdict
  real   core_period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  string test_name;
  int    errors = 0;
  int    printed = 0;
  int    max_printed = 40;
  int    cyc = 0;
  int    ring_edges = 0;
  int    ring_edge_cycle = 0;
  logic  core_rst_sampled = 1'b0;
  bit    finished = 1'b0;

  // Words sent by the DFE, per chain and run
  int          run_count = 0;
  int          run_strobe_lo [MAX_RUNS];
  int          run_strobe_hi [MAX_RUNS];
  int          run_edge [MAX_RUNS];
  int          run_delay [MAX_RUNS][8];
  int          run_base [8][MAX_RUNS];
  int          pool_fill [8] = '{default: 0};
  int unsigned word_data [8][POOL_WORDS];
  int          word_send [8][POOL_WORDS];
  int          word_commit_lo [8][POOL_WORDS];
  int          word_commit_hi [8][POOL_WORDS];
  bit          word_dropped [8][POOL_WORDS];
  int          word_count [8][MAX_RUNS];
  int          verified [8][MAX_RUNS];
  int unsigned sram_word [8][256];
  bit          sram_valid [8][256];

  // Ring updates of the current core reset epoch
  int           event_count = 0;
  int           event_cycle [MAX_EVENTS];
  int           event_apply_lo [MAX_EVENTS];
  int           event_apply_hi [MAX_EVENTS];
  bit           event_may_skip [MAX_EVENTS];
  top_config_t  event_top [MAX_EVENTS];
  tile_config_t event_tile [MAX_EVENTS][8];
  int           event_run [MAX_EVENTS];
  bit           event_change [MAX_EVENTS * 2][8];
  int           event_frame_lo [MAX_EVENTS * 2];
  int           event_frame_hi [MAX_EVENTS * 2];
  bit           event_framed [MAX_EVENTS * 2];
  top_config_t  latest_top;
  tile_config_t latest_tile [8];
  int           active_run = -1;

  // Updates that the next epoch must or may apply after its release
  int           pending_count = 0;
  int           pending_origin_age = 0;
  top_config_t  pending_top [8];
  tile_config_t pending_tile [8][8];
  bit           pending_may_skip [8];
  int           pending_run [8];

  // Frame 0 and the coefficient boundary, in cycles after the release
  int t0_lo = -1000000;
  int t0_hi = 1000000;
  int boundary_lo = -1000000;
  int boundary_hi = 1000000;
  int first_alignment = -1;

  // Core reset epoch and the recorded output
  bit             epoch_live = 1'b0;
  int             release_cycle = 0;
  int             assert_cycle = 0;
  int             alignment = -1;
  int             next_frame = 0;
  int             epoch_number = 0;
  int             reset_lag_max = 0;
  int             reset_lag_test = 0;
  int             epoch_bypass = 0;
  int             assert_bypass = 0;
  bit             tail_pending = 1'b0;
  bit             test_alignment_shown = 1'b0;
  logic [15:0]    frame_mask = 16'hffff;
  logic [31:0]    obs [OBS_SIZE];
  bit             chain_failed [8] = '{default: 1'b0};
  bit             check_enable = 1'b0;
  dstx_hypothesis hypotheses [8][$];
  int             most_hypotheses = 1;

  // Overload flags of the model and the frame at which they last moved
  logic [1:0] model_overload [8] = '{default: 2'b00};
  int         model_overload_frame [8] = '{default: 0};

  // Ring model
  logic [RING_BITS-1:0] ring_bits;
  int                   ring_shift_edges = 0;
  top_config_t          shadow_top;
  tile_config_t         shadow_tile [8];
  int                   last_update_edge = -1000;
  int                   ring_ready_edge = 1000000;
  bit                   ring_rst_high = 1'b0;
  int                   last_run_id = -1;
  int                   updates_taken = 0;
  int                   updates_ignored = 0;
  bit                   capture_flags_clear = 1'b0;
  logic [7:0]           read_overflow;
  logic [7:0]           read_underflow;
  logic [7:0]           read_overload_i;
  logic [7:0]           read_overload_q;
  int                   capture_frame;
  int                   capture_epoch;
  logic [1:0]           capture_overload [8];
  int                   capture_overload_frame [8];

  // DFE driver
  int  dfe_run = -1;
  int  dfe_next [8] = '{default: 0};
  int  dfe_limit [8] = '{default: 0};
  int  dfe_from [8] = '{default: 0};
  int  dfe_until [8] = '{default: 0};
  int  dfe_burst_end [8] = '{default: 0};
  bit  dfe_three_of_four [8] = '{default: 1'b0};
  int  dfe_repeat_cycle [8] = '{default: -1};
  int  dfe_repeat_words [8] = '{default: 0};
  bit  dfe_blocks = 1'b0;
  bit  dfe_random = 1'b0;
  int  bucket [8] = '{default: 0};
  bit  bursting [8] = '{default: 1'b0};
  int  burst_fill [8] = '{default: 4 * 48};
  logic [7:0] dfe_block_mask = 8'hff;
  logic [7:0] dfe_contract_mask = 8'hff;
  int  dfe_block_start = 0;
  int  dfe_block_stop = 0;
  int  dfe_block_length = 64;
  int  dfe_block_period = 256;
  bit  dfe_contract = 1'b1;
  int  dfe_rotate = 0;
  int  dfe_words = 0;
  int  dfe_discarded = 0;
  bit  dfe_restart = 1'b0;
  int  dfe_restart_run = -1;
  bit  dfe_armed = 1'b0;
  bit  dfe_arm_blocks = 1'b0;
  bit  dfe_arm_vectors = 1'b0;
  int  dfe_arm_offset = 6;
  int  dfe_arm_from [8] = '{default: 0};
  int  dfe_arm_until [8] = '{default: 0};
  real tone_amplitude = 12000.0;
  int  dfe_pattern [8] = '{default: 0};
  int  commit_tail [8][3];

  // Vectors of the reference model
  logic [31:0]  workload_input [8][320];
  logic [7:0]   workload_delay [8];
  int           workload_lines [8];
  logic [4:0]   workload_expected [8][2048];
  bit           workload_vectors = 1'b0;
  int           workload_run = -1;
  int           vector_mismatches = 0;
  tile_config_t coef_update_set;
  logic [31:0]  coef_update_input [160];
  logic [31:0]  overload_input [216];

  // Design
  dstx_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dfe_data     (dfe_data),
    .dfe_tag      (dfe_tag),
    .dfe_valid    (dfe_valid),
    .ser_data     (ser_data)
  );

  // Clocks

  initial begin
    core_clk = 1'b0;
    core_period_ns = 1.01725;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring's edges fall on even picoseconds and the core's on odd ones, so
  // the two never coincide.
  initial begin
    ring_clk = 1'b0;
    ring_period_ns = 20.0;
    ring_phase_ns = 3.33;
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // Bookkeeping shared by the checker and the drivers
  
  function automatic void fail(string text);
    errors++;
    if (printed < max_printed) begin
      printed++;
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic int floor_div(int value, int divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return -floor_div(-value, divisor);
  endfunction

  function automatic string mode_text(int bypass);
    if (bypass > 0) begin
      return " in test mode";
    end
    return "";
  endfunction

  function automatic string tail_text(logic [15:0] mask);
    if (mask != 16'hffff) begin
      return ", compared up to the core reset";
    end
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Words sent by the DFE, per chain and run

  // SRAM content left by a run that has stopped. A word whose commit may fall
  // after the stop is unknown.
  function automatic void fold_run(int run, int stop_lo, int stop_hi);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < word_count[k][run]; i++) begin
        if (word_dropped[k][run_base[k][run] + i]) begin
          continue;
        end
        if (word_commit_hi[k][run_base[k][run] + i] < stop_lo) begin
          sram_word[k][i % 256] = word_data[k][run_base[k][run] + i];
          sram_valid[k][i % 256] = 1'b1;
        end else if (word_commit_lo[k][run_base[k][run] + i] <= stop_hi + PIPE_MAX) begin
          sram_valid[k][i % 256] = 1'b0;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ring updates as the core will see them, for the current core reset epoch

  // Updates that the next epoch must or may apply after its release

  // Where frame 0 lies, from the events resolved so far (cycles after release)

  function automatic void add_event(int edge_cycle, int apply_lo, int apply_hi, bit may_skip, top_config_t top,
                                    tile_config_t tiles [8], int run);
    int           e;
    bit           surely_applied;
    top_config_t  before_top;
    tile_config_t before_tile;
    if (event_count >= MAX_EVENTS) begin
      fail("bench: too many ring updates in one epoch");
      return;
    end
    e = event_count;
    event_cycle[e] = edge_cycle;
    event_apply_lo[e] = apply_lo;
    event_apply_hi[e] = apply_hi;
    event_may_skip[e] = may_skip;
    event_top[e] = top;
    event_run[e] = run;
    if (latest_top.run && !top.run && active_run >= 0) begin
      fold_run(active_run, edge_cycle + 5, edge_cycle + 8);
    end
    active_run = top.run ? run : -1;
    // An update changes a chain if it differs from any configuration that may
    // be in force before it: the latest update surely applied, and every
    // later one that may have been skipped.
    for (int k = 0; k < 8; k++) begin
      event_tile[e][k] = tiles[k];
      event_change[2 * e][k] = 1'b0;
      event_change[2 * e + 1][k] = 1'b0;
      surely_applied = 1'b0;
      for (int earlier = e - 1; earlier >= -1 && !surely_applied; earlier--) begin
        before_top = (earlier >= 0) ? event_top[earlier] : top_default();
        before_tile = (earlier >= 0) ? event_tile[earlier][k] : tile_default();
        surely_applied = (earlier < 0) || !event_may_skip[earlier];
        if (top.run != before_top.run || top.delay[k] != before_top.delay[k]
            || top.chain_enable[k] != before_top.chain_enable[k]) begin
          event_change[2 * e][k] = 1'b1;
        end
        if (tiles[k] != before_tile) begin
          event_change[2 * e + 1][k] = 1'b1;
        end
      end
      latest_tile[k] = tiles[k];
    end
    event_framed[2 * e] = 1'b0;
    event_framed[2 * e + 1] = 1'b0;
    latest_top = top;
    event_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset epochs and the recorded output

  function automatic void open_epoch();
    dstx_hypothesis fresh;
    epoch_live = 1'b1;
    alignment = -1;
    next_frame = 0;
    event_count = 0;
    latest_top = top_default();
    for (int k = 0; k < 8; k++) begin
      latest_tile[k] = tile_default();
      chain_failed[k] = 1'b0;
      hypotheses[k].delete();
      fresh = new();
      hypotheses[k].push_back(fresh);
    end
    active_run = -1;
    for (int k = 0; k < 8; k++) begin
      model_overload[k] = 2'b00;
      model_overload_frame[k] = 0;
    end
    for (int p = 0; p < pending_count; p++) begin
      if (pending_run[p] >= 0) begin
        run_edge[pending_run[p]] = release_cycle;
        run_strobe_lo[pending_run[p]] = release_cycle + 2;
        run_strobe_hi[pending_run[p]] = release_cycle + 30;
      end
      add_event(release_cycle, release_cycle, release_cycle + 24, pending_may_skip[p], pending_top[p], pending_tile[p],
                pending_run[p]);
    end
    pending_count = 0;
  endfunction

  // Window of candidate frames for a buffer (even) or tile (odd) sub-event
  function automatic void frame_window(int sub);
    int e;
    int start_lo;
    int start_hi;
    int origin;
    e = sub / 2;
    origin = release_cycle + alignment;
    start_lo = origin - ((LATENCY >= 0) ? LATENCY : MAX_LATENCY);
    start_hi = (LATENCY >= 0) ? start_lo : origin;

    // once earlier updates have placed frame 0 or the tile's boundary, the
    // window holds only the candidates that fit them
    if (sub % 2 == 0) begin
      if (t0_lo <= t0_hi && t0_hi - t0_lo < MAX_LATENCY) begin
        start_lo = release_cycle + t0_lo;
        start_hi = release_cycle + t0_hi;
      end
      event_frame_lo[sub] = ceil_div(event_apply_lo[e] + 2 - start_hi, 4);
      event_frame_hi[sub] = floor_div(event_apply_hi[e] + 6 - start_lo, 4);
    end else begin
      start_hi = origin;
      if (boundary_lo <= boundary_hi && boundary_hi - boundary_lo < MAX_LATENCY) begin
        start_lo = release_cycle + boundary_lo;
        start_hi = release_cycle + boundary_hi;
      end
      event_frame_lo[sub] = ceil_div(event_apply_lo[e] + 1 - start_hi, 4);
      event_frame_hi[sub] = floor_div(event_apply_hi[e] + 4 - start_lo, 4);
    end
    if (event_frame_lo[sub] < 0) begin
      event_frame_lo[sub] = 0;
    end
    if (event_frame_hi[sub] < event_frame_lo[sub]) begin
      event_frame_hi[sub] = event_frame_lo[sub];
    end
    event_framed[sub] = 1'b1;
  endfunction

  // Buffer state reached by a hypothesis at a sub-event's chosen frame
  function automatic void apply_sub(dstx_hypothesis h, int chain, int sub, int frame);
    int e;
    e = sub / 2;
    if (sub % 2 == 1) begin
      h.tile.settings = event_tile[e][chain];
      return;
    end
    if (event_top[e].run && !h.run_on) begin
      h.run_on = 1'b1;
      h.run_id = event_run[e];
      h.run_start = frame;
      h.starved = 1'b0;
      h.caught = 1'b0;
    end else if (!event_top[e].run) begin
      h.run_on = 1'b0;
    end
    h.delay = event_top[e].delay[chain];
    h.chain_enable = event_top[e].chain_enable[chain];
  endfunction

  // Commit state of word r at a read in cycles read_lo..read_hi:
  // 0 surely not committed, 1 surely committed, 2 either
  function automatic int commit_state(int chain, int run, int index, int read_lo, int read_hi);
    if (index >= word_count[chain][run]) begin
      return 0;
    end
    if (word_commit_hi[chain][run_base[chain][run] + index] < read_lo) begin
      return 1;
    end
    if (word_commit_lo[chain][run_base[chain][run] + index] > read_hi) begin
      return 0;
    end
    return 2;
  endfunction

  function automatic logic [31:0] stored_word(int chain, int run, int index);
    if (!word_dropped[chain][run_base[chain][run] + index]) begin
      return word_data[chain][run_base[chain][run] + index];
    end
    for (int older = index - 256; older >= 0; older -= 256) begin
      if (!word_dropped[chain][run_base[chain][run] + older]) begin
        return word_data[chain][run_base[chain][run] + older];
      end
    end
    if (!sram_valid[chain][index % 256]) begin
      fail($sformatf("bench: chain %0d reads a dropped word over an unknown SRAM word at %0d", chain, index % 256));
      return '0;
    end
    return sram_word[chain][index % 256];
  endfunction

  // The sample a hypothesis feeds its tile in this frame. read is the index
  // read, or -1. ambiguous is set when the commit state of the word is open.
  function automatic logic [31:0] feed_sample(dstx_hypothesis h, int chain, int frame, output int read,
                                              output bit ambiguous);
    int strobe;
    int index;
    int read_lo;
    int read_hi;
    int origin;
    int state;
    int starve;
    read = -1;
    ambiguous = 1'b0;
    if (!h.run_on) begin
      return '0;
    end
    strobe = frame - h.run_start;
    index = strobe - PREFILL - h.delay;
    if (index < 0 || !h.chain_enable) begin
      return '0;
    end
    if (h.starved) begin
      return '0;
    end
    origin = release_cycle + alignment + 4 * frame;
    read_lo = run_strobe_lo[h.run_id] + 4 * strobe;
    read_hi = run_strobe_hi[h.run_id] + 4 * strobe;
    if (read_lo < origin - MAX_LATENCY) begin
      read_lo = origin - MAX_LATENCY;
    end
    if (read_hi > origin) begin
      read_hi = origin;
    end
    if (index >= 256) begin
      starve = commit_state(chain, h.run_id, index - 256, read_lo, read_hi);
      if (starve == 2) begin
        fail($sformatf("bench: chain %0d read %0d is at an open starving boundary", chain, index));
      end
      if (starve == 0) begin
        h.starved = 1'b1;
        h.underflow = 1'b1;
        return '0;
      end
    end
    state = commit_state(chain, h.run_id, index, read_lo, read_hi);
    if (state == 2) begin
      ambiguous = 1'b1;
      state = h.caught ? 1 : 0;
    end else begin
      h.caught = 1'b0;
    end
    if (state == 0) begin
      h.underflow = 1'b1;
      return '0;
    end
    read = index;
    return stored_word(chain, h.run_id, index);
  endfunction

  function automatic string nibble_text(logic [15:0] value);
    return $sformatf("%h %h %h %h", value[3:0], value[7:4], value[11:8], value[15:12]);
  endfunction

  // The vector file's lines for a frame counted from strobe 0, once every
  // surviving hypothesis agrees where strobe 0 was
  function automatic void compare_vector(int chain, int strobe, logic [15:0] seen, dstx_hypothesis kept [$]);
    foreach (kept[n]) begin
      if (kept[n].run_start != kept[0].run_start || !kept[n].run_on) begin
        return;
      end
    end
    if (strobe < 0 || 4 * strobe + 3 >= workload_lines[chain]) begin
      return;
    end
    for (int j = 0; j < 4; j++) begin
      if ({1'b0, seen[4 * j +: 4]} !== workload_expected[chain][4 * strobe + j]) begin
        vector_mismatches++;
        fail($sformatf("chain %0d strobe %0d cycle %0d: ser_data lane %h, the vector file %h", chain, strobe, j,
                       seen[4 * j +: 4], workload_expected[chain][4 * strobe + j]));
        return;
      end
    end
  endfunction

  function automatic void check_chain_frame(int chain, int frame, logic [15:0] seen);
    dstx_hypothesis list [$];
    dstx_hypothesis kept [$];
    dstx_hypothesis h;
    dstx_hypothesis copy;
    logic [31:0]    sample;
    int             read;
    int             common_read;
    bit             ambiguous;
    bit             duplicate;
    logic [15:0]    first_expected;
    int             count;

    list = hypotheses[chain];

    // Fork on the sub-events whose window opens here
    for (int sub = 0; sub < 2 * event_count; sub++) begin
      if (!event_framed[sub]) begin
        frame_window(sub);
      end
      if (event_frame_lo[sub] > frame) begin
        continue;
      end
      count = list.size();
      for (int n = 0; n < count; n++) begin
        h = list[n];
        while (h.choice.size() < 2 * event_count) begin
          h.choice.push_back(UNSET);
          h.choice_lo.push_back(UNSET);
          h.choice_hi.push_back(UNSET);
        end
        if (h.choice[sub] != UNSET) begin
          continue;
        end
        if (!event_change[sub][chain]) begin
          h.choice[sub] = NEVER;
          h.choice_lo[sub] = -NEVER;
          h.choice_hi[sub] = NEVER;
          continue;
        end
        h.choice[sub] = (event_frame_lo[sub] > frame) ? event_frame_lo[sub] : frame;
        h.choice_lo[sub] = h.choice[sub];
        h.choice_hi[sub] = h.choice[sub];
        for (int candidate = h.choice[sub] + 1; candidate <= event_frame_hi[sub]; candidate++) begin
          copy = h.clone();
          copy.choice[sub] = candidate;
          copy.choice_lo[sub] = candidate;
          copy.choice_hi[sub] = candidate;
          list.push_back(copy);
        end
        if (event_may_skip[sub / 2]) begin
          copy = h.clone();
          copy.choice[sub] = NEVER;
          copy.choice_lo[sub] = -NEVER;
          copy.choice_hi[sub] = NEVER;
          list.push_back(copy);
        end
      end
    end

    // Open commit states fork into a committed and a missing read
    count = list.size();
    for (int n = 0; n < count; n++) begin
      h = list[n];
      for (int sub = 0; sub < h.choice.size(); sub++) begin
        if (h.choice[sub] == frame) begin
          apply_sub(h, chain, sub, frame);
        end
      end
      if (!h.caught) begin
        copy = h.clone();
        void'(feed_sample(copy, chain, frame, read, ambiguous));
        if (ambiguous) begin
          copy = h.clone();
          copy.caught = 1'b1;
          list.push_back(copy);
        end
      end
    end

    // Step and compare
    common_read = -2;
    first_expected = 'x;
    foreach (list[n]) begin
      h = list[n];
      sample = feed_sample(h, chain, frame, read, ambiguous);
      h.expected = h.tile.step_frame(sample[15:0], sample[31:16]);
      if (n == 0) begin
        first_expected = h.expected;
      end
      if ((h.expected & frame_mask) !== (seen & frame_mask)) begin
        continue;
      end
      duplicate = 1'b0;
      foreach (kept[m]) begin
        if (!duplicate && kept[m].same_future(h, frame)) begin
          duplicate = 1'b1;
          kept[m].absorb(h);
        end
      end
      if (duplicate) begin
        continue;
      end
      kept.push_back(h);
      if (common_read == -2) begin
        common_read = read;
      end else if (common_read != read) begin
        common_read = -1;
      end
    end

    if (kept.size() == 0) begin
      fail($sformatf("chain %0d frame %0d (ser_data cycles %0d..%0d after the core reset release): expected %s, got %s%s",
                     chain, frame, alignment - epoch_bypass + 4 * frame, alignment - epoch_bypass + 4 * frame + 3,
                     nibble_text(first_expected), nibble_text(seen),
                     tail_text(frame_mask)));
      chain_failed[chain] = 1'b1;
      hypotheses[chain] = list;
      return;
    end
    if (kept[0].tile.overload[0] != model_overload[chain][0] || kept[0].tile.overload[1] != model_overload[chain][1]) begin
      model_overload[chain] = {kept[0].tile.overload[1], kept[0].tile.overload[0]};
      model_overload_frame[chain] = frame;
    end
    foreach (kept[n]) begin
      if ({kept[n].tile.overload[1], kept[n].tile.overload[0]} != model_overload[chain]) begin
        model_overload_frame[chain] = frame;
      end
    end
    if (kept.size() > most_hypotheses) begin
      most_hypotheses = kept.size();
    end
    if (kept.size() > MAX_HYPOTHESES) begin
      fail($sformatf("bench: chain %0d holds %0d hypotheses", chain, kept.size()));
      kept = kept[0:MAX_HYPOTHESES - 1];
    end
    if (workload_vectors && kept[0].run_on && kept[0].run_id == workload_run && frame_mask == 16'hffff) begin
      compare_vector(chain, frame - kept[0].run_start, seen, kept);
    end
    if (common_read >= 0 && kept[0].run_on) begin
      if (verified[chain][kept[0].run_id] < common_read + 1) begin
        verified[chain][kept[0].run_id] = common_read + 1;
      end
    end
    hypotheses[chain] = kept;
  endfunction

  function automatic void process_frame(int frame);
    logic [31:0] seen [4];
    logic [15:0] lane;
    for (int j = 0; j < 4; j++) begin
      seen[j] = obs[(release_cycle + alignment + 4 * frame + j) % OBS_SIZE];
    end
    for (int k = 0; k < 8; k++) begin
      if (chain_failed[k]) begin
        continue;
      end
      for (int j = 0; j < 4; j++) begin
        lane[4 * j +: 4] = seen[j][4 * k +: 4];
      end
      check_chain_frame(k, frame, lane);
    end
  endfunction

  // Frames that reach ser_data before the core reset does, the last in part
  function automatic void check_tail(int last);
    while (alignment + 4 * next_frame <= last) begin
      frame_mask = '0;
      for (int j = 0; j < 4; j++) begin
        if (alignment + 4 * next_frame + j <= last) begin
          frame_mask[4 * j +: 4] = 4'hf;
        end
      end
      process_frame(next_frame);
      next_frame++;
    end
    frame_mask = 16'hffff;
  endfunction

  // Resolved boundaries must fit one frame origin across all updates
  function automatic void close_epoch();
    int low;
    int high;
    int chosen_lo;
    int chosen_hi;
    int chain_lo;
    int chain_hi;
    bit seen_any;
    bit chain_any;
    if (!epoch_live || alignment < 0) begin
      epoch_live = 1'b0;
      return;
    end
    for (int sub = 0; sub < 2 * event_count; sub++) begin
      chosen_lo = -NEVER;
      chosen_hi = NEVER;
      seen_any = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (chain_failed[k] || !event_change[sub][k]) begin
          continue;
        end
        chain_lo = NEVER;
        chain_hi = -NEVER;
        chain_any = 1'b0;
        for (int n = 0; n < hypotheses[k].size(); n++) begin
          if (hypotheses[k][n].choice.size() <= sub) begin
            continue;
          end
          if (hypotheses[k][n].choice[sub] == UNSET) begin
            continue;
          end
          chain_any = 1'b1;
          if (hypotheses[k][n].choice_lo[sub] < chain_lo) begin
            chain_lo = hypotheses[k][n].choice_lo[sub];
          end
          if (hypotheses[k][n].choice_hi[sub] > chain_hi) begin
            chain_hi = hypotheses[k][n].choice_hi[sub];
          end
        end
        if (!chain_any || chain_lo == -NEVER || chain_hi == NEVER) begin
          continue;
        end
        if (sub % 2 == 1) begin
          // each tile has its own handshake
          low = event_apply_lo[sub / 2] + 1 - release_cycle - 4 * chain_hi;
          high = event_apply_hi[sub / 2] + 4 - release_cycle - 4 * chain_lo;
          if (low > boundary_lo) begin
            boundary_lo = low;
          end
          if (high < boundary_hi) begin
            boundary_hi = high;
          end
          continue;
        end
        seen_any = 1'b1;
        if (chain_lo > chosen_lo) begin
          chosen_lo = chain_lo;
        end
        if (chain_hi < chosen_hi) begin
          chosen_hi = chain_hi;
        end
      end
      if (sub % 2 == 1 || !seen_any) begin
        continue;
      end
      if (chosen_lo > chosen_hi) begin
        fail($sformatf("chains disagree on the frame at which ring update %0d reached the buffers", sub / 2));
        continue;
      end
      low = event_apply_lo[sub / 2] + 2 - release_cycle - 4 * chosen_hi;
      high = event_apply_hi[sub / 2] + 6 - release_cycle - 4 * chosen_lo;
      if (low > t0_lo) begin
        t0_lo = low;
      end
      if (high < t0_hi) begin
        t0_hi = high;
      end
    end
    // what became of an update pending across the reset that opened this epoch
    if (event_count > 0 && event_cycle[0] == release_cycle && event_change[1][0]) begin
      chain_any = 1'b0;
      seen_any = 1'b0;
      for (int n = 0; n < hypotheses[0].size(); n++) begin
        if (hypotheses[0][n].choice.size() > 1 && hypotheses[0][n].choice[1] != UNSET) begin
          if (hypotheses[0][n].choice_lo[1] == -NEVER || hypotheses[0][n].choice[1] == NEVER) begin
            seen_any = 1'b1;
          end else begin
            chain_any = 1'b1;
          end
        end
      end
      if (chain_any && !seen_any) begin
        $display("PENDING an update %0d cycles before the core reset was applied after it", pending_origin_age);
      end else if (!chain_any) begin
        $display("PENDING an update %0d cycles before the core reset was not applied after it", pending_origin_age);
      end else begin
        $display("PENDING an update %0d cycles before the core reset may or may not have been applied", pending_origin_age);
      end
    end
    if (t0_lo > t0_hi) begin
      fail($sformatf("the buffers' strobe 0 does not follow ring_update by 2 cycles after a 3 to 5 cycle apply (frame 0 at %0d..%0d)",
                     t0_lo, t0_hi));
    end
    if (boundary_lo > boundary_hi) begin
      fail($sformatf("coefficient sets do not change at one sample boundary after the apply cycle (%0d..%0d)",
                     boundary_lo, boundary_hi));
    end
    epoch_live = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock: cycle count, reset epochs, output record and frame checks

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
  end

  always @(posedge core_clk) begin
    core_rst_sampled <= core_rst_n;
  end

  always @(negedge core_clk) begin
    int edge_cycle;
    int since;
    edge_cycle = cyc;
    obs[edge_cycle % OBS_SIZE] = ser_data;
    if (finished) begin
      // no checks after the verdict
    end else

    if (core_rst_sampled !== 1'b1) begin
      // In reset. With test_mode the reset reaches the core registers
      // CORE_SYNC_STAGES edges sooner, so the epoch's times are kept as if a
      // functional reset had been sampled that much earlier.
      if (epoch_live) begin
        assert_bypass = (test_mode === 1'b1) ? CORE_SYNC_STAGES : 0;
        assert_cycle = edge_cycle - assert_bypass;
        tail_pending = (alignment >= 0 && alignment < NEVER);
        close_epoch();
        if (active_run >= 0) begin
          fold_run(active_run, assert_cycle - 1, assert_cycle + 8);
          active_run = -1;
        end
        carry_pending();
      end
      if (tail_pending && edge_cycle >= assert_cycle + RESET_GRACE - 1) begin
        tail_pending = 1'b0;
        check_tail(edge_cycle - release_cycle);
      end
      if (check_enable && edge_cycle >= assert_cycle + RESET_GRACE && ser_data !== '0) begin
        fail($sformatf("ser_data is %h after edge %0d of the core reset%s", ser_data, edge_cycle - assert_cycle - assert_bypass + 1,
                       mode_text(assert_bypass)));
      end
      if (ser_data !== '0 && epoch_number > 0) begin
        if (assert_bypass > 0 && edge_cycle - assert_cycle - assert_bypass + 1 > reset_lag_test) begin
          reset_lag_test = edge_cycle - assert_cycle - assert_bypass + 1;
        end
        if (assert_bypass == 0 && edge_cycle - assert_cycle + 1 > reset_lag_max) begin
          reset_lag_max = edge_cycle - assert_cycle + 1;
        end
      end
    end else begin
      if (!epoch_live) begin
        epoch_bypass = (test_mode === 1'b1) ? CORE_SYNC_STAGES : 0;
        release_cycle = edge_cycle - epoch_bypass;
        tail_pending = 1'b0;
        assert_cycle = NEVER;
        epoch_number++;
        open_epoch();
      end
      since = edge_cycle - release_cycle;
      if (alignment < 0) begin
        if (ser_data !== '0) begin
          alignment = since;
          if (ser_data !== 32'hffff_ffff) begin
            fail($sformatf("ser_data leaves 0 at %h after the core reset, not on all lanes at once", ser_data));
          end
          if (first_alignment < 0 || (epoch_bypass > 0 && !test_alignment_shown)) begin
            $display("ALIGNMENT ser_data shows the model's cycle 0 at %0d cycles after the core reset release%s",
                     alignment - epoch_bypass, mode_text(epoch_bypass));
            test_alignment_shown = test_alignment_shown || epoch_bypass > 0;
          end
          if (first_alignment < 0) begin
            first_alignment = alignment;
          end else if (alignment != first_alignment) begin
            fail($sformatf("ser_data leaves 0 %0d cycles after this release%s, where the first release gives %0d", alignment - epoch_bypass,
                           mode_text(epoch_bypass), first_alignment - epoch_bypass));
          end
          if (ALIGNMENT >= 0 && alignment != ALIGNMENT) begin
            fail($sformatf("ser_data leaves 0 %0d cycles after the release%s, the recorded alignment gives %0d", alignment - epoch_bypass,
                           mode_text(epoch_bypass), ALIGNMENT - epoch_bypass));
          end
        end else if (since > 200) begin
          fail("ser_data stays 0 for 200 cycles after the core reset release");
          alignment = NEVER;
        end
      end
      if (alignment >= 0 && alignment < NEVER) begin
        while (since >= alignment + 4 * next_frame + 3) begin
          process_frame(next_frame);
          next_frame++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration ring

  function automatic logic [RING_BITS-1:0] ring_image(top_config_t top, tile_config_t tiles [8]);
    logic [RING_BITS-1:0] image;
    int                   base;
    image = '0;
    for (int k = 0; k < 8; k++) begin
      base = (7 - k) * TILE_BITS;
      image[base +: 16] = tiles[k].coef_a;
      image[base + 16 +: 16] = tiles[k].coef_b;
      image[base + 32 +: 16] = tiles[k].coef_c;
      image[base + 48 +: 16] = tiles[k].coef_d;
      image[base + 64 +: 18] = tiles[k].offset_i;
      image[base + 82 +: 18] = tiles[k].offset_q;
      image[base + 100] = tiles[k].enable;
      image[base + 101] = tiles[k].status_clear;
    end
    for (int k = 0; k < 8; k++) begin
      image[TOP_BASE + 7 * k +: 7] = top.delay[k];
    end
    image[TOP_BASE + 56 +: 8] = top.chain_enable;
    image[TOP_BASE + 64] = top.run;
    image[TOP_BASE + 65] = top.flag_clear;
    return image;
  endfunction

  function automatic top_config_t image_top(logic [RING_BITS-1:0] image);
    top_config_t top;
    for (int k = 0; k < 8; k++) begin
      top.delay[k] = image[TOP_BASE + 7 * k +: 7];
    end
    top.chain_enable = image[TOP_BASE + 56 +: 8];
    top.run = image[TOP_BASE + 64];
    top.flag_clear = image[TOP_BASE + 65];
    return top;
  endfunction

  function automatic tile_config_t image_tile(logic [RING_BITS-1:0] image, int chain);
    tile_config_t tile;
    int           base;
    base = (7 - chain) * TILE_BITS;
    tile.coef_a = image[base +: 16];
    tile.coef_b = image[base + 16 +: 16];
    tile.coef_c = image[base + 32 +: 16];
    tile.coef_d = image[base + 48 +: 16];
    tile.offset_i = image[base + 64 +: 18];
    tile.offset_q = image[base + 82 +: 18];
    tile.enable = image[base + 100];
    tile.status_clear = image[base + 101];
    return tile;
  endfunction

  function automatic bit status_position(int position);
    if (position >= TOP_BASE) begin
      return (position - TOP_BASE) >= 66;
    end
    return (position % TILE_BITS) >= 102;
  endfunction

  function automatic logic [RING_BITS-1:0] reset_image();
    tile_config_t tiles [8];
    for (int k = 0; k < 8; k++) begin
      tiles[k] = tile_default();
    end
    return ring_image(top_default(), tiles);
  endfunction

  function automatic void ring_model_reset();
    ring_bits = reset_image();
    shadow_top = top_default();
    for (int k = 0; k < 8; k++) begin
      shadow_tile[k] = tile_default();
    end
    last_update_edge = -1000;
  endfunction

  function automatic int new_run(int edge_cycle, top_config_t top);
    int run;
    if (run_count >= MAX_RUNS) begin
      fail("bench: too many runs");
      return -1;
    end
    run = run_count;
    run_count++;
    run_edge[run] = edge_cycle;
    run_strobe_lo[run] = edge_cycle + 6;
    run_strobe_hi[run] = edge_cycle + 11;
    for (int k = 0; k < 8; k++) begin
      run_delay[run][k] = top.delay[k];
      run_base[k][run] = pool_fill[k];
      word_count[k][run] = 0;
      verified[k][run] = 0;
    end
    return run;
  endfunction

  // Updates whose handshake a core reset may have cut are pending after it.
  // One that had started a run starts a new one, with no words yet.
  function automatic void carry_pending();
    int run;
    for (int e = 0; e < event_count; e++) begin
      if (event_cycle[e] < assert_cycle - HANDSHAKE_CYCLES || pending_count >= 8) begin
        continue;
      end
      run = event_top[e].run ? new_run(assert_cycle, event_top[e]) : -1;
      pending_origin_age = assert_cycle - event_cycle[e];
      pending_top[pending_count] = event_top[e];
      pending_tile[pending_count] = event_tile[e];
      pending_run[pending_count] = run;
      pending_may_skip[pending_count] = 1'b1;
      pending_count++;
    end
  endfunction

  // An update the core takes: an event of this epoch, or pending after a core reset
  function automatic void take_update();
    top_config_t previous;
    int          run;
    int          edge_cycle;
    bit          in_reset;
    edge_cycle = cyc;
    in_reset = (core_rst_n !== 1'b1) || !epoch_live;
    if (in_reset) begin
      previous = (pending_count > 0) ? pending_top[pending_count - 1] : top_default();
    end else begin
      previous = latest_top;
    end
    run = -1;
    if (shadow_top.run && !previous.run) begin
      run = new_run(edge_cycle, shadow_top);
      if (run >= 0) begin
        last_run_id = run;
        if (dfe_armed) begin
          dfe_armed = 1'b0;
          dfe_blocks = dfe_arm_blocks;
          dfe_run = run;
          if (dfe_arm_vectors) begin
            workload_run = run;
          end
          for (int k = 0; k < 8; k++) begin
            dfe_next[k] = 0;
          end
          if (dfe_blocks) begin
            dfe_block_start = edge_cycle + dfe_arm_offset;
          end
          for (int k = 0; k < 8; k++) begin
            dfe_from[k] = edge_cycle + dfe_arm_from[k];
            dfe_until[k] = edge_cycle + dfe_arm_until[k];
          end
        end
      end
    end else if (shadow_top.run) begin
      run = last_run_id;
    end else if (previous.run) begin
      dfe_run = -1;
    end
    if (in_reset) begin
      if (pending_count < 8) begin
        pending_top[pending_count] = shadow_top;
        pending_tile[pending_count] = shadow_tile;
        pending_run[pending_count] = run;
        pending_may_skip[pending_count] = (core_rst_n === 1'b1) || (cyc < assert_cycle + 8);
        pending_origin_age = assert_cycle - cyc;
        pending_count++;
      end
    end else begin
      add_event(edge_cycle, edge_cycle + 4, edge_cycle + 5, 1'b0, shadow_top, shadow_tile, run);
    end
  endfunction

  // What a ring edge does, as the interface specification states it
  function automatic void ring_take();
    top_config_t  held_top;
    tile_config_t held_tile [8];
    held_top = shadow_top;
    held_tile = shadow_tile;
    if (ring_update === 1'b1) begin
      if (ring_edges - last_update_edge >= 8) begin
        if ($isunknown(ring_bits) && !$isunknown(ring_image(image_top(ring_bits), shadow_tile))) begin
          fail("bench: ring_update over unknown shift bits");
        end
        shadow_top = image_top(ring_bits);
        for (int k = 0; k < 8; k++) begin
          shadow_tile[k] = image_tile(ring_bits, k);
        end
        last_update_edge = ring_edges;
        updates_taken++;
        take_update();
      end else if (ring_edges - last_update_edge <= 2) begin
        updates_ignored++;
      end else begin
        fail("bench: ring_update inside the handshake's open window");
      end
    end
    if (ring_capture === 1'b1) begin
      ring_bits = ring_image(held_top, held_tile);
      for (int i = 0; i < RING_BITS; i++) begin
        if (status_position(i)) begin
          ring_bits[i] = capture_flags_clear ? 1'b0 : 1'bx;
        end
      end
    end else if (ring_shift === 1'b1) begin
      ring_bits = {ring_sdi, ring_bits[RING_BITS-1:1]};
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    ring_edge_cycle = cyc;
    if (ring_shift === 1'b1 || ring_capture === 1'b1) begin
      ring_shift_edges = ring_shift_edges + 1;
    end
    if (ring_rst_n !== 1'b1) begin
      ring_rst_high = 1'b0;
    end else begin
      if (!ring_rst_high) begin
        ring_rst_high = 1'b1;
        ring_ready_edge = ring_edges + ((test_mode === 1'b1) ? 0 : RING_SYNC_STAGES);
      end
      if (ring_edges >= ring_ready_edge) begin
        ring_take();
      end
    end
  end

  // A ring reset clears the ring side at once. An update whose request it may
  // have cut before the core took it may or may not be applied.
  always @(negedge ring_rst_n) begin
    ring_model_reset();
    for (int e = 0; e < event_count; e++) begin
      if (epoch_live && cyc <= event_cycle[e] + 8) begin
        event_may_skip[e] = 1'b1;
      end
    end
  end

  // The run's process drives the ring right after a falling ring_clk edge.
  // ring_aligned says it stands at one, and only that process sets it.
  bit ring_aligned = 1'b0;

  task automatic ring_align();
    if (!ring_aligned) begin
      @(negedge ring_clk);
      ring_aligned = 1'b1;
    end
  endtask

  task automatic ring_cycle(input bit shift, input bit data, input bit update, input bit capture, output logic sdo);
    ring_align();
    sdo = ring_sdo;
    ring_shift = shift;
    ring_sdi = data;
    ring_update = update;
    ring_capture = capture;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_aligned = 1'b1;
  endtask

  task automatic ring_idle(input int cycles);
    logic sdo;
    for (int i = 0; i < cycles; i++) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, sdo);
    end
  endtask

  // Shift a whole image in, tile 7's bit 0 first, while the old bits come out
  task automatic ring_transfer(input logic [RING_BITS-1:0] image, output logic [RING_BITS-1:0] readback);
    logic sdo;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_cycle(1'b1, image[i], 1'b0, 1'b0, sdo);
      readback[i] = sdo;
    end
  endtask

  task automatic ring_update_now();
    logic sdo;
    while (ring_edges + 1 - last_update_edge < 8 || !ring_rst_high || ring_edges + 1 < ring_ready_edge) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, sdo);
    end
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, sdo);
  endtask

  // Shift only the image's last bits, so the ring's older bits move down by that many
  task automatic ring_write_partial(input logic [RING_BITS-1:0] image, input int bits);
    logic sdo;
    for (int i = RING_BITS - bits; i < RING_BITS; i++) begin
      ring_cycle(1'b1, image[i], 1'b0, 1'b0, sdo);
    end
    ring_update_now();
  endtask

  // A whole write whose outgoing bits must be the ones the bench expects
  task automatic ring_write_checked(input top_config_t top, input tile_config_t tiles [8]);
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] readback;
    ring_align();
    expected = ring_bits;
    ring_transfer(ring_image(top, tiles), readback);
    for (int i = 0; i < RING_BITS; i++) begin
      if (!$isunknown(expected[i]) && readback[i] !== expected[i]) begin
        fail($sformatf("ring bit %0d shifted out as %b, expected %b", i, readback[i], expected[i]));
        break;
      end
    end
    ring_update_now();
  endtask

  task automatic ring_write(input top_config_t top, input tile_config_t tiles [8]);
    logic [RING_BITS-1:0] readback;
    ring_transfer(ring_image(top, tiles), readback);
    ring_update_now();
  endtask

  // Capture, then shift the next image in while the captured bits come out.
  // Config bits must read back as the shadows.
  task automatic ring_read(input logic [RING_BITS-1:0] next_image);
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] readback;
    logic                 sdo;
    int                   wrong;
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1, sdo);
    expected = ring_bits;
    capture_frame = next_frame;
    capture_epoch = epoch_number;
    for (int k = 0; k < 8; k++) begin
      capture_overload[k] = model_overload[k];
      capture_overload_frame[k] = model_overload_frame[k];
    end
    ring_transfer(next_image, readback);
    wrong = -1;
    for (int i = 0; i < RING_BITS; i++) begin
      if (!status_position(i) && readback[i] !== expected[i] && wrong < 0) begin
        wrong = i;
      end
    end
    if (wrong >= 0) begin
      fail($sformatf("ring readback bit %0d (segment %s bit %0d) is %b, the shadow holds %b", wrong,
                     (wrong >= TOP_BASE) ? "top" : $sformatf("tile %0d", 7 - wrong / TILE_BITS),
                     (wrong >= TOP_BASE) ? wrong - TOP_BASE : wrong % TILE_BITS, readback[wrong], expected[wrong]));
    end
    for (int k = 0; k < 8; k++) begin
      read_overflow[k] = readback[TOP_BASE + 66 + k];
      read_underflow[k] = readback[TOP_BASE + 74 + k];
      read_overload_i[k] = readback[(7 - k) * TILE_BITS + 102];
      read_overload_q[k] = readback[(7 - k) * TILE_BITS + 103];
    end
  endtask

  task automatic ring_read_write(input top_config_t top, input tile_config_t tiles [8]);
    ring_read(ring_image(top, tiles));
    ring_update_now();
  endtask

  // Overload flags against the model at the capture, for tiles whose model
  // flags had held still for 40 frames before it and after it
  task automatic expect_model_overload(input string what);
    for (int k = 0; k < 8; k++) begin
      if (capture_epoch != epoch_number || capture_frame - capture_overload_frame[k] < 40
          || model_overload_frame[k] > capture_frame && model_overload_frame[k] - capture_frame < 40) begin
        continue;
      end
      if (read_overload_i[k] !== capture_overload[k][0] || read_overload_q[k] !== capture_overload[k][1]) begin
        fail($sformatf("%s: tile %0d overload flags read %b%b, the model holds %b%b", what, k, read_overload_q[k],
                       read_overload_i[k], capture_overload[k][1], capture_overload[k][0]));
      end
    end
  endtask

  task automatic expect_buffer_flags(input string what, input logic [7:0] overflow, input logic [7:0] underflow);
    if (read_overflow !== overflow || read_underflow !== underflow) begin
      fail($sformatf("%s: overflow flags %b underflow %b, expected %b %b", what, read_overflow, read_underflow,
                     overflow, underflow));
    end
    expect_model_overload(what);
  endtask

  task automatic expect_flags(input string what, input logic [7:0] overflow, input logic [7:0] underflow,
                              input logic [7:0] overload);
    if (read_overflow !== overflow || read_underflow !== underflow || read_overload_i !== overload
        || read_overload_q !== overload) begin
      fail($sformatf("%s: flags overflow %b underflow %b overload_i %b overload_q %b, expected %b %b %b %b", what,
                     read_overflow, read_underflow, read_overload_i, read_overload_q, overflow, underflow, overload,
                     overload));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    ring_aligned = 1'b0;
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
  endtask

  // Release just before (early = 1) or just after the coming rising edge
  task automatic core_reset_release(input bit early);
    ring_aligned = 1'b0;
    @(negedge core_clk);
    if (early) begin
      #(core_period_ns / 2.0 - 0.1);
    end else begin
      #(core_period_ns / 2.0 + 0.1);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles, input bit early);
    core_reset_assert();
    repeat (cycles - 1) begin
      @(negedge core_clk);
    end
    core_reset_release(early);
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    ring_aligned = 1'b0;
  endtask

  task automatic ring_reset_release(input bit early);
    @(negedge ring_clk);
    if (early) begin
      #(ring_period_ns / 2.0 - 0.1);
    end else begin
      #(ring_period_ns / 2.0 + 0.1);
    end
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_aligned = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // DFE bus driver

  // Sample values: a slow tone per chain with a little noise
  function automatic logic [31:0] sample_word(int chain, int run, int index);
    real         phase;
    int          noise_i;
    int          noise_q;
    int unsigned mix;
    logic [15:0] value_i;
    logic [15:0] value_q;
    phase = 6.283185307179586 * 0.0037 * (chain + 1) * (run % 3 + 1) * index + 0.7 * chain + 0.3 * run;
    mix = (index * 32'd2654435761) ^ (chain * 32'd40503) ^ (run * 32'd9973);
    mix = mix ^ (mix >> 13);
    noise_i = int'(mix & 63) - 32;
    noise_q = int'((mix >> 8) & 63) - 32;
    value_i = 16'(int'(tone_amplitude * $cos(phase)) + noise_i);
    value_q = 16'(int'(tone_amplitude * $sin(phase)) + noise_q);
    return {value_q, value_i};
  endfunction

  // A chain sends in its block windows, or in its own window: back to back
  // up to index dfe_burst_end, then one word in four cycles (or three in four)
  function automatic logic [31:0] next_word(int chain, int run, int index);
    if (dfe_pattern[chain] == 1 && index < 320) begin
      return workload_input[chain][index];
    end
    if (dfe_pattern[chain] == 2) begin
      return coef_update_input[index % 160];
    end
    if (dfe_pattern[chain] == 3 && index < 216) begin
      return overload_input[index];
    end
    return sample_word(chain, run, index);
  endfunction

  function automatic bit dfe_wants(int chain, int edge_cycle);
    int position;
    int strobes;
    if (dfe_next[chain] >= dfe_limit[chain]) begin
      return 1'b0;
    end
    if (edge_cycle >= dfe_from[chain] && edge_cycle < dfe_until[chain]) begin
      if (dfe_three_of_four[chain]) begin
        return (edge_cycle - dfe_from[chain]) % 4 != 3;
      end
      if (dfe_next[chain] < dfe_burst_end[chain]) begin
        return 1'b1;
      end
      return edge_cycle - dfe_from[chain] >= dfe_burst_end[chain] + 4 * (dfe_next[chain] - dfe_burst_end[chain] + 1);
    end
    if (!dfe_blocks || !dfe_block_mask[chain] || edge_cycle < dfe_block_start || edge_cycle >= dfe_block_stop) begin
      return 1'b0;
    end
    if (dfe_random) begin
      strobes = (edge_cycle < run_strobe_hi[dfe_run]) ? 0 : (edge_cycle - run_strobe_hi[dfe_run]) / 4 + 1;
      return bursting[chain] && bucket[chain] >= 4 && dfe_next[chain] + 1 - strobes <= PREFILL;
    end
    position = (edge_cycle - dfe_block_start) % dfe_block_period;
    return position >= (chain / 4) * dfe_block_length && position < (chain / 4 + 1) * dfe_block_length;
  endfunction

  // Record a word of a run with the times at which it can be committed, and
  // whether it is dropped: by the 256-ahead rule, or as a further word of its
  // chain in one cycle
  function automatic void log_word(int chain, int run, int edge_cycle, logic [31:0] word, bit same_cycle);
    int index;
    int strobes_lo;
    int strobes_hi;
    int read_lo;
    int read_hi;
    int backlog;
    int accepted;
    int window;
    int lo;
    int hi;
    index = word_count[chain][run];
    if (run_base[chain][run] + index >= POOL_WORDS) begin
      fail("bench: too many words in one run");
      return;
    end
    word_data[chain][run_base[chain][run] + index] = word;
    word_send[chain][run_base[chain][run] + index] = edge_cycle;
    if (index == 0) begin
      for (int j = 0; j < 3; j++) begin
        commit_tail[chain][j] = edge_cycle - 1000;
      end
    end

    // strobes done when the word reaches its buffer
    strobes_lo = (edge_cycle + 1 < run_strobe_hi[run]) ? 0 : floor_div(edge_cycle + 1 - run_strobe_hi[run], 4) + 1;
    strobes_hi = (edge_cycle + PIPE_MAX < run_strobe_lo[run]) ? 0
                 : floor_div(edge_cycle + PIPE_MAX - run_strobe_lo[run], 4) + 1;
    read_lo = strobes_lo - PREFILL - run_delay[run][chain];
    read_hi = strobes_hi - PREFILL - run_delay[run][chain];
    if (read_lo < 0) begin
      read_lo = 0;
    end
    if (read_hi < 0) begin
      read_hi = 0;
    end
    if (same_cycle || index >= read_hi + 256) begin
      word_dropped[chain][run_base[chain][run] + index] = 1'b1;
    end else if (index < read_lo + 256) begin
      word_dropped[chain][run_base[chain][run] + index] = 1'b0;
    end else begin
      fail($sformatf("bench: word %0d of chain %0d is at the open edge of the 256-ahead rule", index, chain));
      word_dropped[chain][run_base[chain][run] + index] = 1'b0;
    end

    // staging FIFO backlog bound
    backlog = 0;
    accepted = 0;
    for (int j = index; j >= 0 && j > index - 96; j--) begin
      if (j != index && word_dropped[chain][run_base[chain][run] + j]) begin
        continue;
      end
      if (j == index && word_dropped[chain][run_base[chain][run] + j]) begin
        break;
      end
      accepted++;
      window = edge_cycle - word_send[chain][run_base[chain][run] + j];
      if (accepted - (3 * window - 3) / 4 > backlog) begin
        backlog = accepted - (3 * window - 3) / 4;
      end
    end
    if (backlog > FIFO_WORDS) begin
      fail($sformatf("bench: word %0d of chain %0d may find the staging FIFO full", index, chain));
    end

    // commit window
    if (word_dropped[chain][run_base[chain][run] + index]) begin
      lo = (index > 0) ? word_commit_lo[chain][run_base[chain][run] + index - 1] : edge_cycle + 1;
      hi = edge_cycle + PIPE_MAX;
      if (index > 0 && word_commit_hi[chain][run_base[chain][run] + index - 1] > hi) begin
        hi = word_commit_hi[chain][run_base[chain][run] + index - 1];
      end
      if (lo < edge_cycle + 1) begin
        lo = edge_cycle + 1;
      end
    end else begin
      lo = edge_cycle + 1;
      if (index > 0 && commit_tail[chain][0] + 1 > lo) begin
        lo = commit_tail[chain][0] + 1;
      end
      if (index > 0 && commit_tail[chain][2] + 4 > lo) begin
        lo = commit_tail[chain][2] + 4;
      end
      hi = edge_cycle + PIPE_MAX + (4 * backlog + 2) / 3 + 2;
      if (index > 0 && word_commit_hi[chain][run_base[chain][run] + index - 1] > hi) begin
        hi = word_commit_hi[chain][run_base[chain][run] + index - 1];
      end
      commit_tail[chain][2] = commit_tail[chain][1];
      commit_tail[chain][1] = commit_tail[chain][0];
      commit_tail[chain][0] = lo;
    end
    word_commit_lo[chain][run_base[chain][run] + index] = lo;
    word_commit_hi[chain][run_base[chain][run] + index] = hi;

    // bus contract
    if (dfe_contract && dfe_contract_mask[chain]) begin
      if (same_cycle) begin
        fail($sformatf("bench: chain %0d gets two words in one cycle", chain));
      end
      if (index == 0 && edge_cycle < run_edge[run] + 6) begin
        fail($sformatf("bench: chain %0d's first word comes %0d cycles after the run's ring edge", chain,
                       edge_cycle - run_edge[run]));
      end
      for (int j = index - 1; j >= 0 && j > index - 400; j--) begin
        if (4 * (index - j + 1) > edge_cycle - word_send[chain][run_base[chain][run] + j] + 1 + 192) begin
          fail($sformatf("bench: chain %0d breaks the n/4 + 48 rule at word %0d", chain, index));
          break;
        end
      end
      if (index + 1 - strobes_lo > PREFILL + 2) begin
        fail($sformatf("bench: chain %0d leads by %0d samples at word %0d", chain, index + 1 - strobes_lo, index));
      end
    end
    word_count[chain][run] = index + 1;
    pool_fill[chain] = run_base[chain][run] + index + 1;
  endfunction

  always @(negedge core_clk) begin
    int          edge_cycle;
    int          chosen [$];
    int          slots [4];
    int          swap;
    int          other;
    int          chain;
    logic [31:0] word;
    logic [7:0]  repeated;
    logic [7:0]  sent;
    edge_cycle = cyc + 1;
    if (dfe_restart) begin
      dfe_restart = 1'b0;
      dfe_run = dfe_restart_run;
      for (int k = 0; k < 8; k++) begin
        dfe_next[k] = 0;
      end
    end
    // Random bursts: each chain earns a quarter word a cycle up to 48 words
    // and spends them in bursts that start at a random fill.
    if (dfe_random && dfe_blocks && edge_cycle >= dfe_block_start) begin
      for (int k = 0; k < 8; k++) begin
        if (bucket[k] < 4 * 48) begin
          bucket[k]++;
        end
        if (!bursting[k] && bucket[k] >= burst_fill[k]) begin
          bursting[k] = 1'b1;
        end
      end
    end
    chosen.delete();

    // Several words of one chain in one cycle, outside the bus contract
    repeated = '0;
    for (int k = 0; k < 8; k++) begin
      if (edge_cycle == dfe_repeat_cycle[k]) begin
        repeated[k] = 1'b1;
        for (int n = 0; n < dfe_repeat_words[k] && chosen.size() < 4; n++) begin
          chosen.push_back(k);
        end
      end
    end

    for (int n = 0; n < 8; n++) begin
      chain = (n + dfe_rotate) % 8;
      if (chosen.size() < 4 && !repeated[chain] && dfe_wants(chain, edge_cycle)) begin
        chosen.push_back(chain);
      end
    end
    if (dfe_random) begin
      foreach (chosen[n]) begin
        bucket[chosen[n]] -= 4;
        if (bucket[chosen[n]] < 4) begin
          bursting[chosen[n]] = 1'b0;
          burst_fill[chosen[n]] = 4 * $urandom_range(48, 4);
        end
      end
    end
    dfe_rotate = (dfe_rotate + 1) % 8;
    for (int s = 0; s < 4; s++) begin
      slots[s] = s;
    end
    for (int s = 3; s > 0; s--) begin
      other = $urandom_range(s, 0);
      swap = slots[s];
      slots[s] = slots[other];
      slots[other] = swap;
    end

    // one chain's words take its slots in sample order
    for (int n = 0; n < chosen.size(); n++) begin
      for (int m = n + 1; m < chosen.size(); m++) begin
        if (chosen[m] == chosen[n] && slots[m] < slots[n]) begin
          swap = slots[m];
          slots[m] = slots[n];
          slots[n] = swap;
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      dfe_valid[slots[s]] = 1'b0;
      dfe_data[32 * slots[s] +: 32] = $urandom;
      dfe_tag[3 * slots[s] +: 3] = 3'($urandom);
    end
    sent = '0;
    foreach (chosen[n]) begin
      chain = chosen[n];
      if (dfe_run >= 0) begin
        word = next_word(chain, dfe_run, dfe_next[chain]);
        log_word(chain, dfe_run, edge_cycle, word, sent[chain]);
      end else begin
        word = $urandom;
        dfe_discarded++;
      end
      dfe_data[32 * slots[n] +: 32] = word;
      dfe_tag[3 * slots[n] +: 3] = 3'(chain);
      dfe_valid[slots[n]] = 1'b1;
      sent[chain] = 1'b1;
      dfe_next[chain]++;
      dfe_words++;
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors of the reference model in tests/cases

  function automatic void load_workload_vectors();
    logic [31:0] samples [320];
    logic [4:0]  lanes [2048];
    logic [7:0]  delays [8];
    $readmemh("tests/cases/workload_delays.hex", delays);
    for (int k = 0; k < 8; k++) begin
      workload_delay[k] = delays[k];
      for (int i = 0; i < 2048; i++) begin
        lanes[i] = 5'h1f;
      end
      $readmemh($sformatf("tests/cases/workload_chain%0d_input.hex", k), samples);
      $readmemh($sformatf("tests/cases/workload_chain%0d_expected.hex", k), lanes);
      workload_lines[k] = 0;
      for (int i = 0; i < 320; i++) begin
        workload_input[k][i] = samples[i];
      end
      for (int i = 0; i < 2048; i++) begin
        workload_expected[k][i] = lanes[i];
        if (lanes[i] != 5'h1f) begin
          workload_lines[k] = i + 1;
        end
      end
      if (workload_lines[k] != 4 * (PREFILL + delays[k] + 320)) begin
        fail($sformatf("vectors: workload_chain%0d_expected.hex holds %0d lines", k, workload_lines[k]));
      end
    end
    workload_vectors = 1'b1;
  endfunction

  // Our model against the vector files, before any simulation of the design
  function automatic void check_model(input string which);
    dstx_chain_model model;
    logic [31:0]     samples [320];
    logic [3:0]      lanes [4096];
    logic [3:0]      late [4096];
    logic [3:0]      flags [4096];
    logic [17:0]     set [6];
    logic [15:0]     nibbles;
    tile_config_t    tile;
    int              wrong;
    int              frames;

    for (int i = 0; i < 4096; i++) begin
      lanes[i] = 'x;
      late[i] = 'x;
      flags[i] = 'x;
    end
    wrong = 0;
    if (which == "workload") begin
      for (int k = 0; k < 8; k++) begin
        model = new();
        frames = PREFILL + workload_delay[k] + 320;
        for (int m = 0; m < frames; m++) begin
          samples[0] = (m < frames - 320) ? 32'h0 : workload_input[k][m - (frames - 320)];
          nibbles = model.step_frame(samples[0][15:0], samples[0][31:16]);
          for (int j = 0; j < 4; j++) begin
            if ({1'b0, nibbles[4 * j +: 4]} !== workload_expected[k][4 * m + j]) begin
              wrong++;
              if (wrong <= 4) begin
                fail($sformatf("model: chain %0d cycle %0d gives %h, the vector file %h", k, 4 * m + j, nibbles[4 * j +: 4],
                               workload_expected[k][4 * m + j]));
              end
            end
          end
        end
      end
    end else if (which == "overload") begin
      $readmemh("tests/cases/overload_input.hex", samples);
      $readmemh("tests/cases/overload_expected.hex", lanes);
      $readmemh("tests/cases/overload_flags.hex", flags);
      model = new();
      for (int m = 0; m < 216; m++) begin
        overload_input[m] = samples[m];
        nibbles = model.step_frame(samples[m][15:0], samples[m][31:16]);
        for (int j = 0; j < 4; j++) begin
          if (nibbles[4 * j +: 4] !== lanes[4 * m + j] || {2'b00, model.flag_trace[j]} !== flags[4 * m + j]) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("model: overload cycle %0d gives %h flags %b, the vector files %h %h", 4 * m + j,
                             nibbles[4 * j +: 4], model.flag_trace[j], lanes[4 * m + j], flags[4 * m + j]));
            end
          end
        end
      end
    end else if (which == "coef_update") begin
      $readmemh("tests/cases/coef_update_input.hex", samples);
      $readmemh("tests/cases/coef_update_expected.hex", lanes);
      $readmemh("tests/cases/coef_update_expected_late.hex", late);
      $readmemh("tests/cases/coef_update_set.hex", set);
      tile = tile_default();
      tile.coef_a = set[0][15:0];
      tile.coef_b = set[1][15:0];
      tile.coef_c = set[2][15:0];
      tile.coef_d = set[3][15:0];
      tile.offset_i = set[4];
      tile.offset_q = set[5];
      coef_update_set = tile;
      for (int boundary = 80; boundary <= 81; boundary++) begin
        model = new();
        for (int m = 0; m < 160; m++) begin
          if (m == boundary) begin
            model.settings = tile;
          end
          nibbles = model.step_frame(samples[m][15:0], samples[m][31:16]);
          for (int j = 0; j < 4; j++) begin
            if (nibbles[4 * j +: 4] !== ((boundary == 80) ? lanes[4 * m + j] : late[4 * m + j])) begin
              wrong++;
              if (wrong <= 4) begin
                fail($sformatf("model: coefficient update from frame %0d, cycle %0d gives %h", boundary, 4 * m + j,
                               nibbles[4 * j +: 4]));
              end
            end
          end
        end
      end
      for (int m = 0; m < 160; m++) begin
        coef_update_input[m] = samples[m];
      end
    end
    $display("MODEL %s vectors: %0d mismatches", which, wrong);
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic ring_wait_ready();
    logic sdo;
    ring_align();
    while (!ring_rst_high || ring_edges + 1 < ring_ready_edge || ring_rst_n !== 1'b1) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, sdo);
    end
  endtask

  task automatic wait_cycles(input int cycles);
    ring_aligned = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_until_cycle(input int target);
    ring_aligned = 1'b0;
    while (cyc < target) begin
      @(negedge core_clk);
    end
  endtask

  // Settings of the DFE driver. Its own state (next index, block start, run)
  // is set by the driver and the ring model.
  task automatic dfe_clear();
    dfe_blocks = 1'b0;
    dfe_random = 1'b0;
    dfe_block_mask = 8'hff;
    dfe_contract_mask = 8'hff;
    dfe_arm_blocks = 1'b0;
    dfe_arm_vectors = 1'b0;
    dfe_armed = 1'b0;
    dfe_block_stop = NEVER;
    dfe_block_length = 64;
    dfe_block_period = 256;
    dfe_arm_offset = 6;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 0;
      dfe_from[k] = 0;
      dfe_until[k] = 0;
      dfe_burst_end[k] = 0;
      dfe_three_of_four[k] = 1'b0;
      dfe_repeat_cycle[k] = -1;
      dfe_repeat_words[k] = 0;
      dfe_pattern[k] = 0;
      dfe_arm_from[k] = 0;
      dfe_arm_until[k] = 0;
    end
  endtask

  // Both resets from time 0, the ring's released first
  task automatic bring_up();
    ring_aligned = 1'b0;
    repeat (6) begin
      @(negedge ring_clk);
    end
    ring_reset_release(1'b1);
    core_reset_release(1'b1);
    while (alignment < 0 && errors == 0) begin
      @(negedge core_clk);
    end
    ring_aligned = 1'b0;
  endtask

  task automatic finish_bench();
    finished = 1'b1;
    if (epoch_live) begin
      close_epoch();
    end
    if (first_alignment >= 0) begin
      $display("TIMING frame 0 is read %0d..%0d cycles after the core reset release, so L is %0d..%0d",
               t0_lo, t0_hi, first_alignment - t0_hi, first_alignment - t0_lo);
      if (boundary_hi - boundary_lo < MAX_LATENCY) begin
        $display("TIMING a coefficient set is used from the first sample whose tile phase 0 follows the apply edge, with that phase 0 at %0d..%0d cycles after release plus a multiple of 4",
                 boundary_lo, boundary_hi);
      end
      if (LATENCY >= 0 && (first_alignment - LATENCY < t0_lo || first_alignment - LATENCY > t0_hi)) begin
        fail($sformatf("L = %0d does not fit the observed buffer timing", LATENCY));
      end
    end
    $display("RING %0d updates taken, %0d ignored while busy; DFE %0d words, %0d discarded; at most %0d hypotheses a chain",
             updates_taken, updates_ignored, dfe_words, dfe_discarded, most_hypotheses);
    if (reset_lag_max > 0) begin
      $display("RESET ser_data read 0 by the %0d%s edge that sampled the core reset asserted", reset_lag_max + 1,
               (reset_lag_max + 1 == 2) ? "nd" : (reset_lag_max + 1 == 3) ? "rd" : "th");
    end
    if (reset_lag_test > 0) begin
      $display("RESET in test mode, ser_data read 0 by the %0d%s edge that sampled the core reset asserted", reset_lag_test + 1,
               (reset_lag_test + 1 == 2) ? "nd" : (reset_lag_test + 1 == 3) ? "rd" : "th");
    end
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d mismatches or failed checks", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clock gate rates

  // A tile has 24 gates: feed, two results, five HB1 and four HB2 stages per
  // rail and three in the ring. The top adds 20 per staging FIFO and three
  // in its ring.
  localparam int GATES = 8 * 24 + 8 * 20 + 3;
  localparam int FIFO_ENTRIES = 20;

  bit gate_rates;
  int gate_start [$];
  int gate_start_cycle;
  int gate_start_shifts;
  int gate_start_updates;

  function automatic int text_index(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit has_text(string text, string part);
    return text_index(text, part) >= 0;
  endfunction

  function automatic int number_after(string text, string part);
    string rest;
    rest = text.substr(text_index(text, part) + part.len(), text.len() - 1);
    return rest.atoi();
  endfunction

  function automatic void gate_window_open();
    gate_start = gate_pulses;
    gate_start_cycle = cyc;
    gate_start_shifts = ring_shift_edges;
    gate_start_updates = updates_taken;
  endfunction

  // Each gate must open at the rate of the stage behind it. A stage that
  // takes r inputs a frame opens r N / 4 times in N cycles, give or take one
  // for where the window starts in the frame. A FIFO entry takes every 20th
  // accepted word of its chain, again within one. Ring gates open exactly
  // once per shift or capture edge, and once per update taken on each side
  // of the handshake, because the window holds no reset.
  function automatic void gate_window_check(int run);
    int    cycles;
    int    shifts;
    int    updates;
    int    accepted [8];
    int    pulses;
    real   expected;
    real   tolerance;
    string name;
    string stage;

    cycles = cyc - gate_start_cycle;
    shifts = ring_shift_edges - gate_start_shifts;
    updates = updates_taken - gate_start_updates;
    for (int k = 0; k < 8; k++) begin
      accepted[k] = 0;
      for (int i = 0; i < word_count[k][run]; i++) begin
        if (!word_dropped[k][run_base[k][run] + i]) begin
          accepted[k]++;
        end
      end
    end

    if (gate_names.size() != GATES || gate_start.size() != GATES) begin
      fail($sformatf("gates: %0d clock gates seen, %0d expected", gate_names.size(), GATES));
      return;
    end

    for (int g = 0; g < GATES; g++) begin
      name = gate_names[g];
      pulses = gate_pulses[g] - gate_start[g];
      tolerance = 1.0;
      if (has_text(name, "gen_entry[")) begin
        expected = real'(accepted[number_after(name, "gen_chain[")]) / real'(FIFO_ENTRIES);
        stage = "staging FIFO entry";
      end else if (has_text(name, "u_shift_gate")) begin
        expected = real'(shifts);
        tolerance = 0.0;
        stage = "ring shift bits";
      end else if (has_text(name, "u_shadow_gate")) begin
        expected = real'(updates);
        tolerance = 0.0;
        stage = "ring shadow";
      end else if (has_text(name, "u_working_gate")) begin
        expected = real'(updates);
        tolerance = 0.0;
        stage = "working registers";
      end else if (has_text(name, "u_hb2")) begin
        expected = real'(cycles) / 2.0;
        stage = "HB2";
      end else if (has_text(name, "u_hb1")) begin
        expected = real'(cycles) / 4.0;
        stage = "HB1";
      end else if (has_text(name, "u_feed_gate") || has_text(name, "u_result_i_gate") || has_text(name, "u_result_q_gate")) begin
        expected = real'(cycles) / 4.0;
        stage = "IQ correction";
      end else begin
        fail($sformatf("gates: no stage known for %s", name));
        continue;
      end
      if (real'(pulses) < expected - tolerance || real'(pulses) > expected + tolerance) begin
        fail($sformatf("gates: %s opened %0d times in %0d cycles, the %s expects %0.2f within %0.0f",
                       name, pulses, cycles, stage, expected, tolerance));
      end
    end
    $display("GATES %0d clock gates over %0d cycles with %0d ring shifts and %0d updates", GATES, cycles, shifts, updates);
  endfunction

  // Eight chains at two words a cycle in 64-word blocks, 320 samples each
  task automatic test_workload();
    top_config_t  top;
    tile_config_t tiles [8];
    int           periods;
    int           window;
    int           sent;
    int           good;

    load_workload_vectors();
    check_model("workload");
    bring_up();
    gate_rates = $test$plusargs("gate_rates");
    if (gate_rates) begin
      gate_window_open();
    end

    top = top_default();
    for (int k = 0; k < 8; k++) begin
      top.delay[k] = workload_delay[k][6:0];
      tiles[k] = tile_default();
    end
    top.run = 1'b1;
    periods = 5;
    dfe_clear();
    dfe_arm_vectors = 1'b1;
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 320;
      dfe_pattern[k] = 1;
    end
    dfe_armed = 1'b1;
    ring_wait_ready();
    ring_write(top, tiles);
    window = periods * dfe_block_period;
    dfe_block_stop = dfe_block_start + window;

    // flags while every chain still has samples to read
    wait_until_cycle(dfe_block_stop + 100);
    if (gate_rates) begin
      gate_window_check(workload_run);
    end
    top.run = 1'b0;
    ring_read(ring_image(top, tiles));
    expect_flags("workload", 8'h00, 8'h00, 8'h00);
    ring_update_now();

    // every chain has read past its last sample before run fell
    ring_idle(10);
    ring_read(ring_image(top, tiles));
    expect_flags("workload after the data ran out", 8'h00, 8'hff, 8'h00);

    sent = 0;
    good = 0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < word_count[k][workload_run]; i++) begin
        if (word_send[k][run_base[k][workload_run] + i] >= dfe_block_start && word_send[k][run_base[k][workload_run] + i] < dfe_block_stop) begin
          sent++;
          if (i < verified[k][workload_run]) begin
            good++;
          end
        end
      end
    end
    if (good != sent || sent != 8 * 320) begin
      fail($sformatf("workload: %0d of %0d words reached ser_data bit-exactly", good, sent));
    end
    $display("FIGURE dfe_words_per_cycle %0.4f", real'(good) / real'(window));
  endtask

  // Ring model at time 0; the run's own process never assigns shared state
  initial begin
    ring_model_reset();
    for (int k = 0; k < 8; k++) begin
      for (int a = 0; a < 256; a++) begin
        sram_word[k][a] = 0;
        sram_valid[k][a] = 1'b0;
      end
      for (int run = 0; run < MAX_RUNS; run++) begin
        word_count[k][run] = 0;
        verified[k][run] = 0;
      end
      for (int j = 0; j < 3; j++) begin
        commit_tail[k][j] = 0;
      end
    end
  end


  // Configuration to write, set only by the run's own process
  top_config_t          cfg_top;
  tile_config_t         cfg_tiles [8];
  logic [RING_BITS-1:0] expected_bits;

  task automatic cfg_reset();
    cfg_top = top_default();
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_default();
    end
  endtask

  function automatic tile_config_t tile_set(int a, int b, int c, int d, int offset_i, int offset_q);
    tile_config_t tile;
    tile = tile_default();
    tile.coef_a = 16'(a);
    tile.coef_b = 16'(b);
    tile.coef_c = 16'(c);
    tile.coef_d = 16'(d);
    tile.offset_i = 18'(offset_i);
    tile.offset_q = 18'(offset_q);
    return tile;
  endfunction

  task automatic ring_write_cfg();
    ring_wait_ready();
    ring_write(cfg_top, cfg_tiles);
  endtask

  task automatic ring_read_cfg();
    ring_wait_ready();
    ring_read(ring_image(cfg_top, cfg_tiles));
  endtask

  // DR-2 and SR-5: prefill at delays 0 and 127 over an SRAM full of old
  // samples, late chains, a word read while in the staging FIFO, and
  // flag_clear
  task automatic test_start();
    int edge_cycle;
    bring_up();

    // run A leaves 300 samples in every buffer
    cfg_reset();
    cfg_top.run = 1'b1;
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 300;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 1900);

    // a core reset ends run A and clears the flags
    dfe_clear();
    core_reset_pulse(16, 1'b1);
    wait_cycles(60);

    // run B: odd chains at delay 127; chain 3's only block arrives as its
    // reads pass, chain 5 never sends, chain 7 comes 20 samples late
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = (k % 2 == 1) ? 7'd127 : 7'd0;
      dfe_limit[k] = 320;
    end
    dfe_arm_blocks = 1'b1;
    dfe_block_mask = 8'b0101_0111;
    dfe_limit[3] = 64;
    dfe_arm_from[3] = 950;
    dfe_arm_until[3] = 950 + 64;
    dfe_burst_end[3] = 64;
    dfe_limit[5] = 0;
    dfe_arm_from[7] = 852;
    dfe_arm_until[7] = NEVER / 2;
    dfe_burst_end[7] = 64;
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];

    // prefill passes with no flag; 3, 5 and 7 have underflowed
    wait_until_cycle(edge_cycle + 1150);
    cfg_top.run = 1'b0;
    cfg_top.flag_clear = 1'b1;
    ring_read_cfg();
    expect_buffer_flags("run B", 8'h00, 8'b1010_1000);
    ring_update_now();

    // flags held clear, then left clear
    cfg_top.flag_clear = 1'b0;
    ring_idle(6);
    ring_read_cfg();
    expect_buffer_flags("flag_clear applied", 8'h00, 8'h00);
    ring_update_now();
    ring_idle(10);
    ring_read_cfg();
    expect_buffer_flags("flag_clear released", 8'h00, 8'h00);
  endtask

  // DR-3 and SR-1: a dropped word keeps the alignment, run falls in a burst,
  // words sent while run is 0 are lost, and the next run starts at sample 0
  task automatic test_restart();
    int edge_cycle;
    int stop_edge;
    bring_up();

    // run A: every chain at delay 127 gets 257 words in its prefill, so
    // word 256 is dropped and reads back as word 0
    cfg_reset();
    cfg_top.run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = 7'd127;
    end
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    dfe_block_mask = 8'h00;
    dfe_contract_mask = 8'h00;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 257;
      dfe_arm_from[k] = 6;
      dfe_arm_until[k] = 720;
      dfe_three_of_four[k] = 1'b1;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];

    // the chains join the blocks once their read index has reached 100
    wait_until_cycle(edge_cycle + 1180);
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
      dfe_three_of_four[k] = 1'b0;
    end
    dfe_block_mask = 8'hff;
    wait_until_cycle(edge_cycle + 1900);

    // run falls 10 to 20 cycles into a 64-word burst on every chain
    cfg_top.run = 1'b0;
    ring_wait_ready();
    stop_edge = ring_edges + RING_BITS + 2;
    fork
      ring_read(ring_image(cfg_top, cfg_tiles));
      begin
        while (ring_edges < stop_edge - 20) begin
          @(negedge ring_clk);
        end
        dfe_block_stop = cyc;
        while (ring_edges < stop_edge - 1) begin
          @(negedge ring_clk);
        end
        for (int k = 0; k < 8; k++) begin
          dfe_from[k] = cyc + 2;
          dfe_until[k] = cyc + 66;
          dfe_burst_end[k] = NEVER / 2;
        end
      end
    join
    expect_buffer_flags("run A", 8'hff, 8'h00);
    ring_update_now();
    if (ring_edges != stop_edge) begin
      fail($sformatf("bench: run fell at ring edge %0d, not %0d", ring_edges, stop_edge));
    end
    ring_idle(20);

    // run C from sample 0 on every chain; chain 6 is disabled and its words are lost
    dfe_clear();
    cfg_top.run = 1'b1;
    cfg_top.delay = '0;
    cfg_top.chain_enable[6] = 1'b0;
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 200;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 4 * (200 + PREFILL) + 300);

    // every enabled chain has read past its data; the disabled one sets no flag
    ring_read_cfg();
    expect_buffer_flags("run C", 8'hff, 8'b1011_1111);
  endtask

  // DR-4: four coefficient sets in mid-traffic, each checked at its sample
  // boundary; tiles 6 and 7 overload, and every tile is disabled for one set
  task automatic test_coef_update();
    int edge_cycle;
    check_model("overload");
    check_model("coef_update");
    bring_up();

    cfg_reset();
    cfg_top.run = 1'b1;
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 30000;
      dfe_pattern[k] = (k >= 6) ? 3 : 2;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 1500);

    // set X
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = coef_update_set;
      cfg_tiles[k].coef_b = coef_update_set.coef_b + 16'(128 * k);
    end
    ring_read_cfg();
    expect_buffer_flags("before set X", 8'h00, 8'h00);
    if (read_overload_i[7:6] !== 2'b11 || read_overload_q[7:6] !== 2'b11) begin
      fail($sformatf("tiles 6 and 7 do not show their overload: overload_i %b overload_q %b", read_overload_i,
                     read_overload_q));
    end
    ring_update_now();

    // set Y with the even tiles disabled, overload flags held clear
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(12288, 8192 - 512 * k, -8192, 12288, -1000, 700);
      cfg_tiles[k].status_clear = 1'b1;
      cfg_tiles[k].enable = (k % 2 == 1);
    end
    ring_read_cfg();
    expect_buffer_flags("under set X", 8'h00, 8'h00);
    ring_update_now();

    // set Z with the even tiles back and the odd ones disabled
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(15360, 0, 1024 * k, 14336, 0, 0);
      cfg_tiles[k].enable = (k % 2 == 0);
    end
    ring_idle(6);
    ring_read_cfg();
    expect_buffer_flags("under set Y", 8'h00, 8'h00);
    if (read_overload_i !== 8'h00 || read_overload_q !== 8'h00) begin
      fail($sformatf("status_clear does not hold the overload flags clear: overload_i %b overload_q %b", read_overload_i,
                     read_overload_q));
    end
    ring_update_now();

    // set W on every tile
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(14336 + 256 * k, -1536, 1536, 15872, 250, -250);
    end
    ring_read_cfg();
    expect_buffer_flags("under set Z", 8'h00, 8'h00);
    ring_update_now();
    wait_cycles(400);
  endtask

  // Core reset across an update's handshake: asserted o edges after the ring
  // edge, held 16 cycles, then a probe update that must be taken
  task automatic core_reset_sweep_point(input int offset);
    logic sdo;
    core_reset_pulse(16, 1'b1);
    wait_cycles(60);
    ring_align();
    while (ring_edges + 1 - last_update_edge < 8) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, sdo);
    end
    fork
      ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, sdo);
      begin
        @(posedge ring_clk);
        repeat (offset) begin
          @(posedge core_clk);
        end
        #0.2;
        core_rst_n = 1'b0;
        repeat (16) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        #(core_period_ns / 2.0 - 0.1);
        core_rst_n = 1'b1;
      end
    join
    ring_aligned = 1'b0;
    wait_cycles(40);
    ring_update_now();
    ring_idle(8);
  endtask

  // DR-5, DR-6 and DR-7 for the core reset
  task automatic test_core_reset();
    int edge_cycle;
    int offsets [22];
    logic sdo;
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 32, 48, 64, 80, 100, 130, 160};
    bring_up();

    // run A under set A
    cfg_reset();
    cfg_top.run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = 7'(9 * k);
      cfg_tiles[k] = tile_set(15000 - 300 * k, 1200, -900 + 100 * k, 15500, 200 * k - 700, 300 - 50 * k);
    end
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 1200);

    // the shortest core reset in mid-traffic, after one update, with a word
    // on every slot in the first cycle after it; the core returns to the
    // defaults and run 0
    dfe_clear();
    dfe_restart_run = -1;
    dfe_restart = 1'b1;
    core_reset_assert();
    repeat (15) begin
      @(negedge core_clk);
    end
    for (int k = 0; k < 4; k++) begin
      dfe_limit[k] = 1;
      dfe_from[k] = cyc + 1;
      dfe_until[k] = cyc + 2;
    end
    #(core_period_ns / 2.0 - 0.1);
    core_rst_n = 1'b1;
    wait_cycles(300);

    // run B under set B, then the same after two updates, released just after an edge
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(13000 + 200 * k, -2000, 2500, 14000, -400, 900);
    end
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 1200);
    dfe_clear();
    dfe_restart_run = -1;
    dfe_restart = 1'b1;
    core_reset_pulse(16, 1'b0);
    wait_cycles(300);

    // set X (offsets, run 0) is taken while the core reset is held, and
    // applied after it
    cfg_top.run = 1'b0;
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(16384, 0, 0, 16384, 30000 - 5000 * k, 4000 * k - 20000);
    end
    ring_wait_ready();
    ring_transfer(ring_image(cfg_top, cfg_tiles), expected_bits);
    core_reset_assert();
    wait_cycles(20);
    ring_update_now();
    wait_cycles(20);
    core_reset_release(1'b1);
    wait_cycles(300);

    // the shortest core reset at every cycle of an update's handshake
    foreach (offsets[n]) begin
      core_reset_sweep_point(offsets[n]);
    end

    // both resets together at their shortest, released on different edges,
    // then a run from sample 0
    ring_align();
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_aligned = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
    end
    core_reset_release(1'b1);
    ring_reset_release(1'b0);
    cfg_reset();
    cfg_top.run = 1'b1;
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 200;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 4 * (200 + PREFILL) + 300);
  endtask

  task automatic ring_reset_pulse(input int cycles, input bit early);
    ring_reset_assert();
    repeat (cycles - 1) begin
      @(negedge ring_clk);
    end
    ring_reset_release(early);
  endtask

  // Shifts on every edge after a ring reset before the first one taken, so a
  // ring that took any of them would be one place off
  task automatic ring_early_shifts();
    logic sdo;
    while (!ring_rst_high || ring_edges + 1 < ring_ready_edge) begin
      ring_cycle(1'b1, 1'b1, 1'b0, 1'b0, sdo);
    end
  endtask

  // Release the ring reset just before (early) or just after a ring edge, and
  // the core's with it if asked. The image's last bits are shifted in from the
  // first edge at which a shift is taken, and every edge before it drives a
  // shift of 1. The bits that come out must be the reset values.
  task automatic ring_release_into_write(input bit early, input bit with_core, input logic [RING_BITS-1:0] image,
                                         input int bits);
    logic [RING_BITS-1:0] expected;
    int                   first;
    int                   position;
    logic                 sdo;
    bit                   reported;
    expected = reset_image();
    ring_align();
    first = ring_edges + (early ? 1 : 2) + ((test_mode === 1'b1) ? 0 : RING_SYNC_STAGES);
    position = RING_BITS - bits;
    reported = 1'b0;
    fork
      begin
        #(ring_period_ns / 2.0 + (early ? -0.1 : 0.1));
        ring_rst_n = 1'b1;
        if (with_core) begin
          core_rst_n = 1'b1;
        end
      end
      while (position < RING_BITS) begin
        if (ring_edges + 1 < first) begin
          ring_cycle(1'b1, 1'b1, 1'b0, 1'b0, sdo);
        end else begin
          ring_cycle(1'b1, image[position], 1'b0, 1'b0, sdo);
          if (sdo !== expected[position - RING_BITS + bits] && !reported) begin
            fail($sformatf("ring bit %0d shifted out as %b after the ring reset, the reset value is %b",
                           position - RING_BITS + bits, sdo, expected[position - RING_BITS + bits]));
            reported = 1'b1;
          end
          position++;
        end
      end
    join
    ring_update_now();
  endtask

  // DR-6 and DR-7 for the ring reset, a busy update, and a ring reset across
  // an update's handshake
  task automatic test_ring_reset();
    int   edge_cycle;
    int   update_edge;
    logic sdo;
    bring_up();

    // run A under set A, with data throughout
    cfg_reset();
    cfg_top.run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = 7'(127 - 16 * k);
      cfg_tiles[k] = tile_set(14000, 1000 * k - 3000, 500, 15000, 100, -100);
    end
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    ring_idle(40);

    // the shortest ring reset after one update, released just before an
    // edge; the core keeps set A. A partial write of 104 bits then moves
    // every tile's reset bits into the next tile, so one shift taken too
    // early would turn tiles 1 to 7 off.
    // The first transfer taken is a capture, which must find the shadows
    // cleared.
    ring_reset_pulse(4, 1'b1);
    ring_early_shifts();
    capture_flags_clear = 1'b1;
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1, sdo);
    capture_flags_clear = 1'b0;
    ring_write_partial(ring_image(cfg_top, cfg_tiles), TILE_BITS);
    ring_idle(40);

    // after two updates, released just after an edge; a whole write from
    // the stated edge shifts out the reset values
    ring_reset_pulse(4, 1'b0);
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(12000, 3000, -3000, 12000, 5000, 0);
    end
    ring_wait_ready();
    ring_write_checked(cfg_top, cfg_tiles);

    // an update two edges later, over shift bits one place on, is ignored
    ring_cycle(1'b1, 1'b0, 1'b0, 1'b0, sdo);
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, sdo);
    ring_idle(8);

    // the capture reads set C; set D is written and a ring reset comes two
    // core cycles after its update edge, so the core may or may not take it
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(15000, 0, 0, 15000, -6000, 6000);
    end
    ring_read_cfg();
    expect_buffer_flags("ring reset run", 8'h00, 8'h00);
    while (ring_edges + 1 - last_update_edge < 8) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, sdo);
    end
    fork
      ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, sdo);
      begin
        @(posedge ring_clk);
        repeat (2) begin
          @(posedge core_clk);
        end
        #0.2;
        ring_rst_n = 1'b0;
      end
    join
    ring_aligned = 1'b0;
    repeat (3) begin
      @(negedge ring_clk);
    end
    ring_reset_release(1'b1);
    ring_idle(10);

    // set E must be taken; a ring reset two ring cycles after its update leaves it
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(16384, 2000, -2000, 16384, 0, 7000);
    end
    ring_write_cfg();
    update_edge = last_update_edge;
    ring_idle(1);
    ring_reset_pulse(4, 1'b1);
    ring_idle(10);

    // set F must be taken
    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set(16384, 0, 0, 16384, 8000, -8000);
    end
    ring_write_cfg();
    ring_idle(20);
    dfe_block_stop = 0;
  endtask

  // A ring reset in mid-traffic clears the status synchronizers while the
  // overload flags stay set in the core, so the first capture reads them as 0
  task automatic test_status_reset();
    int edge_cycle;
    check_model("overload");
    bring_up();

    // every tile overloads both rails
    cfg_reset();
    cfg_top.run = 1'b1;
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
      dfe_pattern[k] = 3;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 1000);
    for (int k = 0; k < 8; k++) begin
      if (model_overload[k] !== 2'b11) begin
        fail($sformatf("bench: tile %0d's model holds overload %b before the ring reset", k, model_overload[k]));
      end
    end

    // the shortest ring reset, then a capture on the first edge that takes one
    ring_reset_pulse(4, 1'b1);
    ring_wait_ready();
    capture_flags_clear = 1'b1;
    ring_read(ring_image(cfg_top, cfg_tiles));
    capture_flags_clear = 1'b0;
    expect_flags("capture after the ring reset", 8'h00, 8'h00, 8'h00);
  endtask

  // Random delays, sets and bursts within the bus contract, with one set
  // changed in mid-traffic
  task automatic test_random();
    int seed;
    int edge_cycle;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bring_up();

    cfg_reset();
    cfg_top.run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = 7'($urandom_range(127, 0));
      cfg_tiles[k] = tile_set($urandom_range(16384, 8192), int'($urandom_range(8192, 0)) - 4096,
                              int'($urandom_range(8192, 0)) - 4096, $urandom_range(16384, 8192),
                              int'($urandom_range(8000, 0)) - 4000, int'($urandom_range(8000, 0)) - 4000);
    end
    $display("RANDOM seed %0d, delays %0d %0d %0d %0d %0d %0d %0d %0d", seed, cfg_top.delay[0], cfg_top.delay[1],
             cfg_top.delay[2], cfg_top.delay[3], cfg_top.delay[4], cfg_top.delay[5], cfg_top.delay[6], cfg_top.delay[7]);
    tone_amplitude = 9000.0;
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    dfe_random = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 3000);

    for (int k = 0; k < 8; k++) begin
      cfg_tiles[k] = tile_set($urandom_range(16384, 8192), int'($urandom_range(8192, 0)) - 4096,
                              int'($urandom_range(8192, 0)) - 4096, $urandom_range(16384, 8192),
                              int'($urandom_range(8000, 0)) - 4000, int'($urandom_range(8000, 0)) - 4000);
    end
    ring_read_cfg();
    expect_buffer_flags("random bursts", 8'h00, 8'h00);
    ring_update_now();
    ring_idle(60);
    ring_read_cfg();
    expect_buffer_flags("random bursts after the update", 8'h00, 8'h00);
  endtask

  // Test mode from power-up: each reset port acts without its synchronizer.
  // Then functional mode again, with several words of one chain in one
  // cycle, and SR-2: chains starved past 1024 reads, whose underflow
  // returns after flag_clear.
  task automatic test_test_mode();
    int edge_cycle;

    // both resets from time 0; the first write starts on the first ring edge
    // that samples the release, and the core is released with the ring
    test_mode = 1'b1;
    cfg_reset();
    cfg_top.run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = 7'(3 * k);
      cfg_tiles[k] = tile_set(14001 + 200 * k, 1500, 100 * k - 1200, 15000, 300, -300);
    end
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = NEVER / 2;
    end
    dfe_armed = 1'b1;
    ring_aligned = 1'b0;
    repeat (6) begin
      @(negedge ring_clk);
    end
    ring_release_into_write(1'b1, 1'b1, ring_image(cfg_top, cfg_tiles), RING_BITS);
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 1000);

    // A ring reset in mid-traffic clears the shift bits on the first edge
    // that samples it (tile 7's coef_a bit 0 leaves ring_sdo). A write of
    // one tile's length from the first edge after the release then moves
    // every tile's reset bits into the next tile, so a shift lost or taken
    // too early shows on tiles 1 to 7.
    ring_align();
    if (ring_sdo !== 1'b1) begin
      fail($sformatf("ring_sdo is %b before the ring reset, tile 7's coef_a bit 0 is 1", ring_sdo));
    end
    ring_reset_assert();
    @(negedge ring_clk);
    if (ring_sdo !== 1'b0) begin
      fail($sformatf("ring_sdo is %b after the first ring edge that samples the ring reset in test mode", ring_sdo));
    end
    repeat (3) begin
      @(negedge ring_clk);
    end
    ring_release_into_write(1'b0, 1'b0, ring_image(cfg_top, cfg_tiles), TILE_BITS);
    wait_cycles(700);

    // a core reset in mid-traffic, then the update left in the shift bits
    // starts run 2 after the release
    dfe_clear();
    dfe_restart_run = -1;
    dfe_restart = 1'b1;
    core_reset_pulse(16, 1'b0);
    wait_cycles(60);
    dfe_arm_blocks = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 80;
    end
    dfe_armed = 1'b1;
    ring_update_now();
    edge_cycle = run_edge[last_run_id];
    wait_until_cycle(edge_cycle + 4 * (PREFILL + 21 + 80) + 100);

    // both resets, and functional mode again while they are held
    ring_align();
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_aligned = 1'b0;
    repeat (2) begin
      @(negedge ring_clk);
    end
    test_mode = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
    end
    ring_reset_release(1'b1);
    core_reset_release(1'b1);

    // run 3: chains 2, 5 and 6 send two, three and four words in one cycle
    // over addresses that run 2 wrote; the lowest slot's word is taken
    cfg_reset();
    cfg_top.run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cfg_top.delay[k] = 7'(2 * k);
    end
    dfe_clear();
    dfe_arm_blocks = 1'b1;
    dfe_contract_mask = 8'b1001_1011;
    for (int k = 0; k < 8; k++) begin
      dfe_limit[k] = 96;
    end
    dfe_armed = 1'b1;
    ring_write_cfg();
    edge_cycle = run_edge[last_run_id];
    dfe_repeat_cycle[2] = edge_cycle + 156;
    dfe_repeat_words[2] = 2;
    dfe_repeat_cycle[5] = edge_cycle + 176;
    dfe_repeat_words[5] = 3;
    dfe_repeat_cycle[6] = edge_cycle + 196;
    dfe_repeat_words[6] = 4;

    // every chain starves at 256 reads past its 96 words and reads on past 1024
    wait_until_cycle(edge_cycle + 4600);
    cfg_top.flag_clear = 1'b1;
    ring_read_cfg();
    expect_buffer_flags("several words of one chain in one cycle", 8'b0110_0100, 8'hff);
    ring_update_now();

    // flags held clear, then underflow returns while the chains stay starved
    cfg_top.flag_clear = 1'b0;
    ring_idle(6);
    ring_read_cfg();
    expect_buffer_flags("flag_clear applied to starved chains", 8'h00, 8'h00);
    ring_update_now();

    // words for a starved chain are counted and dropped without a flag
    dfe_limit[0] = 96 + 8;
    dfe_from[0] = cyc + 10;
    dfe_until[0] = cyc + 40;
    dfe_burst_end[0] = NEVER / 2;
    ring_idle(10);
    ring_read_cfg();
    expect_buffer_flags("starved chains after flag_clear", 8'h00, 8'hff);
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sdi = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    dfe_data = '0;
    dfe_tag = '0;
    dfe_valid = '0;

    void'($value$plusargs("max_printed=%d", max_printed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("RUN %s", test_name);
    if ($test$plusargs("gate_rates") && test_name != "workload") begin
      fail("gate rates are counted in the workload run only");
    end
    case (test_name)
      "workload": test_workload();
      "start": test_start();
      "restart": test_restart();
      "coef_update": test_coef_update();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "status_reset": test_status_reset();
      "random": test_random();
      "test_mode": test_test_mode();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  end

  // The output must read 0 once the first reset has acted
  initial begin
    #100;
    check_enable = 1'b1;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish in time");
    finish_bench();
  end

endmodule
