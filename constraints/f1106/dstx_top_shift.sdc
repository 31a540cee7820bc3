# dstx_top, scan shift mode at the 1105.92 MHz grade (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# The reset synchronizers are bypassed. scan_en is a free input here,
# timed under the shift port budget, since the tester drives it against
# the 10 ns shift clock: its assertion must reach every scan flop and
# clock gate, the tiles' included, before the first shift edge, and its
# release before the capture edge. Functional paths are then timed at
# 10 ns too, which the functional mode covers at 1 ns.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The buffer SRAM has a typical view only, so it gets 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# DFE bus
set dfe_ports [get_ports {dfe_data[*] dfe_tag[*] dfe_valid[*]}]
set_input_delay {*}$core_edge -max 3000 $dfe_ports
set_input_delay {*}$core_edge -min 0 $dfe_ports

# Serializer lanes
set_output_delay {*}$core_edge -max 3000 [get_ports {ser_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ser_data[*]}]

# Configuration ring
set ring_inputs [get_ports {ring_sdi ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -max 3000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 3000 [get_ports ring_sdo]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_sdo]

# Test controls
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 3000 $test_ports
set_input_delay {*}$core_edge -min 0 $test_ports

# Scan chains
# Chains 3k and 3k+1 of tile k, 24 to 27 of the top run on core_clk,
# chain 3k+2 of tile k and 28 of the top on ring_clk.
set core_chains {24 25 26 27}
set ring_chains {28}
for {set k 0} {$k < 8} {incr k} {
    lappend core_chains [expr {3 * $k}] [expr {3 * $k + 1}]
    lappend ring_chains [expr {3 * $k + 2}]
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set ring_scan_in [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_edge -max 3000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 3000 $ring_scan_in
set_input_delay {*}$ring_edge -min 0 $ring_scan_in
set_output_delay {*}$ring_edge -max 3000 $ring_scan_out
set_output_delay {*}$ring_edge -min 0 $ring_scan_out

# Reset inputs
# With the synchronizers bypassed, each reset port reaches the reset
# pins of the top's registers and of the tiles directly. A bound of the
# shift port budget covers the route across the band.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 3000 -ignore_clock_latency -from $reset_ports

# An asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_ports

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
