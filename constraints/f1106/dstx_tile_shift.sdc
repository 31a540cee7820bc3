# dstx_tile, scan shift mode at the 1105.92 MHz grade (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan_en is a free input here, timed under the shift port budget, since
# the tester drives it against the 10 ns shift clock: its assertion
# must reach every scan flop and clock gate before the first shift
# edge, and its release before the capture edge. Functional paths are
# then timed at 10 ns too, which the functional mode covers at 1 ns.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers.
# Ring, scan and test ports cross the top's band without a register, so
# every port gets the top's 3 ns and 1.5 ns of route.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Feed and lane
set feed_ports [get_ports {dfe_data[*] dfe_valid core_rst_n scan_en}]
set_input_delay {*}$core_edge -max 4500 $feed_ports
set_input_delay {*}$core_edge -min 0 $feed_ports
set_output_delay {*}$core_edge -max 4500 [get_ports {ser_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ser_data[*]}]

# Configuration ring
set ring_inputs [get_ports {ring_rst_n ring_sdi ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_sdo]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_sdo]

# Scan chains 0 and 1 on core_clk, chain 2 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_edge -max 4500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 4500 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_edge -max 4500 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[2]}]

# scan_en reaches the flops and clock gates of both clocks. The tester
# drives it against core_clk, and its paths into ring_clk registers are
# bounded by the shift period instead of the crossing bound below. Its
# earliest change is also taken from the ring clock's edge, so that hold
# is checked at the ring_clk registers too.
set scan_enable [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay $scan_enable
set_max_delay 10000 -ignore_clock_latency -from $scan_enable -to [get_clocks ring_clk]

# Crossings between ring_clk and core_clk
# No chain mixes the clocks, so only functional crossings remain, and
# they keep the bound of the functional mode.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The two clocks have no fixed phase, so a hold check between them has
# no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
