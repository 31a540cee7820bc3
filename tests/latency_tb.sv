// Latency from each chain's SRAM read to its lane, against a zero-input twin
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int TOP_BITS = 82;
  localparam int TILE_BITS = 104;
  localparam int BEFORE = 64;
  localparam int AFTER = 192;
  localparam int TIMEOUT_EDGES = 40000;
  localparam real CORE_PERIOD_NS = 1.01725;
  localparam real RING_PERIOD_NS = 20.0;
  localparam logic signed [15:0] IMPULSE_I = 16'sd16384;
  localparam logic signed [15:0] IMPULSE_Q = -16'sd12288;

  // Two copies of the top
  // Both get the same clocks, resets, ring traffic and DFE words, except
  // that the reference's words are zero.
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_sdi = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic [127:0] impulse_data = '0;
  logic [11:0]  dfe_tag = '0;
  logic [3:0]   dfe_valid = '0;
  logic [31:0]  impulse_lanes;
  logic [31:0]  reference_lanes;

  dstx_top dut_impulse (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (29'd0),
    .scan_out     (),
    .dfe_data     (impulse_data),
    .dfe_tag      (dfe_tag),
    .dfe_valid    (dfe_valid),
    .ser_data     (impulse_lanes)
  );

  dstx_top dut_reference (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (29'd0),
    .scan_out     (),
    .dfe_data     (128'd0),
    .dfe_tag      (dfe_tag),
    .dfe_valid    (dfe_valid),
    .ser_data     (reference_lanes)
  );

  // Clocks
  // Core edges fall on odd picoseconds, so they never meet a ring edge.
  initial begin
    #0.001;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  always begin
    #(RING_PERIOD_NS / 2.0);
    ring_clk = ~ring_clk;
  end

  // Edge count and lane traces
  // Entry e of a trace is the value after core edge e.
  int          edge_count = 0;
  logic [31:0] impulse_trace [$];
  logic [31:0] reference_trace [$];

  initial begin
    impulse_trace.push_back('x);
    reference_trace.push_back('x);
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge core_clk) begin
    impulse_trace.push_back(impulse_lanes);
    reference_trace.push_back(reference_lanes);
  end

  // Probes per chain
  // The read of sample 0 is the first SRAM cycle with ce high, we low and
  // address 0; it is taken at the rising edge after these values are seen.
  int read_edge [CHAINS];
  int reference_read_edge [CHAINS];
  int frames [CHAINS];
  int impulse_frame [CHAINS];

  initial begin
    foreach (read_edge[k]) begin
      read_edge[k] = -1;
      reference_read_edge[k] = -1;
      frames[k] = 0;
      impulse_frame[k] = -1;
    end
  end

  for (genvar k = 0; k < CHAINS; k++) begin : gen_probe
    always @(negedge core_clk) begin
      if (read_edge[k] < 0
          && dut_impulse.gen_chain[k].u_buffer.u_sram.u_macro.ce_in === 1'b1
          && dut_impulse.gen_chain[k].u_buffer.u_sram.u_macro.we_in === 1'b0
          && dut_impulse.gen_chain[k].u_buffer.u_sram.u_macro.addr_in === 8'd0) begin
        read_edge[k] = edge_count + 1;
      end
      if (reference_read_edge[k] < 0
          && dut_reference.gen_chain[k].u_buffer.u_sram.u_macro.ce_in === 1'b1
          && dut_reference.gen_chain[k].u_buffer.u_sram.u_macro.we_in === 1'b0
          && dut_reference.gen_chain[k].u_buffer.u_sram.u_macro.addr_in === 8'd0) begin
        reference_read_edge[k] = edge_count + 1;
      end

      // frames taken by the tile since its reset
      if (dut_impulse.u_tile[k].sample_load === 1'b1) begin
        if (impulse_frame[k] < 0 && dut_impulse.u_tile[k].dfe_data !== 32'd0) begin
          impulse_frame[k] = frames[k];
        end
        frames[k]++;
      end
    end
  end

  // Ring image
  // Tile 7's bit 0 goes first and the top segment's bit 81 last. Every
  // tile keeps its reset settings, and the top sets run with no delay.
  function automatic logic [TILE_BITS-1:0] tile_segment();
    logic [TILE_BITS-1:0] segment;

    segment = '0;
    segment[15:0] = 16'd16384;
    segment[63:48] = 16'd16384;
    segment[100] = 1'b1;
    return segment;
  endfunction

  function automatic logic [TOP_BITS-1:0] top_segment();
    logic [TOP_BITS-1:0] segment;

    segment = '0;
    segment[63:56] = 8'hff;
    segment[64] = 1'b1;
    return segment;
  endfunction

  task automatic ring_send(input logic value);
    @(negedge ring_clk);
    ring_sdi = value;
    ring_shift = 1'b1;
  endtask

  // Stimulus
  initial begin
    logic [TILE_BITS-1:0] tile_bits;
    logic [TOP_BITS-1:0]  top_bits;
    int                   last_read;

    // resets, released together
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);

    // ring write and update
    tile_bits = tile_segment();
    top_bits = top_segment();
    for (int tile = CHAINS - 1; tile >= 0; tile--) begin
      for (int i = 0; i < TILE_BITS; i++) begin
        ring_send(tile_bits[i]);
      end
    end
    for (int i = 0; i < TOP_BITS; i++) begin
      ring_send(top_bits[i]);
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (2) @(negedge ring_clk);

    // sample 0 of every chain, four slots a cycle
    for (int group = 0; group < CHAINS / 4; group++) begin
      @(negedge core_clk);
      for (int slot = 0; slot < 4; slot++) begin
        impulse_data[32*slot +: 32] = {IMPULSE_Q, IMPULSE_I};
        dfe_tag[3*slot +: 3] = 3'(4 * group + slot);
      end
      dfe_valid = 4'hf;
    end
    @(negedge core_clk);
    impulse_data = '0;
    dfe_tag = '0;
    dfe_valid = '0;

    // run on past the last read
    last_read = -1;
    while (edge_count < TIMEOUT_EDGES) begin
      @(negedge core_clk);
      last_read = -1;
      foreach (read_edge[k]) begin
        if (read_edge[k] < 0) begin
          last_read = TIMEOUT_EDGES;
        end else if (read_edge[k] > last_read) begin
          last_read = read_edge[k];
        end
      end
      if (last_read < TIMEOUT_EDGES && edge_count > last_read + AFTER) begin
        break;
      end
    end
    report();
    $finish;
  end

  // Report
  // One LANE line per chain and its traces around the read. The verdict
  // against the model is drawn from these lines.
  task automatic report();
    int faults;

    faults = 0;
    $display("TAPS %0d", dut_impulse.u_tile[0].HB1_TAPS);
    $display("IMPULSE %0d %0d", IMPULSE_I, IMPULSE_Q);
    foreach (read_edge[k]) begin
      int difference;

      difference = -1;
      if (read_edge[k] < 0 || impulse_frame[k] < 0) begin
        $display("FAULT lane %0d: read edge %0d, impulse frame %0d", k, read_edge[k], impulse_frame[k]);
        faults++;
        continue;
      end
      if (reference_read_edge[k] != read_edge[k]) begin
        $display("FAULT lane %0d: the reference reads at edge %0d", k, reference_read_edge[k]);
        faults++;
      end
      for (int t = 0; t < AFTER; t++) begin
        if (impulse_trace[read_edge[k] + t][4*k +: 4] !== reference_trace[read_edge[k] + t][4*k +: 4]) begin
          difference = t;
          break;
        end
      end
      $display("LANE %0d read_edge %0d frame %0d first_difference %0d", k, read_edge[k], impulse_frame[k], difference);
      for (int t = -BEFORE; t < AFTER; t++) begin
        $display("TRACE %0d %0d %h %h", k, t, impulse_trace[read_edge[k] + t][4*k +: 4], reference_trace[read_edge[k] + t][4*k +: 4]);
      end
    end
    if (faults != 0) begin
      $error("LATENCY BENCH FAULT");
    end else begin
      $display("LATENCY BENCH DONE");
    end
  endtask

endmodule
