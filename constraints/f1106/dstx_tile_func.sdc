# dstx_tile, functional mode at the 1105.92 MHz grade (ps, fF)

# core_clk
create_clock -name core_clk -period 904.22 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan shift is off in this mode, so scan multiplexers take functional
# data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Feed and lane
# The feed comes from the chain buffer's register in the band right
# below, and the lane goes to the top's output register beside it.
set feed_ports [get_ports {dfe_data[*] dfe_valid core_rst_n scan_en}]
set_input_delay {*}$core_edge -max 300 $feed_ports
set_input_delay {*}$core_edge -min 0 $feed_ports
set_output_delay {*}$core_edge -max 300 [get_ports {ser_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ser_data[*]}]

# Configuration ring
# Shift, update, capture and ring_sdo cross the top's band without a
# register, so the tile's budget is the top's 8 ns and 1.5 ns of route.
set ring_inputs [get_ports {ring_rst_n ring_sdi ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -max 9500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 9500 [get_ports ring_sdo]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_sdo]

# Scan chains 0 and 1 on core_clk, chain 2 on ring_clk
# Scan outputs cross the band to the top's west pins without a register,
# so they keep the top's 355 ps and 350 ps of route.
set core_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_edge -max 300 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 700 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 300 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_edge -max 700 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[2]}]

# Crossings between ring_clk and core_clk
# Shadow to working registers, the update handshake and the status flags
# cross through synchronizers or under a synchronized qualifier. One
# core_clk period bounds each path, so data settle before the qualifier
# that passes them.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The two clocks have no fixed phase, so a hold check between them has
# no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
