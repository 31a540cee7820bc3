// Scan shift through every chain of a placed netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP = 1'b0;

  localparam int PORTS = TOP ? 29 : 3;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  // Ports
  // Both clocks run from one 10 ns source in shift, and the resets stay
  // released, since no scan flop has a reset of its own.
  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  if (TOP) begin : gen_top
    dstx_top dut (
      .core_clk     (clk),
      .core_rst_n   (1'b1),
      .ring_clk     (clk),
      .ring_rst_n   (1'b1),
      .ring_sdi     (1'b0),
      .ring_sdo     (),
      .ring_shift   (1'b0),
      .ring_update  (1'b0),
      .ring_capture (1'b0),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .dfe_data     (128'd0),
      .dfe_tag      (12'd0),
      .dfe_valid    (4'd0),
      .ser_data     ()
    );
  end else begin : gen_tile
    dstx_tile dut (
      .core_clk     (clk),
      .core_rst_n   (1'b1),
      .ring_clk     (clk),
      .ring_rst_n   (1'b1),
      .dfe_data     (32'd0),
      .dfe_valid    (1'b0),
      .ring_sdi     (1'b0),
      .ring_sdo     (),
      .ring_shift   (1'b0),
      .ring_update  (1'b0),
      .ring_capture (1'b0),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .ser_data     ()
    );
  end

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
  end

  // Chain lengths
  // One line per scan port, "index length", from the stitch report.
  int length [PORTS];

  task automatic read_lengths();
    string file_name;
    int    file;
    int    index;
    int    value;
    int    lines = 0;

    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    foreach (length[i]) begin
      length[i] = 0;
    end
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= PORTS || value <= 0) begin
        $fatal(1, "%s: bad line %0d %0d", file_name, index, value);
      end
      length[index] = value;
      lines++;
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] == 0) begin
        $fatal(1, "%s gives no length for scan port %0d", file_name, i);
      end
    end
    if (lines != PORTS) begin
      $fatal(1, "%s has %0d lines for %0d scan ports", file_name, lines, PORTS);
    end
  endtask

  // Shift and compare
  // Each port gets its own random pattern of its chain's length plus the
  // margin. Bit b enters at rising edge b+1, so after edge e the port must
  // show bit e-length, through one inversion per flop.
  bit pattern [PORTS][];
  int matches_true [PORTS];
  int matches_inverted [PORTS];
  int unknown [PORTS];
  int failures = 0;

  initial begin
    int edges;
    int seed;

    edges = 0;
    seed = 1;
    read_lengths();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    foreach (pattern[i]) begin
      pattern[i] = new[length[i] + MARGIN];
      for (int b = 0; b < pattern[i].size(); b++) begin
        pattern[i][b] = 1'($urandom);
      end
      edges = (2 * length[i] + MARGIN > edges) ? 2 * length[i] + MARGIN : edges;
      scan_in[i] = pattern[i][0];
      matches_true[i] = 0;
      matches_inverted[i] = 0;
      unknown[i] = 0;
    end

    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(negedge clk);
      foreach (pattern[i]) begin
        int bit_index;

        bit_index = edge_count - length[i];

        if (bit_index >= 0 && bit_index < pattern[i].size()) begin
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
          end else if (scan_out[i] == pattern[i][bit_index]) begin
            matches_true[i]++;
          end else begin
            matches_inverted[i]++;
          end
        end
        scan_in[i] = (edge_count < pattern[i].size()) ? pattern[i][edge_count] : 1'($urandom);
      end
    end

    // Verdict per chain
    foreach (pattern[i]) begin
      int    checked;
      bit    inverting;
      string expected;
      string found;
      int    wrong;

      checked = pattern[i].size();
      inverting = length[i] % 2;
      expected = inverting ? "inverted" : "true";
      found = "mixed";
      wrong = inverting ? matches_true[i] + unknown[i] : matches_inverted[i] + unknown[i];

      if (matches_true[i] == checked) begin
        found = "true";
      end else if (matches_inverted[i] == checked) begin
        found = "inverted";
      end else if (unknown[i] == checked) begin
        found = "unknown";
      end
      $display("CHAIN %0d length %0d polarity %s, expected %s: %0d of %0d bits wrong, %0d unknown%s",
               i, length[i], found, expected, wrong, checked, unknown[i], (wrong == 0) ? "" : "  FAIL");
      if (wrong != 0) begin
        failures++;
      end
    end

    $display("SCAN SHIFT %0d chains, %0d edges at %0.1f ns, seed %0d, %0d failing",
             PORTS, edges, PERIOD_NS, seed, failures);
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
