// Four-state reset check of dstx_top from an all-X start
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int SPINE_STAGES = CHAINS / 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int OUTPUT_CLEAR_EDGES = 6;
  localparam int CORE_SETTLE_CYCLES = 6;
  localparam int RING_SETTLE_CYCLES = 3;
  localparam int RUN_CYCLES = 600;
  localparam int MAX_PRINTED = 40;
  localparam real RING_PERIOD_NS = 20.0;
  localparam string PORT_NAMES [3] = '{"ser_data", "ring_sdo", "scan_out"};

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_clk = 1'b0;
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
  // Core rising edges fall on odd picoseconds and ring edges on whole
  // nanoseconds, so no two rising edges meet.
  real core_period_ns = 1.01725;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.002;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Verdict
  int  x_count = 0;
  int  fault_count = 0;
  int  printed = 0;
  bit  reported [string];

  function automatic void fault(string text);
    fault_count++;
    if (printed < MAX_PRINTED) begin
      printed++;
      $display("FAULT %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void check_known(bit unknown, string name);
    if (unknown) begin
      x_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        if (printed < MAX_PRINTED) begin
          printed++;
          $display("X %0.3f ns: %s", $realtime, name);
        end
      end
    end
  endfunction

  // Reset sequence
  // The ring reset is held for exactly four ring cycles from the start.
  // The core runs from its X state until its reset, which is held for
  // exactly sixteen core cycles and released at the first falling core
  // edge at or after the ring's release.
  bit  core_reset_seen = 1'b0;
  bit  core_released = 1'b0;
  bit  ring_released = 1'b0;
  real core_assert_ns;
  real core_release_ns;
  real ring_release_ns;

  initial begin
    core_rst_n = 1'b1;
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

    fork
      begin
        repeat (RING_RESET_CYCLES) begin
          @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_ns = $realtime;
        ring_released = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD_NS - CORE_RESET_CYCLES * core_period_ns);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_assert_ns = $realtime;
        core_reset_seen = 1'b1;
        repeat (CORE_RESET_CYCLES) begin
          @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        core_release_ns = $realtime;
        core_released = 1'b1;
      end
    join

    if (core_release_ns < ring_release_ns) begin
      fault($sformatf("core reset released at %0.3f ns, before the ring's at %0.3f ns", core_release_ns, ring_release_ns));
    end
    $display("RESET ring %0.3f to %0.3f ns, core %0.3f to %0.3f ns", 0.0, ring_release_ns, core_assert_ns, core_release_ns);

    repeat (RUN_CYCLES) begin
      @(posedge core_clk);
    end
    #1;
    finish_bench();
  end

  // Start state
  // A start that is not X would make every check below pass trivially.
  initial begin
    #0.001;
    if (!$isunknown(dut.gen_chain[0].u_buffer.phase) || !$isunknown(dut.u_tile[0].u_mod_i.s3_q)
        || !$isunknown(dut.u_ring.request) || !$isunknown(dut.ser_data)) begin
      fault("the simulation does not start from X");
    end
  end

  // Core-domain edges counted from the core reset
  int core_edges_in_reset = 0;
  int core_edges_after_release = 0;

  always @(posedge core_clk) begin
    if (core_released) begin
      core_edges_after_release++;
    end else if (core_reset_seen) begin
      core_edges_in_reset++;
    end
  end

  int ring_edges_after_release = 0;

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_edges_after_release++;
    end
  end

  // Ports
  // ser_data reads 0 from the 6th edge of the core reset until its
  // release, and must be known from then on.
  logic output_checked;
  logic internal_checked;
  logic ring_checked;

  assign output_checked = core_edges_in_reset >= OUTPUT_CLEAR_EDGES;
  assign internal_checked = core_edges_after_release >= CORE_SETTLE_CYCLES;
  assign ring_checked = ring_edges_after_release >= RING_SETTLE_CYCLES;

  always @(negedge core_clk) begin
    if (output_checked) begin
      check_known($isunknown(ser_data), "ser_data");
      check_known($isunknown(scan_out), "scan_out");
      if (scan_out !== '0) begin
        fault($sformatf("scan_out is %h with scan_en low", scan_out));
      end
      if (!core_released && ser_data !== '0) begin
        fault($sformatf("ser_data is %h during the core reset", ser_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      check_known($isunknown(ring_sdo), "ring_sdo");
    end
  end

  // Top's core side
  always @(negedge core_clk) begin
    if (internal_checked) begin
      check_known($isunknown(dut.core_rst_chain_n), "top core_rst_chain_n");
      check_known($isunknown(dut.dfe_valid_q), "top dfe_valid_q");
      check_known($isunknown(dut.run_spread), "top run_spread");
      check_known($isunknown(dut.chain_enable_spread), "top chain_enable_spread");
      check_known($isunknown(dut.delay_spread), "top delay_spread");
      check_known($isunknown(dut.flag_clear_spread), "top flag_clear_spread");
      check_known($isunknown(dut.u_ring.acknowledge), "top u_ring.acknowledge");
      check_known($isunknown(dut.u_ring.working), "top u_ring.working");
      for (int s = 0; s < SPINE_STAGES; s++) begin
        check_known($isunknown(dut.spine_valid[s]), $sformatf("top spine_valid[%0d]", s));
      end
    end
  end

  // Top's ring side
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check_known($isunknown(dut.u_ring.request), "top u_ring.request");
      check_known($isunknown(dut.u_ring.shift_bits), "top u_ring.shift_bits");
      check_known($isunknown(dut.u_ring.shadow), "top u_ring.shadow");
      check_known($isunknown(dut.u_ring.status), "top u_ring.status");
      check_known($isunknown(dut.u_ring.acknowledge_synchronized), "top u_ring.acknowledge_synchronized");
    end
  end

  // Chain buffers and tiles
  int frame_phase [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    always @(negedge core_clk) begin
      if (internal_checked) begin
        check_known($isunknown(dut.gen_chain[k].u_buffer.phase), $sformatf("buffer %0d phase", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.run_q), $sformatf("buffer %0d run_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.enable_q), $sformatf("buffer %0d enable_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.delay_q), $sformatf("buffer %0d delay_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.flag_clear_q), $sformatf("buffer %0d flag_clear_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.word_valid_q), $sformatf("buffer %0d word_valid_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.word_count_q), $sformatf("buffer %0d word_count_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.strobe_count), $sformatf("buffer %0d strobe_count", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.strobe_past), $sformatf("buffer %0d strobe_past", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.read_index), $sformatf("buffer %0d read_index", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.read_negative), $sformatf("buffer %0d read_negative", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.write_count), $sformatf("buffer %0d write_count", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.committed), $sformatf("buffer %0d committed", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.u_fifo.count), $sformatf("buffer %0d fifo count", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.u_fifo.write_pointer), $sformatf("buffer %0d fifo write_pointer", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.u_fifo.read_pointer), $sformatf("buffer %0d fifo read_pointer", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.sram_enable), $sformatf("buffer %0d sram_enable", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.sram_write), $sformatf("buffer %0d sram_write", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.strobe_index), $sformatf("buffer %0d strobe_index", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.strobe_negative), $sformatf("buffer %0d strobe_negative", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.read_past), $sformatf("buffer %0d read_past", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.starved), $sformatf("buffer %0d starved", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.feed_q), $sformatf("buffer %0d feed_q", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.sample_valid), $sformatf("buffer %0d sample_valid", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.sample), $sformatf("buffer %0d sample", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.overflow), $sformatf("buffer %0d overflow", k));
        check_known($isunknown(dut.gen_chain[k].u_buffer.underflow), $sformatf("buffer %0d underflow", k));

        check_known($isunknown(dut.u_tile[k].frame_q), $sformatf("tile %0d frame_q", k));
        check_known($isunknown(dut.u_tile[k].enabled_q), $sformatf("tile %0d enabled_q", k));
        check_known($isunknown(dut.u_tile[k].status_clear_q), $sformatf("tile %0d status_clear_q", k));
        check_known($isunknown(dut.u_tile[k].modulator_run_q), $sformatf("tile %0d modulator_run_q", k));
        check_known($isunknown(dut.u_tile[k].frame_flag_clear_q), $sformatf("tile %0d frame_flag_clear_q", k));
        check_known($isunknown(dut.u_tile[k].output_run_q), $sformatf("tile %0d output_run_q", k));
        check_known($isunknown(dut.u_tile[k].u_correct.active_q), $sformatf("tile %0d active coefficient set", k));
        check_known($isunknown(dut.u_tile[k].u_ring.acknowledge_q), $sformatf("tile %0d u_ring.acknowledge_q", k));
        check_known($isunknown(dut.u_tile[k].u_ring.working_q), $sformatf("tile %0d u_ring.working_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_i.s1_q), $sformatf("tile %0d u_mod_i.s1_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_i.s2_q), $sformatf("tile %0d u_mod_i.s2_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_i.s3_q), $sformatf("tile %0d u_mod_i.s3_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_i.decision_q), $sformatf("tile %0d u_mod_i.decision_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_i.overload_q), $sformatf("tile %0d u_mod_i.overload_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_q.s1_q), $sformatf("tile %0d u_mod_q.s1_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_q.s2_q), $sformatf("tile %0d u_mod_q.s2_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_q.s3_q), $sformatf("tile %0d u_mod_q.s3_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_q.decision_q), $sformatf("tile %0d u_mod_q.decision_q", k));
        check_known($isunknown(dut.u_tile[k].u_mod_q.overload_q), $sformatf("tile %0d u_mod_q.overload_q", k));
        frame_phase[k] = dut.gen_chain[k].u_buffer.phase;
      end
    end

    always @(negedge ring_clk) begin
      if (ring_checked) begin
        check_known($isunknown(dut.u_tile[k].u_ring.request_q), $sformatf("tile %0d u_ring.request_q", k));
        check_known($isunknown(dut.u_tile[k].u_ring.shift_q), $sformatf("tile %0d u_ring.shift_q", k));
        check_known($isunknown(dut.u_tile[k].u_ring.shadow_q), $sformatf("tile %0d u_ring.shadow_q", k));
        check_known($isunknown(dut.u_tile[k].u_ring.status), $sformatf("tile %0d u_ring.status", k));
      end
    end
  end

  // Every chain's frame starts in the same cycle
  always @(posedge core_clk) begin
    if (internal_checked) begin
      for (int k = 1; k < CHAINS; k++) begin
        if (frame_phase[k] != frame_phase[0]) begin
          fault($sformatf("buffer %0d is in phase %0d, buffer 0 in phase %0d", k, frame_phase[k], frame_phase[0]));
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(RUN_CYCLES * core_period_ns + 2.0 * RING_RESET_CYCLES * RING_PERIOD_NS + 100.0);
    fault("watchdog: the run did not end");
    finish_bench();
  end

  task automatic finish_bench();
    if (!internal_checked || !ring_checked) begin
      fault("the run ended before the checks started");
    end
    foreach (PORT_NAMES[i]) begin
      $display("PORT %s %s", PORT_NAMES[i], reported.exists(PORT_NAMES[i]) ? "went X" : "known");
    end
    $display("RESET X %0d unknown values in %0d signals, %0d other faults, %0d core cycles checked after release",
             x_count, reported.size(), fault_count, core_edges_after_release - CORE_SETTLE_CYCLES);
    if (x_count == 0 && fault_count == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("reset X check failed");
      $display("RESET X FAIL");
    end
    $finish;
  endtask

endmodule
