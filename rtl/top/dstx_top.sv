// Eight transmit chains behind the DFE input, the feeder spine and one
// buffer SRAM each. The synchronized core reset and the ring's settings
// reach every buffer and tile through the same two register stages, so
// the frame and the strobe counter start in the same cycle on all chains.
module dstx_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_sdi,
  output logic         ring_sdo,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [28:0]  scan_out,
  input  logic [127:0] dfe_data,
  input  logic [11:0]  dfe_tag,
  input  logic [3:0]   dfe_valid,
  output logic [31:0]  ser_data
);

  localparam int CHAINS = 8;
  localparam int SPINE_STAGES = CHAINS / 2;

  // reset synchronizers
  logic core_rst_synchronized_n;
  logic ring_rst_synchronized_n;

  dstx_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .port_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_synchronized_n)
  );

  dstx_reset_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk        (ring_clk),
    .port_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_rst_synchronized_n)
  );

  // core reset distribution
  // Two stages to every consumer: one shared, then one per chain and one
  // for the west region.
  logic              core_rst_spread_n;
  logic              core_rst_west_n;
  logic [CHAINS-1:0] core_rst_chain_n;

  always_ff @(posedge core_clk) begin
    core_rst_spread_n <= core_rst_synchronized_n;
    core_rst_west_n <= core_rst_spread_n;
    core_rst_chain_n <= {CHAINS{core_rst_spread_n}};
  end

  // configuration ring, top segment
  logic [CHAINS-1:0]   overflow;
  logic [CHAINS-1:0]   underflow;
  logic [7*CHAINS-1:0] delay;
  logic [CHAINS-1:0]   chain_enable;
  logic                run;
  logic                flag_clear;
  logic                top_ring_sdo;

  dstx_top_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_synchronized_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_west_n),
    .scan_en      (scan_en),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (top_ring_sdo),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .overflow     (overflow),
    .underflow    (underflow),
    .delay        (delay),
    .chain_enable (chain_enable),
    .run          (run),
    .flag_clear   (flag_clear)
  );

  // settings distribution, first stage
  logic [7*CHAINS-1:0] delay_spread;
  logic [CHAINS-1:0]   chain_enable_spread;
  logic                run_spread;
  logic                flag_clear_spread;

  always_ff @(posedge core_clk) begin
    if (!core_rst_west_n) begin
      delay_spread <= '0;
      chain_enable_spread <= '1;
      run_spread <= 1'b0;
      flag_clear_spread <= 1'b0;
    end else begin
      delay_spread <= delay;
      chain_enable_spread <= chain_enable;
      run_spread <= run;
      flag_clear_spread <= flag_clear;
    end
  end

  // DFE input registers
  // Only the valid bits are reset, because data and tags are ignored
  // without them.
  logic [127:0] dfe_data_q;
  logic [11:0]  dfe_tag_q;
  logic [3:0]   dfe_valid_q;

  always_ff @(posedge core_clk) begin
    dfe_data_q <= dfe_data;
    dfe_tag_q <= dfe_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_west_n) begin
      dfe_valid_q <= '0;
    end else begin
      dfe_valid_q <= dfe_valid;
    end
  end

  // feeder spine, one stage every two tiles
  logic [127:0] spine_data [SPINE_STAGES];
  logic [11:0]  spine_tag [SPINE_STAGES];
  logic [3:0]   spine_valid [SPINE_STAGES];

  for (genvar s = 0; s < SPINE_STAGES; s++) begin : gen_spine
    logic [127:0] data_in;
    logic [11:0]  tag_in;
    logic [3:0]   valid_in;

    if (s == 0) begin : gen_head
      assign data_in = dfe_data_q;
      assign tag_in = dfe_tag_q;
      assign valid_in = dfe_valid_q;
    end else begin : gen_link
      assign data_in = spine_data[s-1];
      assign tag_in = spine_tag[s-1];
      assign valid_in = spine_valid[s-1];
    end

    always_ff @(posedge core_clk) begin
      spine_data[s] <= data_in;
      spine_tag[s] <= tag_in;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_chain_n[2*s]) begin
        spine_valid[s] <= '0;
      end else begin
        spine_valid[s] <= valid_in;
      end
    end
  end

  // chain buffers and output registers
  logic [32*CHAINS-1:0] tile_dfe_data;
  logic [CHAINS-1:0]    tile_dfe_valid;
  logic [4*CHAINS-1:0]  tile_ser_data;

  for (genvar k = 0; k < CHAINS; k++) begin : gen_chain
    dstx_chain_buffer #(
      .CHAIN (3'(k))
    ) u_buffer (
      .clk          (core_clk),
      .rst_n        (core_rst_chain_n[k]),
      .scan_en      (scan_en),
      .slot_data    (spine_data[k/2]),
      .slot_tag     (spine_tag[k/2]),
      .slot_valid   (spine_valid[k/2]),
      .run          (run_spread),
      .chain_enable (chain_enable_spread[k]),
      .delay        (delay_spread[7*k +: 7]),
      .flag_clear   (flag_clear_spread),
      .sample       (tile_dfe_data[32*k +: 32]),
      .sample_valid (tile_dfe_valid[k]),
      .overflow     (overflow[k]),
      .underflow    (underflow[k])
    );

    always_ff @(posedge core_clk) begin
      if (!core_rst_chain_n[k]) begin
        ser_data[4*k +: 4] <= '0;
      end else begin
        ser_data[4*k +: 4] <= tile_ser_data[4*k +: 4];
      end
    end
  end

  // tiles
  logic [CHAINS-1:0] tile_ring_sdi;
  logic [CHAINS-1:0] tile_ring_sdo;
  logic [3*CHAINS-1:0] tile_scan_in;
  logic [3*CHAINS-1:0] tile_scan_out;

  assign tile_ring_sdi = {tile_ring_sdo[CHAINS-2:0], top_ring_sdo};
  assign ring_sdo = tile_ring_sdo[CHAINS-1];

  dstx_tile u_tile [CHAINS-1:0] (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_chain_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_synchronized_n),
    .dfe_data     (tile_dfe_data),
    .dfe_valid    (tile_dfe_valid),
    .ring_sdi     (tile_ring_sdi),
    .ring_sdo     (tile_ring_sdo),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in),
    .scan_out     (tile_scan_out),
    .ser_data     (tile_ser_data)
  );

  // The tiles' chains pass only while scan_en is high, so in functional
  // mode their ports are constant and carry no path across the top.
  assign tile_scan_in = scan_in[3*CHAINS-1:0] & {3*CHAINS{scan_en}};
  assign scan_out[3*CHAINS-1:0] = tile_scan_out & {3*CHAINS{scan_en}};

  // The top's own chains are stitched after placement.
  assign scan_out[28:3*CHAINS] = '0;

endmodule
