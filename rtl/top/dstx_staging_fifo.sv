// Staging FIFO between the feeder spine and the buffer SRAM
module dstx_staging_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [41:0] push_entry,
  input  logic        pop,
  output logic        empty,
  output logic        full,
  output logic [41:0] head_entry
);

  localparam int DEPTH = 20;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  count;
  logic [41:0] entries [DEPTH];

  assign empty = (count == 5'd0);
  assign full = (count == 5'(DEPTH));

  // head select
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entries[i] & {42{read_pointer == 5'(i)}});
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // entries, one clock gate each
  // The entry input is cleared by the buffer during reset, so an entry
  // needs no reset term of its own once its gate opens.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        load;
    logic        entry_clk;
    logic [41:0] entry;

    assign load = (push && (write_pointer == 5'(i))) || !rst_n;

    dstx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

endmodule
