// Gate monitors for the clock gate rate run, bound into every gate cell
bind ICGx2_ASAP7_75t_R dstx_gate_monitor gate_monitor (.gated_clock(GCLK));
