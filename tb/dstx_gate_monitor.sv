// Pulse counter that the testbench binds into every clock gate cell
module dstx_gate_monitor (
  input logic gated_clock
);

  import dstx_tb_pkg::*;

  int index = -1;

  initial begin
    index = gate_register($sformatf("%m"));
  end

  always @(posedge gated_clock) begin
    if (index >= 0) begin
      gate_pulse(index);
    end
  end

endmodule
