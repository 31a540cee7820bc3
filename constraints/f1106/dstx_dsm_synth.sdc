# Modulator alone, for its first synthesis in faster cells at the 1105.92 MHz grade (ps, fF)

# core_clk
# The loop sets the clock and its cells are fixed here, so setup gets
# 100 ps beyond the specification's 25 ps for wires and skew in layout.
create_clock -name core_clk -period 904.22 [get_ports clk]
set_clock_uncertainty -setup 125 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Inputs
# Samples and controls come straight from registers of the tile, whose
# clock-to-output at the slow corner is about 140 ps.
set loop_inputs [get_ports {sample_first[*] sample_second[*] run flag_clear}]
set_input_delay -clock core_clk -max 150 $loop_inputs
set_input_delay -clock core_clk -min 0 $loop_inputs

# Outputs
# Decisions and the overload flag leave from registers.
set_output_delay -clock core_clk -max 300 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
