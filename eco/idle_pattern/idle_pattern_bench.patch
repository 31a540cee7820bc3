diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,10 +16,15 @@
 
 The model runs each chain from its core reset release, one frame of four
 cycles per sample, as the specification's section on sample timing
-describes. The first cycle after a release at which ``ser_data`` leaves 0
-is the model's cycle 0 on every lane. Every later cycle is compared with
+describes. A quiet lane shows the idle pattern of release 1.4, 1, 0, 1, 0
+in time (lane value 0101), so the whole port reads 5555_5555. The first
+cycle after a release at which ``ser_data`` leaves the idle pattern is the
+model's cycle 0 on every lane, which must read 1111 on all lanes at once
+and come at the recorded alignment. Every later cycle is compared with
 the model up to the 5th edge that samples the core reset asserted, and
-from the 6th ``ser_data`` must read 0.
+from the 6th ``ser_data`` must show the idle pattern. The model gives the
+idle pattern for every frame taken with ``enable`` at 0, and a chain whose
+buffer feeds zeros runs its modulators on zero input, as in release 1.3.
 
 Some instants are given by the specification only within a window: the
 frame of strobe 0 after ``ring_update`` sets ``run``, the frame from which
@@ -125,7 +130,7 @@
    * - ``ser_data`` still follows the model
      - up to a0+4
      - up to a0+1
-   * - ``ser_data`` reads 0
+   * - ``ser_data`` shows the idle pattern
      - from a0+5
      - from a0+2
    * - first ring shift, update or capture taken
@@ -177,8 +182,12 @@
        are written, each checked at its sample boundary. Tiles 6 and 7 get
        the overload vector, and their flags are read, held clear by
        ``status_clear`` and released. The even tiles are disabled for one
-       set and the odd ones for the next, and each is enabled again.
-     - 92,200
+       set and the odd ones for the next, and each is enabled again. Last,
+       two sets that disable the even and the odd tiles take turns by an
+       update and a capture on one ring edge, eight times, with the edge in
+       each phase of the frame twice, so every tile's enable falls and
+       rises with its apply cycle at the frame boundary and inside a frame.
+     - 133,700
    * - ``+test=core_reset``
      - The shortest core reset in mid-traffic after one update and after
        two, released before and after an edge, with a word on every slot
@@ -216,22 +225,26 @@
        chain: each chain earns a quarter word a cycle up to 48 words and
        spends them in bursts that start at a random fill, so the bus
        carries two words a cycle on average within the contract. One set
-       is changed in mid-traffic, and the flags must stay clear.
-     - 58,300
+       is changed in mid-traffic, and the flags must stay clear. Each set
+       disables a random tile, and a random chain is disabled at the top
+       while its tile runs on zero input. From the state that this leaves,
+       the shortest core reset comes in a random cycle, and then both
+       resets at their shortest, the core's released a random number of
+       cycles after the ring's.
+     - 60,000
    * - ``+test=test_mode``
-     - Power-up in test mode, with the first ring write shifted in from
-       the first edge that samples the ring's release, checked bit for bit
-       on the way out. A ring reset in mid-traffic clears ``ring_sdo`` on
-       its first edge, and a write of one tile's length from the first
-       edge after the release moves every tile's bits into the next. A
-       core reset in mid-traffic and a release, after which the update
-       left in the shift bits starts a run. Then both resets, functional
-       mode again while they are held, and a run in which chains 2, 5 and
-       6 send two, three and four words in one cycle, read back at their
-       places with the SRAM's old words for the dropped ones. Every chain
-       then starves and reads past 1024 with no old sample, and its
-       underflow flag returns after ``flag_clear`` while a starved chain's
-       new words set no overflow.
+     - Power-up in test mode, with the first ring write shifted in from the
+       first edge that samples the ring's release, checked bit for bit on the
+       way out. It disables tiles 2 and 5. A ring reset in mid-traffic clears
+       ``ring_sdo`` on its first edge, and a write of one tile's length from
+       the first edge after the release moves every tile's bits into the next.
+       A core reset in mid-traffic and a release, after which the update left
+       in the shift bits starts a run. Then both resets, functional mode again
+       while they are held, and a run in which chains 2, 5 and 6 send two,
+       three and four words in one cycle, read back at their places with the
+       SRAM's old words for the dropped ones. Every chain then starves and
+       reads past 1024 with no old sample, and its underflow flag returns
+       after ``flag_clear`` while a starved chain's new words set no overflow.
      - 99,900
    * - ``+test=clip``
      - Tile 2s + 1 clamps at stage s (correction, HB1, HB2, HB3) by one
diff -ruN a/tb/dstx_tb.sv b/tb/dstx_tb.sv
--- a/tb/dstx_tb.sv
+++ b/tb/dstx_tb.sv
@@ -11,8 +11,10 @@
   localparam int LATENCY = 24;
   localparam int MAX_LATENCY = 32;
 
-  // ser_data reads 0 from the 6th edge that samples the core reset asserted
+  // ser_data shows the idle pattern on every lane from the 6th edge that
+  // samples the core reset asserted
   localparam int RESET_GRACE = 5;
+  localparam logic [31:0] IDLE_PORT = {8{IDLE_LANE}};
 
   // Synchronizer stages that test_mode bypasses
   localparam int CORE_SYNC_STAGES = 3;
@@ -972,11 +974,11 @@
         tail_pending = 1'b0;
         check_tail(edge_cycle - release_cycle);
       end
-      if (check_enable && edge_cycle >= assert_cycle + RESET_GRACE && ser_data !== '0) begin
-        fail($sformatf("ser_data is %h after edge %0d of the core reset%s", ser_data, edge_cycle - assert_cycle - assert_bypass + 1,
-                       mode_text(assert_bypass)));
+      if (check_enable && edge_cycle >= assert_cycle + RESET_GRACE && ser_data !== IDLE_PORT) begin
+        fail($sformatf("ser_data is %h after edge %0d of the core reset%s, the idle pattern is %h", ser_data,
+                       edge_cycle - assert_cycle - assert_bypass + 1, mode_text(assert_bypass), IDLE_PORT));
       end
-      if (ser_data !== '0 && epoch_number > 0) begin
+      if (ser_data !== IDLE_PORT && epoch_number > 0) begin
         if (assert_bypass > 0 && edge_cycle - assert_cycle - assert_bypass + 1 > reset_lag_test) begin
           reset_lag_test = edge_cycle - assert_cycle - assert_bypass + 1;
         end
@@ -995,10 +997,11 @@
       end
       since = edge_cycle - release_cycle;
       if (alignment < 0) begin
-        if (ser_data !== '0) begin
+        if (ser_data !== IDLE_PORT) begin
           alignment = since;
           if (ser_data !== 32'hffff_ffff) begin
-            fail($sformatf("ser_data leaves 0 at %h after the core reset, not on all lanes at once", ser_data));
+            fail($sformatf("ser_data leaves the idle pattern at %h after the core reset, not for the model's cycle 0 on all lanes at once",
+                           ser_data));
           end
           if (first_alignment < 0 || (epoch_bypass > 0 && !test_alignment_shown)) begin
             $display("ALIGNMENT ser_data shows the model's cycle 0 at %0d cycles after the core reset release%s",
@@ -1008,15 +1011,15 @@
           if (first_alignment < 0) begin
             first_alignment = alignment;
           end else if (alignment != first_alignment) begin
-            fail($sformatf("ser_data leaves 0 %0d cycles after this release%s, where the first release gives %0d", alignment - epoch_bypass,
+            fail($sformatf("ser_data leaves the idle pattern %0d cycles after this release%s, where the first release gives %0d", alignment - epoch_bypass,
                            mode_text(epoch_bypass), first_alignment - epoch_bypass));
           end
           if (ALIGNMENT >= 0 && alignment != ALIGNMENT) begin
-            fail($sformatf("ser_data leaves 0 %0d cycles after the release%s, the recorded alignment gives %0d", alignment - epoch_bypass,
+            fail($sformatf("ser_data leaves the idle pattern %0d cycles after the release%s, the recorded alignment gives %0d", alignment - epoch_bypass,
                            mode_text(epoch_bypass), ALIGNMENT - epoch_bypass));
           end
         end else if (since > 200) begin
-          fail("ser_data stays 0 for 200 cycles after the core reset release");
+          fail("ser_data stays at the idle pattern for 200 cycles after the core reset release");
           alignment = NEVER;
         end
       end
@@ -2082,11 +2085,11 @@
     $display("RING %0d updates taken, %0d ignored while busy; DFE %0d words, %0d discarded; at most %0d hypotheses a chain",
              updates_taken, updates_ignored, dfe_words, dfe_discarded, most_hypotheses);
     if (reset_lag_max > 0) begin
-      $display("RESET ser_data read 0 by the %0d%s edge that sampled the core reset asserted", reset_lag_max + 1,
+      $display("RESET ser_data showed the idle pattern by the %0d%s edge that sampled the core reset asserted", reset_lag_max + 1,
                (reset_lag_max + 1 == 2) ? "nd" : (reset_lag_max + 1 == 3) ? "rd" : "th");
     end
     if (reset_lag_test > 0) begin
-      $display("RESET in test mode, ser_data read 0 by the %0d%s edge that sampled the core reset asserted", reset_lag_test + 1,
+      $display("RESET in test mode, ser_data showed the idle pattern by the %0d%s edge that sampled the core reset asserted", reset_lag_test + 1,
                (reset_lag_test + 1 == 2) ? "nd" : (reset_lag_test + 1 == 3) ? "rd" : "th");
     end
     $display("FIGURE cycles %0d", cyc);
@@ -2485,6 +2488,51 @@
     expect_buffer_flags("run C", 8'hff, 8'b1011_1111);
   endtask
 
+  // An update and a capture on one ring edge exchange the shift bits and the
+  // shadow, so two settings held there take turns with one edge each. The
+  // edge is the first free one whose core cycle lies in the given phase,
+  // counted modulo 4 from the core reset release. The captured status bits
+  // are taken as 0, because they are never shifted out before the next
+  // capture.
+  task automatic ring_exchange_in_phase(input int phase);
+    logic sdo;
+    int   update_cycle;
+    ring_wait_ready();
+    while (ring_edges + 1 - last_update_edge < 8 || (ring_edge_cycle_ahead(1) - release_cycle) % 4 != phase) begin
+      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, sdo);
+    end
+    update_cycle = ring_edge_cycle_ahead(1);
+    capture_flags_clear = 1'b1;
+    ring_cycle(1'b0, 1'b0, 1'b1, 1'b1, sdo);
+    capture_flags_clear = 1'b0;
+    if (last_update_edge != ring_edges || event_cycle[event_count - 1] != update_cycle) begin
+      fail($sformatf("bench: the exchange was not taken at the predicted core cycle %0d", update_cycle));
+    end
+  endtask
+
+  // Each tile's enable falls and rises with the update's ring edge in every
+  // phase of the frame, so the apply cycle lands once at the frame boundary
+  // and three times inside a frame. Two sets that differ in the tiles they
+  // disable take turns by exchange, and every change must start or end the
+  // idle pattern at one sample boundary with the coefficient sets.
+  task automatic enable_phases();
+    int phases [8];
+    phases = '{0, 1, 2, 3, 1, 2, 3, 0};
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].enable = (k % 2 == 1);
+    end
+    ring_write_cfg();
+    for (int k = 0; k < 8; k++) begin
+      cfg_tiles[k].enable = (k % 2 == 0);
+    end
+    ring_transfer(ring_image(cfg_top, cfg_tiles), expected_bits);
+    foreach (phases[n]) begin
+      ring_exchange_in_phase(phases[n]);
+      ring_idle(12);
+    end
+    $display("ENABLE every tile's enable fell and rose with ring edges in core phases 0 to 3 after the release");
+  endtask
+
   // DR-4: four coefficient sets in mid-traffic, each checked at its sample
   // boundary; tiles 6 and 7 overload, and every tile is disabled for one set
   task automatic test_coef_update();
@@ -2551,6 +2599,10 @@
     expect_buffer_flags("under set Z", 8'h00, 8'h00);
     ring_update_now();
     wait_cycles(400);
+
+    // idle pattern from enable changes in every phase of the frame
+    enable_phases();
+    wait_cycles(400);
   endtask
 
   // Core reset across an update's handshake: asserted o edges after the ring
@@ -2887,10 +2939,16 @@
   endtask
 
   // Random delays, sets and bursts within the bus contract, with one set
-  // changed in mid-traffic
+  // changed in mid-traffic. One tile is disabled in each set, and one chain
+  // is disabled at the top while its tile runs on zero input. Last, from the
+  // state that this leaves, the shortest core reset in a random cycle, and
+  // both resets at their shortest, the core's released last.
   task automatic test_random();
     int seed;
     int edge_cycle;
+    int quiet_tile;
+    int top_off;
+    int gap;
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -2906,6 +2964,11 @@
     end
     $display("RANDOM seed %0d, delays %0d %0d %0d %0d %0d %0d %0d %0d", seed, cfg_top.delay[0], cfg_top.delay[1],
              cfg_top.delay[2], cfg_top.delay[3], cfg_top.delay[4], cfg_top.delay[5], cfg_top.delay[6], cfg_top.delay[7]);
+    quiet_tile = $urandom_range(7, 0);
+    top_off = (quiet_tile + $urandom_range(7, 1)) % 8;
+    cfg_tiles[quiet_tile].enable = 1'b0;
+    cfg_top.chain_enable[top_off] = 1'b0;
+    $display("RANDOM tile %0d disabled, chain %0d disabled at the top", quiet_tile, top_off);
     tone_amplitude = 9000.0;
     dfe_clear();
     dfe_arm_blocks = 1'b1;
@@ -2923,15 +2986,45 @@
                               int'($urandom_range(8192, 0)) - 4096, $urandom_range(16384, 8192),
                               int'($urandom_range(8000, 0)) - 4000, int'($urandom_range(8000, 0)) - 4000);
     end
+    quiet_tile = (quiet_tile + $urandom_range(7, 1)) % 8;
+    cfg_tiles[quiet_tile].enable = 1'b0;
+    $display("RANDOM tile %0d disabled in the second set", quiet_tile);
     ring_read_cfg();
     expect_buffer_flags("random bursts", 8'h00, 8'h00);
     ring_update_now();
     ring_idle(60);
     ring_read_cfg();
     expect_buffer_flags("random bursts after the update", 8'h00, 8'h00);
+
+    // the shortest core reset alone, in a random cycle
+    dfe_clear();
+    dfe_restart_run = -1;
+    dfe_restart = 1'b1;
+    wait_cycles($urandom_range(40, 1));
+    core_reset_pulse(16, 1'($urandom_range(1, 0)));
+    wait_cycles(300);
+
+    // both at their shortest: the ring's is held from a falling ring edge
+    // for 88.9 ns and the core's for 16 cycles, released one to eight core
+    // cycles after the ring's
+    gap = $urandom_range(6, 0);
+    ring_align();
+    fork
+      ring_reset_pulse(4, 1'b1);
+      begin
+        #(109.9 - 15.0 * core_period_ns + gap * core_period_ns);
+        core_reset_pulse(16, 1'b1);
+        if (ring_rst_n !== 1'b1) begin
+          fail("bench: the core reset was released before the ring reset");
+        end
+      end
+    join
+    $display("RANDOM both resets, the core's released %0d cycles later than its earliest", gap);
+    wait_cycles(300);
   endtask
 
-  // Test mode from power-up: each reset port acts without its synchronizer.
+  // Test mode from power-up, with tiles 2 and 5 disabled by the first write:
+  // each reset port acts without its synchronizer.
   // Then functional mode again, with several words of one chain in one
   // cycle, and SR-2: chains starved past 1024 reads, whose underflow
   // returns after flag_clear.
@@ -2947,6 +3040,8 @@
       cfg_top.delay[k] = 7'(3 * k);
       cfg_tiles[k] = tile_set(14001 + 200 * k, 1500, 100 * k - 1200, 15000, 300, -300);
     end
+    cfg_tiles[2].enable = 1'b0;
+    cfg_tiles[5].enable = 1'b0;
     dfe_clear();
     dfe_arm_blocks = 1'b1;
     for (int k = 0; k < 8; k++) begin
@@ -3921,7 +4016,7 @@
     finish_bench();
   end
 
-  // The output must read 0 once the first reset has acted
+  // The output must show the idle pattern once the first reset has acted
   initial begin
     #100;
     check_enable = 1'b1;
diff -ruN a/tb/dstx_tb_pkg.sv b/tb/dstx_tb_pkg.sv
--- a/tb/dstx_tb_pkg.sv
+++ b/tb/dstx_tb_pkg.sv
@@ -7,6 +7,10 @@
   localparam int PREFILL = 64;
   localparam int NEVER = 32'h3fff_ffff;
 
+  // Idle pattern of a quiet lane, 1, 0, 1, 0 in time (bit 0 first)
+  localparam logic [3:0]  IDLE_LANE = 4'b0101;
+  localparam logic [15:0] IDLE_FRAME = {4{IDLE_LANE}};
+
   // Edges after the cycle in which the tile takes a sample at which the clip
   // flag register sees each clamp point of the sample: the correction's I
   // result (Q two edges later), HB1, the two HB2 and the four HB3 odd outputs
@@ -317,7 +321,7 @@
         for (int cycle = 0; cycle < 4; cycle++) begin
           flag_trace[cycle] = {overload[1], overload[0]};
         end
-        return 16'h0000;
+        return IDLE_FRAME;
       end
 
       // Half-band chain, skipped while every history is zero
