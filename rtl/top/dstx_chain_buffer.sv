// One chain's buffer: it takes the chain's words off the feeder spine,
// stages them in a FIFO and writes them to the SRAM in phases 1 to 3 of
// the frame. In phase 0 it reads sample m - 64 - delay for strobe m and
// feeds it, or zeros, to the tile one cycle after the read. Counts are
// 10 bits and are compared modulo 1024, so they are only meaningful while
// the chain keeps to the bus contract or misses it by less than 256 words.
module dstx_chain_buffer #(
  parameter logic [2:0] CHAIN = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] slot_data,
  input  logic [11:0]  slot_tag,
  input  logic [3:0]   slot_valid,
  input  logic         run,
  input  logic         chain_enable,
  input  logic [6:0]   delay,
  input  logic         flag_clear,
  output logic [31:0]  sample,
  output logic         sample_valid,
  output logic         overflow,
  output logic         underflow
);

  localparam logic [10:0] PREFILL = 11'd64;

  // settings, last distribution stage
  logic       run_q;
  logic       enable_q;
  logic [6:0] delay_q;
  logic       flag_clear_q;
  logic       active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      enable_q <= 1'b1;
      delay_q <= '0;
      flag_clear_q <= 1'b0;
    end else begin
      run_q <= run;
      enable_q <= chain_enable;
      delay_q <= delay;
      flag_clear_q <= flag_clear;
    end
  end

  assign active = run_q && enable_q;

  // frame phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // slot match
  logic [3:0]  match;
  logic [2:0]  match_count;
  logic [31:0] first_data;

  for (genvar s = 0; s < 4; s++) begin : gen_match
    assign match[s] = slot_valid[s] && (slot_tag[3*s +: 3] == CHAIN);
  end

  assign match_count = 3'(match[0]) + 3'(match[1]) + 3'(match[2]) + 3'(match[3]);

  always_comb begin
    if (match[0]) begin
      first_data = slot_data[31:0];
    end else if (match[1]) begin
      first_data = slot_data[63:32];
    end else if (match[2]) begin
      first_data = slot_data[95:64];
    end else begin
      first_data = slot_data[127:96];
    end
  end

  // word register
  logic        word_valid_q;
  logic [2:0]  word_count_q;
  logic [31:0] word_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_count_q <= '0;
      word_data_q <= '0;
    end else begin
      word_valid_q <= |match;
      word_count_q <= match_count;
      if (|match) begin
        word_data_q <= first_data;
      end
    end
  end

  // strobe counter and next read index
  // The count wraps, so a separate bit remembers that it has passed 255
  // and the read index can no longer be negative.
  logic        strobe;
  logic [9:0]  strobe_count;
  logic [9:0]  strobe_count_next;
  logic        strobe_past;
  logic        strobe_past_next;
  logic [10:0] read_difference;
  logic [9:0]  read_index;
  logic        read_negative;

  assign strobe = run_q && (phase == 2'd0);

  always_comb begin
    if (!run_q) begin
      strobe_count_next = '0;
    end else if (strobe) begin
      strobe_count_next = strobe_count + 10'd1;
    end else begin
      strobe_count_next = strobe_count;
    end
  end

  assign strobe_past_next = run_q && (strobe_past || (strobe_count_next[9:8] != 2'd0));
  assign read_difference = {1'b0, strobe_count_next} - PREFILL - {4'd0, delay_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= '0;
      strobe_past <= 1'b0;
      read_index <= '0;
      read_negative <= 1'b1;
    end else begin
      strobe_count <= strobe_count_next;
      strobe_past <= strobe_past_next;
      read_index <= read_difference[9:0];
      read_negative <= !strobe_past_next && read_difference[10];
    end
  end

  // write acceptance
  logic [9:0]  write_count;
  logic [9:0]  next_read;
  logic [1:0]  lead_block;
  logic        too_far;
  logic        starved;
  logic        take;
  logic        accept;
  logic        drop;
  logic        fifo_empty;
  logic        fifo_full;
  logic        pop;
  logic [41:0] head_entry;

  // A lead of 512 or more is taken as a late word, which is written
  // although it will not be read again.
  assign next_read = read_negative ? 10'd0 : read_index;
  assign lead_block = 2'((write_count - next_read) >> 8);
  assign too_far = read_negative ? (lead_block != 2'd0) : (lead_block == 2'd1);
  assign take = word_valid_q && active && !starved;
  assign accept = take && !fifo_full && !too_far;
  assign drop = take && (fifo_full || too_far || (word_count_q > 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      write_count <= '0;
    end else if (word_valid_q) begin
      write_count <= write_count + {7'd0, word_count_q};
    end
  end

  // staging FIFO
  assign pop = !fifo_empty && active && (phase != 2'd3);

  dstx_staging_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (!active),
    .push       (accept),
    .push_entry ({write_count, word_data_q}),
    .pop        (pop),
    .empty      (fifo_empty),
    .full       (fifo_full),
    .head_entry (head_entry)
  );

  // SRAM access registers
  // Phase 3 sets up the phase 0 read, the other phases the FIFO's writes.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [9:0]  strobe_index;
  logic        strobe_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
      strobe_index <= '0;
      strobe_negative <= 1'b1;
    end else if (phase == 2'd3) begin
      sram_enable <= active && !read_negative && !starved;
      sram_write <= 1'b0;
      sram_address <= read_index[7:0];
      strobe_index <= read_index;
      strobe_negative <= read_negative;
    end else begin
      sram_enable <= pop;
      sram_write <= 1'b1;
      sram_address <= head_entry[39:32];
      if (pop) begin
        sram_write_data <= head_entry[31:0];
      end
    end
  end

  logic [31:0] read_data;

  dstx_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // read check in phase 0
  // No write is in flight in phase 0, so the committed count is the
  // FIFO's head index, or the write count when the FIFO is empty.
  logic [9:0] committed;
  logic [1:0] behind_block;
  logic       reading;
  logic       feed_next;
  logic       underflow_event;
  logic       starve_event;
  logic       feed_q;

  assign committed = fifo_empty ? write_count : head_entry[41:32];
  assign behind_block = 2'((strobe_index - committed) >> 8);
  assign reading = strobe && enable_q && !strobe_negative;
  assign feed_next = reading && !starved && behind_block[1];
  assign underflow_event = reading && (starved || !behind_block[1]);
  assign starve_event = reading && (behind_block == 2'd1);

  // A disabled chain holds W and C at 0 while the read index runs on, so
  // once that index has reached 256 the chain is marked starved here,
  // before the modulo compare could wrap. Nothing is fed or flagged while
  // the chain stays disabled.
  logic read_past;

  always_ff @(posedge clk) begin
    if (!rst_n || !run_q) begin
      read_past <= 1'b0;
    end else if (!read_negative && (read_index[9:8] != 2'd0)) begin
      read_past <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run_q) begin
      starved <= 1'b0;
    end else if (!enable_q) begin
      starved <= read_past;
    end else if (starve_event) begin
      starved <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_q <= 1'b0;
    end else if (phase == 2'd0) begin
      feed_q <= feed_next;
    end
  end

  // sample to the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= (phase == 2'd1);
      if (phase == 2'd1) begin
        sample <= feed_q ? read_data : 32'd0;
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n || flag_clear_q) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (drop) begin
        overflow <= 1'b1;
      end
      if (underflow_event) begin
        underflow <= 1'b1;
      end
    end
  end

endmodule
