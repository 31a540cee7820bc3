diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 22:57:20.832709792 +0000
+++ b/tb/README.rst	2026-12-24 22:57:20.836108245 +0000
@@ -39,11 +39,41 @@
 that fit them, so every later boundary is checked to one sample. The run
 prints where frame 0 lies and the L that this leaves.
 
-The bench keeps its own copy of the ring's shift bits and shadows. A
-capture is checked bit for bit against the shadows and returns the status
-flags. Buffer flags are compared with what the run has done to each
-chain, and overload flags with the model's own, wherever those have held
-still for 40 frames around the capture.
+The bench keeps its own copy of the ring's shift bits and shadows, 930
+bits in all (82 in the top segment and 106 in each tile). A capture is
+checked bit for bit against the shadows and returns the status flags.
+Buffer flags are compared with what the run has done to each chain, and
+the overload and clip flags (tile bits 102 to 105) with the model's own,
+wherever those have held still for 40 frames around the capture. A
+capture that a ring reset has cleared must read every status bit as 0.
+
+The model keeps each clip flag per core edge. A stage's clamp is seen by
+the flag at these edges after the cycle c in which the tile takes the
+sample, and frame j's ``status_clear`` holds the flag clear at edges
+c_j + 21 to c_j + 24:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Clamp
+     - Edges after c
+   * - correction, I'
+     - 6 to 9
+   * - correction, Q'
+     - 8 to 11
+   * - HB1 odd output
+     - 13 to 16
+   * - HB2 odd outputs
+     - 17 and 18, then 19 and 20
+   * - HB3 odd outputs
+     - 21, 22, 23 and 24, one each
+
+A capture reads the flags two to three ring cycles back, which lie 5 to 15
+frames before the frame that ``ser_data`` shows at the capture. The clip
+runs therefore check their flags exactly: the model must have held them
+for 16 frames before the capture, every hypothesis must agree, and the
+bits must equal both the model and the flags that the stimulus was built
+to give.
 
 The DFE driver keeps to the bus contract and checks itself against it:
 distinct chains per cycle, at most n/4 + 48 words in any n cycles, a lead
@@ -148,7 +178,7 @@
      - The shortest ring reset in mid-traffic after one update and after
        two, released before and after an edge, with shifts driven on every
        edge before the stated first one. After the first, a capture must
-       find the shadows cleared, and a partial write of 104 bits moves
+       find the shadows cleared, and a partial write of 106 bits moves
        every tile's bits into the next tile, so a shift taken too early
        shows on tiles 1 to 7. After the second, a whole write shifts out
        the reset values. An update two edges
@@ -188,6 +218,40 @@
        underflow flag returns after ``flag_clear`` while a starved chain's
        new words set no overflow.
      - 99,900
+   * - ``+test=clip``
+     - Tile 2s + 1 clamps at stage s (correction, HB1, HB2, HB3) by one
+       LSB on rail I and reaches -131072 exactly on rail Q, tile 2s the
+       other way round with +131071 exactly on rail I, so every stage
+       and rail is seen both ways in one capture of all 930 bits, with
+       the other rail's flag clear. ``status_clear`` then clears both
+       flags of every tile.
+     - 56,300
+   * - ``+test=clip_clear``
+     - ``status_clear`` is held at 1 while clamps are in flight and
+       released. Tile 2s + 1 clamps at stage s in the first sample that
+       a cleared flag reports (N + 3, N + 2, N + 1 and N for the
+       correction, HB1, HB2 and HB3, with N the first sample taken with
+       ``status_clear`` at 0), tile 2s one sample earlier, on rail I and
+       then on rail Q. A first update, which changes only a gain,
+       places N for an update edge in a known core cycle modulo 4, and
+       ser_data must confirm N for every tile.
+     - 112,100
+   * - ``+test=clip_reset``
+     - Every clip flag set in mid-traffic. The shortest ring reset: the
+       capture on the first edge that takes one reads every status bit
+       as 0, and the next reads the flags still set in the core. The
+       traffic then becomes a square wave at a quarter of the sample
+       rate, rail Q one sample behind rail I, so that every sample
+       clamps at HB1 on one rail and the reset meets a clamp register at
+       1 in every tile. The shortest core reset: a capture on the first
+       ring edge after its release still reads the flags set, and the
+       next, with only zeros fed since the release, reads them clear.
+     - 93,500
+   * - ``+test=clip_reset_both +seed=N``
+     - Random delays and random clip flags, checked, then both resets
+       together at their shortest. The first capture reads the reset
+       values, and the next reads the flags clear.
+     - 75,100
 
 Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends
 it at 200 us of simulated time.
@@ -202,7 +266,7 @@
 therefore has a second form,
 ``+test=workload +gate_rates``, which counts the pulses of every clock
 gate from the end of bring-up to 100 cycles after the last DFE word
-(N = 19,361 cycles, with 914 ring shifts and one update) and compares
+(N = 19,361 cycles, with 930 ring shifts and one update) and compares
 each count with the rate of the stage behind the gate.
 
 .. list-table::
diff -ruN a/tb/dstx_tb.sv b/tb/dstx_tb.sv
--- a/tb/dstx_tb.sv	2026-12-24 22:57:20.832915378 +0000
+++ b/tb/dstx_tb.sv	2026-12-24 22:57:20.835534378 +0000
@@ -22,8 +22,8 @@
   localparam int PIPE_MAX = 16;
   localparam int FIFO_WORDS = 20;
 
-  // Ring length from the segment tables (eight 104-bit tiles and 82 top bits)
-  localparam int TILE_BITS = 104;
+  // Ring length from the segment tables (eight 106-bit tiles and 82 top bits)
+  localparam int TILE_BITS = 106;
   localparam int TOP_BITS = 82;
   localparam int TOP_BASE = 8 * TILE_BITS;
   localparam int RING_BITS = TOP_BASE + TOP_BITS;
@@ -69,6 +69,7 @@
   int    cyc = 0;
   int    ring_edges = 0;
   int    ring_edge_cycle = 0;
+  int    ring_edge_history [4] = '{default: 0};
   logic  core_rst_sampled = 1'b0;
   bit    finished = 1'b0;
 
@@ -146,6 +147,10 @@
   logic [1:0] model_overload [8] = '{default: 2'b00};
   int         model_overload_frame [8] = '{default: 0};
 
+  // Clip flags of the model, kept the same way
+  logic [1:0] model_clip [8] = '{default: 2'b00};
+  int         model_clip_frame [8] = '{default: 0};
+
   // Ring model
   logic [RING_BITS-1:0] ring_bits;
   int                   ring_shift_edges = 0;
@@ -166,6 +171,11 @@
   int                   capture_epoch;
   logic [1:0]           capture_overload [8];
   int                   capture_overload_frame [8];
+  logic [7:0]           read_clip_i;
+  logic [7:0]           read_clip_q;
+  logic [1:0]           capture_clip [8];
+  int                   capture_clip_frame [8];
+  bit                   capture_cleared;
 
   // DFE driver
   int  dfe_run = -1;
@@ -216,6 +226,19 @@
   logic [31:0]  coef_update_input [160];
   logic [31:0]  overload_input [216];
 
+  // Inputs of the clip runs, one rail each, and their extremes
+  localparam int     CLIP_WORDS = 160;
+  localparam int     SQUARE_LEVEL = 25000;
+  localparam int     BURST_HALF = 10;
+  localparam longint LIMIT_HIGH = 131071;
+  localparam longint LIMIT_LOW = -131072;
+  logic [31:0]       clip_input [8][CLIP_WORDS];
+  int                clip_start [8] = '{default: 32'h3fff_ffff};
+  int                clip_switch = 32'h3fff_ffff;
+  int                clip_expect_frame [8];
+  int                clip_clamp_at [8];
+  int                clip_event;
+
   // Design
   dstx_top dut (
     .core_clk     (core_clk),
@@ -395,6 +418,8 @@
     for (int k = 0; k < 8; k++) begin
       model_overload[k] = 2'b00;
       model_overload_frame[k] = 0;
+      model_clip[k] = 2'b00;
+      model_clip_frame[k] = 0;
     end
     for (int p = 0; p < pending_count; p++) begin
       if (pending_run[p] >= 0) begin
@@ -711,6 +736,15 @@
         model_overload_frame[chain] = frame;
       end
     end
+    if ({kept[0].tile.clip[1], kept[0].tile.clip[0]} != model_clip[chain]) begin
+      model_clip[chain] = {kept[0].tile.clip[1], kept[0].tile.clip[0]};
+      model_clip_frame[chain] = frame;
+    end
+    foreach (kept[n]) begin
+      if ({kept[n].tile.clip[1], kept[n].tile.clip[0]} != model_clip[chain]) begin
+        model_clip_frame[chain] = frame;
+      end
+    end
     if (kept.size() > most_hypotheses) begin
       most_hypotheses = kept.size();
     end
@@ -1178,6 +1212,7 @@
   always @(posedge ring_clk) begin
     ring_edges = ring_edges + 1;
     ring_edge_cycle = cyc;
+    ring_edge_history[ring_edges % 4] = cyc;
     if (ring_shift === 1'b1 || ring_capture === 1'b1) begin
       ring_shift_edges = ring_shift_edges + 1;
     end
@@ -1296,9 +1331,12 @@
     expected = ring_bits;
     capture_frame = next_frame;
     capture_epoch = epoch_number;
+    capture_cleared = capture_flags_clear;
     for (int k = 0; k < 8; k++) begin
       capture_overload[k] = model_overload[k];
       capture_overload_frame[k] = model_overload_frame[k];
+      capture_clip[k] = model_clip[k];
+      capture_clip_frame[k] = model_clip_frame[k];
     end
     ring_transfer(next_image, readback);
     wrong = -1;
@@ -1317,6 +1355,8 @@
       read_underflow[k] = readback[TOP_BASE + 74 + k];
       read_overload_i[k] = readback[(7 - k) * TILE_BITS + 102];
       read_overload_q[k] = readback[(7 - k) * TILE_BITS + 103];
+      read_clip_i[k] = readback[(7 - k) * TILE_BITS + 104];
+      read_clip_q[k] = readback[(7 - k) * TILE_BITS + 105];
     end
   endtask
 
@@ -1338,6 +1378,48 @@
                        read_overload_i[k], capture_overload[k][1], capture_overload[k][0]));
       end
     end
+    expect_model_clip(what, 40);
+  endtask
+
+  // Clip flags against the model at the capture, for tiles whose model flags
+  // had held still for the given number of frames around it. The capture
+  // reads the flags 2 to 3 ring cycles back, which lie 5 to 15 frames before
+  // the frame that ser_data shows at the capture, so 16 frames before it
+  // make the check exact. A capture that a ring reset has cleared reads 0.
+  task automatic expect_model_clip(input string what, input int frames);
+    logic [1:0] held;
+    for (int k = 0; k < 8; k++) begin
+      held = capture_cleared ? 2'b00 : capture_clip[k];
+      if (!capture_cleared && (capture_epoch != epoch_number || capture_frame - capture_clip_frame[k] < frames
+          || frames >= 40 && model_clip_frame[k] > capture_frame && model_clip_frame[k] - capture_frame < frames)) begin
+        continue;
+      end
+      if (read_clip_i[k] !== held[0] || read_clip_q[k] !== held[1]) begin
+        fail($sformatf("%s: tile %0d clip flags read %b%b (bits 105, 104), the model holds %b%b", what, k, read_clip_q[k],
+                       read_clip_i[k], held[1], held[0]));
+      end
+    end
+  endtask
+
+  // Directed clip checks: the flags that the stimulus was built to give, held
+  // by the model for 16 frames before the capture and read back exactly
+  task automatic expect_clip(input string what, input logic [7:0] clip_i, input logic [7:0] clip_q);
+    for (int k = 0; k < 8; k++) begin
+      if (capture_cleared) begin
+        continue;
+      end
+      if (capture_epoch != epoch_number || capture_frame - capture_clip_frame[k] < 16) begin
+        fail($sformatf("bench: %s: tile %0d's model clip flags moved %0d frames before the capture", what, k,
+                       capture_frame - capture_clip_frame[k]));
+      end else if (capture_clip[k] !== {clip_q[k], clip_i[k]}) begin
+        fail($sformatf("bench: %s: tile %0d's model holds clip flags %b%b, the stimulus was built for %b%b", what, k,
+                       capture_clip[k][1], capture_clip[k][0], clip_q[k], clip_i[k]));
+      end
+    end
+    if (read_clip_i !== clip_i || read_clip_q !== clip_q) begin
+      fail($sformatf("%s: clip_i %b clip_q %b (tiles 7 to 0), expected %b %b", what, read_clip_i, read_clip_q, clip_i,
+                     clip_q));
+    end
   endtask
 
   task automatic expect_buffer_flags(input string what, input logic [7:0] overflow, input logic [7:0] underflow);
@@ -1356,6 +1438,7 @@
                      read_overflow, read_underflow, read_overload_i, read_overload_q, overflow, underflow, overload,
                      overload));
     end
+    expect_model_clip(what, 40);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1440,6 +1523,18 @@
     if (dfe_pattern[chain] == 3 && index < 216) begin
       return overload_input[index];
     end
+    if (dfe_pattern[chain] == 4) begin
+      return (index < CLIP_WORDS) ? clip_input[chain][index] : 32'h0;
+    end
+    if (dfe_pattern[chain] == 5) begin
+      return clip_input[chain][index % CLIP_WORDS];
+    end
+    if (dfe_pattern[chain] == 6) begin
+      return clip_word(chain, index);
+    end
+    if (dfe_pattern[chain] == 7) begin
+      return square_word(index);
+    end
     return sample_word(chain, run, index);
   endfunction
 
@@ -1732,6 +1827,9 @@
     logic [3:0]      lanes [4096];
     logic [3:0]      late [4096];
     logic [3:0]      flags [4096];
+    logic [31:0]     clip_vector [1024];
+    logic [3:0]      clear_bits [1024];
+    logic [3:0]      clip_bits [1024];
     logic [17:0]     set [6];
     logic [15:0]     nibbles;
     tile_config_t    tile;
@@ -1743,6 +1841,13 @@
       late[i] = 'x;
       flags[i] = 'x;
     end
+    // flag and clear lines hold 0 to 3, so 4'hf marks a line not in the file
+    // in two-state simulation as well
+    for (int i = 0; i < 1024; i++) begin
+      clip_vector[i] = '0;
+      clear_bits[i] = 4'hf;
+      clip_bits[i] = 4'hf;
+    end
     wrong = 0;
     if (which == "workload") begin
       for (int k = 0; k < 8; k++) begin
@@ -1780,6 +1885,49 @@
           end
         end
       end
+    end else if (which == "clip") begin
+      $readmemh("tests/cases/clip_input.hex", clip_vector);
+      $readmemh("tests/cases/clip_expected.hex", lanes);
+      $readmemh("tests/cases/clip_clear.hex", clear_bits);
+      $readmemh("tests/cases/clip_flags.hex", clip_bits);
+      $readmemh("tests/cases/clip_set.hex", set);
+      model = new();
+      model.settings.coef_a = set[0][15:0];
+      model.settings.coef_b = set[1][15:0];
+      model.settings.coef_c = set[2][15:0];
+      model.settings.coef_d = set[3][15:0];
+      model.settings.offset_i = set[4];
+      model.settings.offset_q = set[5];
+      frames = 0;
+      while (frames < 1023 && clip_bits[frames] != 4'hf) begin
+        frames++;
+      end
+      if (frames == 0 || clear_bits[frames - 1] == 4'hf || clear_bits[frames] != 4'hf) begin
+        fail($sformatf("model: the clip vector files do not hold %0d frames each", frames));
+      end
+
+      // a flag line holds after edge c + 24 of its frame, which the model
+      // finishes four frames later
+      for (int m = 0; m < frames + 4; m++) begin
+        model.settings.status_clear = (m < frames) ? clear_bits[m][0] : 1'b0;
+        nibbles = model.step_frame((m < frames) ? clip_vector[m][15:0] : 16'h0, (m < frames) ? clip_vector[m][31:16] : 16'h0);
+        for (int j = 0; j < 4 && m < frames; j++) begin
+          if (nibbles[4 * j +: 4] !== lanes[4 * m + j]) begin
+            wrong++;
+            if (wrong <= 4) begin
+              fail($sformatf("model: clip cycle %0d gives %h, the vector file %h", 4 * m + j, nibbles[4 * j +: 4],
+                             lanes[4 * m + j]));
+            end
+          end
+        end
+        if (m >= 4 && model.clip_trace[2] !== clip_bits[m - 4][1:0]) begin
+          wrong++;
+          if (wrong <= 4) begin
+            fail($sformatf("model: clip flags after frame %0d are %b, the vector file %b", m - 4, model.clip_trace[2],
+                           clip_bits[m - 4][1:0]));
+          end
+        end
+      end
     end else if (which == "coef_update") begin
       $readmemh("tests/cases/coef_update_input.hex", samples);
       $readmemh("tests/cases/coef_update_expected.hex", lanes);
@@ -2882,6 +3030,615 @@
     expect_buffer_flags("starved chains after flag_clear", 8'h00, 8'hff);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Clip flags
+
+  // One rail of a sequence on a fresh model with the given offset. Returns
+  // the model, with each stage's extremes, and counts the frames in which
+  // each stage clamped and the last of them.
+  function automatic dstx_chain_model clip_trial(logic [15:0] values [CLIP_WORDS], int rail, int offset,
+                                                 output int clamp_count [4], output int clamp_frame [4]);
+    dstx_chain_model model;
+    int              stage_of [8];
+    bit              hit [4];
+    stage_of = '{0, 1, 2, 2, 3, 3, 3, 3};
+    model = new();
+    if (rail == 0) begin
+      model.settings.offset_i = 18'(offset);
+    end else begin
+      model.settings.offset_q = 18'(offset);
+    end
+    clamp_count = '{default: 0};
+    clamp_frame = '{default: -1};
+    for (int m = 0; m < CLIP_WORDS + 40; m++) begin
+      if (rail == 0) begin
+        void'(model.step_frame((m < CLIP_WORDS) ? values[m] : 16'h0, 16'h0));
+      end else begin
+        void'(model.step_frame(16'h0, (m < CLIP_WORDS) ? values[m] : 16'h0));
+      end
+      hit = '{default: 1'b0};
+      for (int point = 0; point < 8; point++) begin
+        if (model.clamp_event[rail][point]) begin
+          hit[stage_of[point]] = 1'b1;
+        end
+      end
+      for (int stage = 0; stage < 4; stage++) begin
+        if (hit[stage]) begin
+          clamp_count[stage]++;
+          clamp_frame[stage] = m;
+        end
+      end
+    end
+    return model;
+  endfunction
+
+  function automatic longint clip_peak(dstx_chain_model model, int rail, int stage, bit high);
+    return high ? model.raw_high[rail][stage] : model.raw_low[rail][stage];
+  endfunction
+
+  // One rail's input that brings a stage's result exactly to the limit and
+  // nowhere beyond it. The correction gets one full-scale sample, a half-band
+  // a windowed tone whose crest falls on one of its odd outputs, between the
+  // samples of the stage before. The offset sets the last LSBs, because a
+  // constant passes every stage with a gain of exactly 1.
+  function automatic void clip_build(int stage, int rail, bit high, int centre, output logic [15:0] values [CLIP_WORDS],
+                                     output int offset);
+    real             frequency [4];
+    real             crest [4];
+    real             low;
+    real             high_amplitude;
+    real             amplitude;
+    real             angle;
+    longint          target;
+    longint          gap;
+    dstx_chain_model model;
+    int              clamp_count [4];
+    int              clamp_frame [4];
+    frequency = '{0.0, 0.25, 0.35, 0.38};
+    crest = '{0.0, 0.5, 0.25, 0.125};
+    target = high ? LIMIT_HIGH : LIMIT_LOW;
+    values = '{default: 16'h0};
+    offset = 0;
+    if (stage == 0) begin
+      values[centre] = high ? 16'sd32767 : -16'sd32768;
+      offset = high ? 3 : 0;
+      return;
+    end
+
+    // largest tone that stays within the limit
+    low = 0.0;
+    high_amplitude = 160000.0;
+    for (int step = 0; step < 24; step++) begin
+      amplitude = (low + high_amplitude) / 2.0;
+      clip_tone(values, centre, amplitude * (high ? 1.0 : -1.0), frequency[stage], crest[stage]);
+      model = clip_trial(values, rail, 0, clamp_count, clamp_frame);
+      if (high ? clip_peak(model, rail, stage, high) > target : clip_peak(model, rail, stage, high) < target) begin
+        high_amplitude = amplitude;
+      end else begin
+        low = amplitude;
+      end
+    end
+    clip_tone(values, centre, low * (high ? 1.0 : -1.0), frequency[stage], crest[stage]);
+
+    // the crest sample, then the offset, close the gap
+    for (int step = 0; step < 64; step++) begin
+      model = clip_trial(values, rail, 0, clamp_count, clamp_frame);
+      gap = target - clip_peak(model, rail, stage, high);
+      if (high ? gap <= 3 : gap >= -3) begin
+        offset = int'(gap);
+        return;
+      end
+      values[centre] = values[centre] + (high ? 16'sd1 : -16'sd1);
+    end
+    fail($sformatf("bench: no input brings stage %0d of rail %0d to its limit", stage, rail));
+  endfunction
+
+  function automatic void clip_tone(output logic [15:0] values [CLIP_WORDS], input int centre, input real amplitude,
+                                    input real frequency, input real crest);
+    real window;
+    int  value;
+    values = '{default: 16'h0};
+    for (int u = -BURST_HALF; u <= BURST_HALF; u++) begin
+      window = 0.5 + 0.5 * $cos(3.141592653589793 * u / (BURST_HALF + 1));
+      value = int'(amplitude * window * $cos(6.283185307179586 * frequency * (u - crest)) / 4.0);
+      values[centre + u] = 16'((value > 32767) ? 32767 : (value < -32768) ? -32768 : value);
+    end
+  endfunction
+
+  // The stage reaches its limit exactly (clamp 0) or one LSB beyond it
+  // (clamp 1); no earlier stage clamps, and without the clamp none at all
+  function automatic void clip_verify(logic [15:0] values [CLIP_WORDS], int rail, int offset, int stage, bit high,
+                                      bit clamp, int frame);
+    dstx_chain_model model;
+    int              clamp_count [4];
+    int              clamp_frame [4];
+    longint          expected;
+    model = clip_trial(values, rail, offset, clamp_count, clamp_frame);
+    expected = high ? LIMIT_HIGH + clamp : LIMIT_LOW - clamp;
+    if (clip_peak(model, rail, stage, high) != expected) begin
+      fail($sformatf("bench: rail %0d stage %0d reaches %0d, not %0d", rail, stage, clip_peak(model, rail, stage, high),
+                     expected));
+    end
+    for (int earlier = 0; earlier < 4; earlier++) begin
+      if ((earlier < stage || !clamp) && clamp_count[earlier] != 0) begin
+        fail($sformatf("bench: rail %0d input for stage %0d clamps at stage %0d", rail, stage, earlier));
+      end
+    end
+    if (clamp && (clamp_count[stage] != 1 || frame >= 0 && clamp_frame[stage] != frame)) begin
+      fail($sformatf("bench: rail %0d stage %0d clamps in %0d frames, the last %0d, not once in frame %0d", rail, stage,
+                     clamp_count[stage], clamp_frame[stage], frame));
+    end
+  endfunction
+
+  // Each stage and rail: tile 2s + 1 clamps at stage s on rail I and reaches
+  // the limit exactly on rail Q, tile 2s the other way round (I at +131071,
+  // Q at -131072). The capture is read through all 930 bits.
+  task automatic test_clip();
+    logic [15:0] values [CLIP_WORDS];
+    int          offset;
+    int          edge_cycle;
+    bit          clamp;
+    logic [7:0]  expect_i;
+    logic [7:0]  expect_q;
+    check_model("clip");
+    cfg_reset();
+    expect_i = '0;
+    expect_q = '0;
+    for (int k = 0; k < 8; k++) begin
+      for (int rail = 0; rail < 2; rail++) begin
+        clamp = (k % 2 == 1) ^ (rail == 1);
+        clip_build(k / 2, rail, rail == 0, 40, values, offset);
+        if (clamp) begin
+          offset += (rail == 0) ? 1 : -1;
+        end
+        clip_verify(values, rail, offset, k / 2, rail == 0, clamp, -1);
+        for (int n = 0; n < CLIP_WORDS; n++) begin
+          clip_input[k][n][16 * rail +: 16] = values[n];
+        end
+        if (rail == 0) begin
+          cfg_tiles[k].offset_i = 18'(offset);
+          expect_i[k] = clamp;
+        end else begin
+          cfg_tiles[k].offset_q = 18'(offset);
+          expect_q[k] = clamp;
+        end
+      end
+      $display("CLIP tile %0d: stage %0d, rail I %s (offset %0d), rail Q %s (offset %0d)", k, k / 2,
+               expect_i[k] ? "one LSB beyond +131071" : "exactly +131071", $signed(cfg_tiles[k].offset_i),
+               expect_q[k] ? "one LSB beyond -131072" : "exactly -131072", $signed(cfg_tiles[k].offset_q));
+    end
+    if (errors > 0) begin
+      return;
+    end
+    bring_up();
+
+    cfg_top.run = 1'b1;
+    dfe_clear();
+    dfe_arm_blocks = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      dfe_limit[k] = NEVER / 2;
+      dfe_pattern[k] = 4;
+    end
+    dfe_armed = 1'b1;
+    ring_write_cfg();
+    edge_cycle = run_edge[last_run_id];
+    wait_until_cycle(edge_cycle + 4 * (PREFILL + CLIP_WORDS) + 200);
+
+    // status_clear then clears both flags of every tile
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].status_clear = 1'b1;
+    end
+    ring_read_cfg();
+    expect_buffer_flags("clip", 8'h00, 8'h00);
+    expect_clip("clip", expect_i, expect_q);
+    ring_update_now();
+    ring_idle(8);
+    ring_read_cfg();
+    expect_buffer_flags("clip under status_clear", 8'h00, 8'h00);
+    expect_clip("clip under status_clear", 8'h00, 8'h00);
+  endtask
+
+  // Inputs that set the chosen flags once per pass of CLIP_WORDS samples:
+  // tile k clamps rail I at stage k mod 4 and rail Q at stage (k + 2) mod 4,
+  // and a tile whose bit is 0 reaches that stage's limit exactly instead
+  task automatic clip_inputs(input logic [7:0] clip_i, input logic [7:0] clip_q);
+    logic [15:0] values [CLIP_WORDS];
+    int          offset;
+    int          stage;
+    bit          clamp;
+    for (int k = 0; k < 8; k++) begin
+      for (int rail = 0; rail < 2; rail++) begin
+        stage = (k + 2 * rail) % 4;
+        clamp = (rail == 0) ? clip_i[k] : clip_q[k];
+        clip_build(stage, rail, rail == 0, 40, values, offset);
+        if (clamp) begin
+          offset += (rail == 0) ? 1 : -1;
+        end
+        clip_verify(values, rail, offset, stage, rail == 0, clamp, -1);
+        for (int n = 0; n < CLIP_WORDS; n++) begin
+          clip_input[k][n][16 * rail +: 16] = values[n];
+        end
+        if (rail == 0) begin
+          cfg_tiles[k].offset_i = 18'(offset);
+        end else begin
+          cfg_tiles[k].offset_q = 18'(offset);
+        end
+      end
+    end
+  endtask
+
+  // A square wave at a quarter of the sample rate, rail Q one sample behind
+  // rail I. HB1's odd output between two equal samples overshoots them by
+  // about 40%, so every sample clamps at HB1 on one rail or the other.
+  function automatic logic [31:0] square_word(int index);
+    logic [15:0] value_i;
+    logic [15:0] value_q;
+    value_i = ((index / 2) % 2 == 0) ? 16'(SQUARE_LEVEL) : 16'(-SQUARE_LEVEL);
+    value_q = (((index + 1) / 2) % 2 == 0) ? 16'(SQUARE_LEVEL) : 16'(-SQUARE_LEVEL);
+    return {value_q, value_i};
+  endfunction
+
+  // Every tile must clamp at HB1 on one rail in every frame of the square
+  // wave, with the tile's own offsets
+  function automatic void square_verify();
+    dstx_chain_model model;
+    logic [31:0]     word;
+    for (int k = 0; k < 8; k++) begin
+      model = new();
+      model.settings = cfg_tiles[k];
+      for (int m = 0; m < 48; m++) begin
+        word = square_word(m);
+        void'(model.step_frame(word[15:0], word[31:16]));
+        if (m >= 16 && !model.clamp_event[0][1] && !model.clamp_event[1][1]) begin
+          fail($sformatf("bench: the square wave leaves tile %0d without an HB1 clamp in frame %0d", k, m));
+          return;
+        end
+      end
+    end
+  endfunction
+
+  task automatic clip_traffic();
+    dfe_clear();
+    dfe_arm_blocks = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      dfe_limit[k] = NEVER / 2;
+      dfe_pattern[k] = 5;
+    end
+    dfe_armed = 1'b1;
+  endtask
+
+  // Each reset alone in mid-traffic with every clip flag set, and a capture
+  // on the first edge after it
+  task automatic test_clip_reset();
+    int   edge_cycle;
+    int   assert_edge;
+    logic sdo;
+    bring_up();
+    cfg_reset();
+    cfg_top.run = 1'b1;
+    clip_inputs(8'hff, 8'hff);
+    clip_traffic();
+    ring_write_cfg();
+    edge_cycle = run_edge[last_run_id];
+    wait_until_cycle(edge_cycle + 4 * (PREFILL + CLIP_WORDS) + 200);
+
+    // the shortest ring reset clears the status synchronizers only: the
+    // first capture reads every status bit as 0, the next the core's flags
+    ring_reset_pulse(4, 1'b1);
+    ring_wait_ready();
+    capture_flags_clear = 1'b1;
+    ring_read(ring_image(cfg_top, cfg_tiles));
+    capture_flags_clear = 1'b0;
+    expect_flags("clip_reset: first capture after the ring reset", 8'h00, 8'h00, 8'h00);
+    if (read_clip_i !== 8'h00 || read_clip_q !== 8'h00) begin
+      fail($sformatf("clip_reset: the first capture after the ring reset reads clip_i %b clip_q %b", read_clip_i,
+                     read_clip_q));
+    end
+    ring_read(ring_image(cfg_top, cfg_tiles));
+    expect_buffer_flags("clip_reset: capture after the ring reset", 8'h00, 8'h00);
+    expect_clip("clip_reset: capture after the ring reset", 8'hff, 8'hff);
+
+    // switch to the square wave, so that the core reset below finds an HB1
+    // clamp register at 1 in every tile whatever its timing
+    square_verify();
+    for (int k = 0; k < 8; k++) begin
+      dfe_pattern[k] = 7;
+    end
+    wait_cycles(4 * (2 * PREFILL + 32));
+
+    // the shortest core reset in mid-traffic clears the flags in the core.
+    // A capture on the first ring edge after its release still reads them
+    // set, because the synchronizers took them two edges before, while the
+    // reset had not yet reached the tiles; the next capture reads them clear.
+    dfe_clear();
+    dfe_restart_run = -1;
+    dfe_restart = 1'b1;
+    assert_edge = cyc;
+    core_reset_pulse(16, 1'b1);
+    ring_align();
+    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1, sdo);
+    if (ring_edge_history[(ring_edges - 2) % 4] >= assert_edge + RESET_GRACE) begin
+      fail("bench: the capture after the core reset comes later than the synchronizers allow for");
+    end
+    expected_bits = ring_image(cfg_top, cfg_tiles);
+    ring_transfer(expected_bits, expected_bits);
+    read_clip_i = '0;
+    read_clip_q = '0;
+    for (int k = 0; k < 8; k++) begin
+      read_clip_i[k] = expected_bits[(7 - k) * TILE_BITS + 104];
+      read_clip_q[k] = expected_bits[(7 - k) * TILE_BITS + 105];
+    end
+    if (read_clip_i !== 8'hff || read_clip_q !== 8'hff) begin
+      fail($sformatf("clip_reset: the capture on the first ring edge after the core reset reads clip_i %b clip_q %b, expected all set",
+                     read_clip_i, read_clip_q));
+    end
+    cfg_top.run = 1'b0;
+    ring_read_cfg();
+    expect_buffer_flags("clip_reset: capture after the core reset", 8'h00, 8'h00);
+    expect_clip("clip_reset: capture after the core reset", 8'h00, 8'h00);
+  endtask
+
+  // Both resets together at their shortest from a random state: random flags
+  // set by random inputs at random delays, then a capture on the first edge
+  // that takes one, which must read the reset values, and one after it
+  task automatic test_clip_reset_both();
+    int         seed;
+    int         edge_cycle;
+    logic [7:0] clip_i;
+    logic [7:0] clip_q;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    clip_i = 8'($urandom);
+    clip_q = 8'($urandom);
+    bring_up();
+    cfg_reset();
+    cfg_top.run = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      cfg_top.delay[k] = 7'($urandom_range(127, 0));
+    end
+    clip_inputs(clip_i, clip_q);
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].status_clear = 1'b0;
+    end
+    clip_traffic();
+    ring_write_cfg();
+    edge_cycle = run_edge[last_run_id];
+    wait_until_cycle(edge_cycle + 4 * (PREFILL + 127 + CLIP_WORDS) + 200);
+    ring_read_cfg();
+    expect_buffer_flags("clip_reset_both: before the resets", 8'h00, 8'h00);
+    expect_clip("clip_reset_both: before the resets", clip_i, clip_q);
+
+    // both at their shortest, the core released on a later ring cycle
+    ring_align();
+    #1.0;
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    ring_aligned = 1'b0;
+    dfe_clear();
+    dfe_restart_run = -1;
+    dfe_restart = 1'b1;
+    repeat (4) begin
+      @(negedge ring_clk);
+    end
+    ring_reset_release(1'b1);
+    core_reset_release(1'b0);
+    cfg_reset();
+    ring_wait_ready();
+    capture_flags_clear = 1'b1;
+    ring_read(ring_image(cfg_top, cfg_tiles));
+    capture_flags_clear = 1'b0;
+    expect_flags("clip_reset_both: first capture", 8'h00, 8'h00, 8'h00);
+    if (read_clip_i !== 8'h00 || read_clip_q !== 8'h00) begin
+      fail($sformatf("clip_reset_both: the first capture reads clip_i %b clip_q %b", read_clip_i, read_clip_q));
+    end
+    ring_read(ring_image(cfg_top, cfg_tiles));
+    expect_flags("clip_reset_both: second capture", 8'h00, 8'h00, 8'h00);
+    expect_clip("clip_reset_both: second capture", 8'h00, 8'h00);
+  endtask
+
+  // The rail under test carries only the clamp inputs placed by clip_start,
+  // the other one a marker tone, whose gain changes with every status_clear
+  // update so that ser_data shows the sample from which the tile applies it.
+  // Rail I is under test below sample clip_switch, rail Q from it on.
+  function automatic logic [31:0] clip_word(int chain, int index);
+    logic [15:0] marker;
+    logic [15:0] test;
+    marker = 16'(int'(8000.0 * $cos(0.05 * index + chain)));
+    test = '0;
+    if (index >= clip_start[chain] && index < clip_start[chain] + CLIP_WORDS) begin
+      test = clip_input[chain][index - clip_start[chain]][15:0];
+    end
+    return (index < clip_switch) ? {marker, test} : {test, marker};
+  endfunction
+
+  // The cycle count that a ring edge this many edges ahead will see. The
+  // core clock's half period is rounded to the time precision of 1 ps.
+  function automatic int ring_edge_cycle_ahead(int edges);
+    real edge_time;
+    real half;
+    half = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
+    edge_time = ring_phase_ns + ring_period_ns * (ring_edges + edges - 1);
+    return int'($floor((edge_time - half) / (2.0 * half))) + 1;
+  endfunction
+
+  // Every kept hypothesis of a chain must agree on the frame of a tile update
+  function automatic int tile_update_frame(int chain, int event_index);
+    int frame;
+    frame = UNSET;
+    for (int n = 0; n < hypotheses[chain].size(); n++) begin
+      if (hypotheses[chain][n].choice.size() <= 2 * event_index + 1) begin
+        return UNSET;
+      end
+      if (n == 0) begin
+        frame = hypotheses[chain][n].choice[2 * event_index + 1];
+      end else if (hypotheses[chain][n].choice[2 * event_index + 1] != frame) begin
+        return UNSET;
+      end
+    end
+    return frame;
+  endfunction
+
+  // Clamp inputs of one rail, one LSB beyond the limit of stage k / 2 in
+  // tile k. Their offsets must be in force well before they arrive, because
+  // a change of offset passes the filters as a step.
+  task automatic clip_clear_build(input int rail);
+    logic [15:0]     values [CLIP_WORDS];
+    dstx_chain_model model;
+    int              clamp_count [4];
+    int              clamp_frame [4];
+    int              offset;
+    for (int k = 0; k < 8; k++) begin
+      clip_start[k] = NEVER;
+      clip_build(k / 2, rail, rail == 0, 40, values, offset);
+      offset += (rail == 0) ? 1 : -1;
+      model = clip_trial(values, rail, offset, clamp_count, clamp_frame);
+      clip_verify(values, rail, offset, k / 2, rail == 0, 1'b1, clamp_frame[k / 2]);
+      clip_clamp_at[k] = clamp_frame[k / 2];
+      if (rail == 0) begin
+        cfg_tiles[k].offset_i = 18'(offset);
+      end else begin
+        cfg_tiles[k].offset_q = 18'(offset);
+      end
+      for (int n = 0; n < CLIP_WORDS; n++) begin
+        clip_input[k][n][15:0] = values[n];
+      end
+    end
+  endtask
+
+  // Shift in the image that releases status_clear and update on the first
+  // edge whose core cycle matches the calibration update's modulo 4. The
+  // clamp inputs are placed from the frame N that this gives: tile 2s + 1
+  // clamps at stage s in the first sample that the specification says a
+  // cleared flag reports (N + 3, N + 2, N + 1 and N for the correction, HB1,
+  // HB2 and HB3), tile 2s one sample earlier.
+  task automatic clip_clear_release(input int rail, input int calibration_cycle, input int calibration_frame [8],
+                                    input string what);
+    logic [RING_BITS-1:0] readback;
+    int                   first_report [4];
+    int                   idle;
+    int                   update_cycle;
+    int                   frame;
+    int                   target;
+    logic                 sdo;
+    first_report = '{3, 2, 1, 0};
+    ring_wait_ready();
+    idle = 0;
+    while ((ring_edge_cycle_ahead(RING_BITS + idle + 1) - calibration_cycle) % 4 != 0) begin
+      idle++;
+    end
+    update_cycle = ring_edge_cycle_ahead(RING_BITS + idle + 1);
+    for (int k = 0; k < 8; k++) begin
+      frame = calibration_frame[k] + (update_cycle - calibration_cycle) / 4;
+      target = frame + first_report[k / 2] - ((k % 2 == 0) ? 1 : 0);
+      clip_expect_frame[k] = frame;
+      clip_start[k] = target - hypotheses[k][0].run_start - PREFILL - clip_clamp_at[k];
+      if (clip_start[k] <= dfe_next[k] + 1) begin
+        fail($sformatf("bench: %s: tile %0d's clamp input at sample %0d would come after the DFE has sent it", what, k,
+                       clip_start[k]));
+      end
+    end
+    ring_transfer(ring_image(cfg_top, cfg_tiles), readback);
+    ring_idle(idle);
+    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, sdo);
+    if (last_update_edge != ring_edges || event_cycle[event_count - 1] != update_cycle) begin
+      fail($sformatf("bench: %s: the update was not taken at the predicted core cycle %0d", what, update_cycle));
+    end
+    clip_event = event_count - 1;
+  endtask
+
+  // status_clear held at 1 while clamps are in flight, then released; the
+  // capture must hold exactly the flags of the tiles whose clamp falls on
+  // or after the first sample reported
+  task automatic test_clip_clear();
+    int          edge_cycle;
+    int          calibration_cycle;
+    int          calibration_frame [8];
+    int          frame;
+    cfg_reset();
+    cfg_top.run = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].status_clear = 1'b1;
+    end
+    bring_up();
+    dfe_clear();
+    dfe_arm_blocks = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      dfe_limit[k] = NEVER / 2;
+      dfe_pattern[k] = 6;
+    end
+    dfe_armed = 1'b1;
+    ring_write_cfg();
+    edge_cycle = run_edge[last_run_id];
+    wait_until_cycle(edge_cycle + 4 * PREFILL + 200);
+
+    // calibration: a marker change alone places the tile's frame for an
+    // update in a known core cycle modulo 4
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].coef_d = 16'sd14000;
+    end
+    clip_clear_build(0);
+    ring_write_cfg();
+    calibration_cycle = event_cycle[event_count - 1];
+    ring_idle(20);
+    for (int k = 0; k < 8; k++) begin
+      calibration_frame[k] = tile_update_frame(k, event_count - 1);
+      if (calibration_frame[k] == UNSET || calibration_frame[k] >= NEVER) begin
+        fail($sformatf("bench: clip_clear: tile %0d's calibration update is not placed", k));
+        return;
+      end
+    end
+
+    // rail I under test
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].status_clear = 1'b0;
+      cfg_tiles[k].coef_d = 16'sd16384;
+    end
+    clip_clear_release(0, calibration_cycle, calibration_frame, "rail I");
+    ring_idle(20);
+    clip_clear_placed("rail I");
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].status_clear = 1'b1;
+      cfg_tiles[k].coef_a = 16'sd14000;
+    end
+    clip_clear_build(1);
+    ring_read_cfg();
+    expect_buffer_flags("clip_clear rail I", 8'h00, 8'h00);
+    expect_clip("clip_clear rail I", 8'b1010_1010, 8'h00);
+    clip_switch = dfe_next[0] + 8;
+    for (int k = 1; k < 8; k++) begin
+      if (dfe_next[k] + 8 > clip_switch) begin
+        clip_switch = dfe_next[k] + 8;
+      end
+    end
+    ring_update_now();
+    ring_idle(20);
+
+    // rail Q under test
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].status_clear = 1'b0;
+      cfg_tiles[k].coef_a = 16'sd16384;
+    end
+    clip_clear_release(1, calibration_cycle, calibration_frame, "rail Q");
+    ring_idle(20);
+    clip_clear_placed("rail Q");
+    ring_read_cfg();
+    expect_buffer_flags("clip_clear rail Q", 8'h00, 8'h00);
+    expect_clip("clip_clear rail Q", 8'h00, 8'b1010_1010);
+  endtask
+
+  // ser_data must have placed the release where the clamp inputs assumed it
+  task automatic clip_clear_placed(input string what);
+    int frame;
+    for (int k = 0; k < 8; k++) begin
+      frame = tile_update_frame(k, clip_event);
+      if (frame != clip_expect_frame[k]) begin
+        fail($sformatf("clip_clear %s: tile %0d applied the release from frame %0d, the calibration gives %0d", what, k,
+                       frame, clip_expect_frame[k]));
+      end
+    end
+  endtask
+
   initial begin
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -2914,6 +3671,10 @@
       "status_reset": test_status_reset();
       "random": test_random();
       "test_mode": test_test_mode();
+      "clip": test_clip();
+      "clip_reset": test_clip_reset();
+      "clip_reset_both": test_clip_reset_both();
+      "clip_clear": test_clip_clear();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/dstx_tb_pkg.sv b/tb/dstx_tb_pkg.sv
--- a/tb/dstx_tb_pkg.sv	2026-12-24 22:57:20.833015465 +0000
+++ b/tb/dstx_tb_pkg.sv	2026-12-24 22:57:20.836037211 +0000
@@ -7,6 +7,14 @@
   localparam int PREFILL = 64;
   localparam int NEVER = 32'h3fff_ffff;
 
+  // Edges after the cycle in which the tile takes a sample at which the clip
+  // flag register sees each clamp point of the sample: the correction's I
+  // result (Q two edges later), HB1, the two HB2 and the four HB3 odd outputs
+  localparam logic [31:0] CLAMP_EDGES [8] = '{
+    32'h0000_03c0, 32'h0001_e000, 32'h0006_0000, 32'h0018_0000,
+    32'h0020_0000, 32'h0040_0000, 32'h0080_0000, 32'h0100_0000
+  };
+
   localparam longint F1 = 64'sd1 << 17;
   localparam longint F2 = 64'sd1 << 20;
   localparam longint F3 = 64'sd1 << 22;
@@ -91,6 +99,22 @@
     bit           quiet;
     logic [1:0]   flag_trace [4];
 
+    // Clip flags, kept per core edge from the cycle c in which the tile takes
+    // the sample: bit i of clip_clamp holds the stage clamps that the flag
+    // register sees at edge c + i, bit i of clip_clear the status_clear that
+    // judges that edge. Both are packed because a hypothesis copies the model
+    // in every frame.
+    bit [1:0]       clip;
+    bit [1:0][31:0] clip_clamp;
+    bit [31:0]      clip_clear;
+    bit [1:0][7:0]  clamp_event;
+    logic [1:0]     clip_trace [4];
+
+    // Extremes of each stage's rounded result before saturation (correction,
+    // HB1, HB2, HB3), which the clip runs use to build their inputs
+    longint       raw_high [2][4];
+    longint       raw_low [2][4];
+
     function new();
       pair_count[0] = (HB1_TAPS + 1) / 4;
       pair_count[1] = 3;
@@ -103,9 +127,23 @@
       settings = tile_default();
       overload[0] = 1'b0;
       overload[1] = 1'b0;
+      clip = '0;
+      clip_clamp = '0;
+      clip_clear = '0;
+      raw_high = '{default: '{default: 0}};
+      raw_low = '{default: '{default: 0}};
       clear();
     endfunction
 
+    function void note_raw(int rail, int stage, longint value);
+      if (value > raw_high[rail][stage]) begin
+        raw_high[rail][stage] = value;
+      end
+      if (value < raw_low[rail][stage]) begin
+        raw_low[rail][stage] = value;
+      end
+    endfunction
+
     function void clear();
       for (int stage = 0; stage < 3; stage++) begin
         for (int rail = 0; rail < 2; rail++) begin
@@ -130,6 +168,9 @@
       s3 = other.s3;
       overload = other.overload;
       quiet = other.quiet;
+      clip = other.clip;
+      clip_clamp = other.clip_clamp;
+      clip_clear = other.clip_clear;
     endfunction
 
     function bit same_as(dstx_chain_model other);
@@ -142,10 +183,14 @@
       if (overload != other.overload || quiet != other.quiet) begin
         return 1'b0;
       end
+      if (clip != other.clip || clip_clamp != other.clip_clamp || clip_clear != other.clip_clear) begin
+        return 1'b0;
+      end
       return history == other.history;
     endfunction
 
-    function void halfband(int stage, int rail, longint sample, output longint even, output longint odd);
+    function void halfband(int stage, int rail, longint sample, output longint even, output longint odd,
+                           output bit clamped);
       int     count;
       longint sum;
       count = pair_count[stage];
@@ -159,6 +204,8 @@
         sum += pairs[stage][j] * (history[stage][rail][count - j] + history[stage][rail][count - 1 + j]);
       end
       odd = sat18((sum + 16384) >>> 15);
+      clamped = (odd != (sum + 16384) >>> 15);
+      note_raw(rail, stage + 1, (sum + 16384) >>> 15);
     endfunction
 
     function longint clamp(longint value, int bits, inout bit clamped);
@@ -206,6 +253,37 @@
       second = (v1 > 0);
     endfunction
 
+    // Clamps of this frame's sample at the edges where the flag register sees
+    // them, then the flag through the last edge whose clamps are all known.
+    // The window of this frame's status_clear is edges c + 21 to c + 24.
+    function void clip_step();
+      for (int rail = 0; rail < 2; rail++) begin
+        for (int point = 0; point < 8; point++) begin
+          if (clamp_event[rail][point]) begin
+            clip_clamp[rail] |= (point == 0 && rail == 1) ? CLAMP_EDGES[0] << 2 : CLAMP_EDGES[point];
+          end
+        end
+      end
+      if (settings.status_clear) begin
+        clip_clear |= 32'h01e0_0000;
+      end
+      for (int offset = 6; offset <= 9; offset++) begin
+        for (int rail = 0; rail < 2; rail++) begin
+          if (clip_clear[offset]) begin
+            clip[rail] = 1'b0;
+          end else if (clip_clamp[rail][offset]) begin
+            clip[rail] = 1'b1;
+          end
+        end
+        clip_trace[offset - 6] = clip;
+      end
+
+      // next frame's cycle c is 4 edges on
+      clip_clamp[0] = (clip_clamp[0] & ~32'h3ff) >> 4;
+      clip_clamp[1] = (clip_clamp[1] & ~32'h3ff) >> 4;
+      clip_clear = (clip_clear & ~32'h3ff) >> 4;
+    endfunction
+
     function logic [15:0] step_frame(logic signed [15:0] in_i, logic signed [15:0] in_q);
       longint      corrected [2];
       longint      hb1_out [2][2];
@@ -214,8 +292,23 @@
       bit          first [2];
       bit          second [2];
       logic [15:0] nibbles;
+      longint      unsaturated;
+
+      // IQ correction, which a disabled sample still passes
+      unsaturated = (longint'(settings.coef_a) * longint'(in_i) + longint'(settings.coef_b) * longint'(in_q)
+                     + (longint'(settings.offset_i) <<< 12) + 2048) >>> 12;
+      corrected[0] = sat18(unsaturated);
+      clamp_event = '0;
+      clamp_event[0][0] = (corrected[0] != unsaturated);
+      note_raw(0, 0, unsaturated);
+      unsaturated = (longint'(settings.coef_c) * longint'(in_i) + longint'(settings.coef_d) * longint'(in_q)
+                     + (longint'(settings.offset_q) <<< 12) + 2048) >>> 12;
+      corrected[1] = sat18(unsaturated);
+      clamp_event[1][0] = (corrected[1] != unsaturated);
+      note_raw(1, 0, unsaturated);
 
       if (!settings.enable) begin
+        clip_step();
         clear();
         if (settings.status_clear) begin
           overload[0] = 1'b0;
@@ -227,12 +320,6 @@
         return 16'h0000;
       end
 
-      // IQ correction
-      corrected[0] = sat18((longint'(settings.coef_a) * longint'(in_i) + longint'(settings.coef_b) * longint'(in_q)
-                            + (longint'(settings.offset_i) <<< 12) + 2048) >>> 12);
-      corrected[1] = sat18((longint'(settings.coef_c) * longint'(in_i) + longint'(settings.coef_d) * longint'(in_q)
-                            + (longint'(settings.offset_q) <<< 12) + 2048) >>> 12);
-
       // Half-band chain, skipped while every history is zero
       if (quiet && corrected[0] == 0 && corrected[1] == 0) begin
         for (int rail = 0; rail < 2; rail++) begin
@@ -243,12 +330,14 @@
       end else begin
         quiet = 1'b0;
         for (int rail = 0; rail < 2; rail++) begin
-          halfband(0, rail, corrected[rail], hb1_out[rail][0], hb1_out[rail][1]);
+          halfband(0, rail, corrected[rail], hb1_out[rail][0], hb1_out[rail][1], clamp_event[rail][1]);
           for (int n = 0; n < 2; n++) begin
-            halfband(1, rail, hb1_out[rail][n], hb2_out[rail][2 * n], hb2_out[rail][2 * n + 1]);
+            halfband(1, rail, hb1_out[rail][n], hb2_out[rail][2 * n], hb2_out[rail][2 * n + 1],
+                     clamp_event[rail][2 + n]);
           end
           for (int n = 0; n < 4; n++) begin
-            halfband(2, rail, hb2_out[rail][n], hb3_out[rail][2 * n], hb3_out[rail][2 * n + 1]);
+            halfband(2, rail, hb2_out[rail][n], hb3_out[rail][2 * n], hb3_out[rail][2 * n + 1],
+                     clamp_event[rail][4 + n]);
           end
         end
         if (corrected[0] == 0 && corrected[1] == 0) begin
@@ -265,6 +354,8 @@
         end
       end
 
+      clip_step();
+
       // Modulators and mixer
       for (int cycle = 0; cycle < 4; cycle++) begin
         modulate(0, hb3_out[0][2 * cycle], hb3_out[0][2 * cycle + 1], first[0], second[0]);
