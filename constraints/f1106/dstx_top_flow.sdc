# dstx_top, layout flow from the clock tree on at the 1105.92 MHz grade (ps, fF)

source [file join [file dirname [info script]] dstx_top_func.sdc]

# Scan enable left free
# The functional mode holds scan_en at 0, which hides every scan path
# from hold repair. With scan_en free the flow times the functional and
# the shift paths together, so one repair covers both modes. Sign-off
# times each mode apart: func with scan_en at 0, shift with scan_en free
# at the 10 ns shift clock. test_mode stays at 0, as in func.
unset_case_analysis [get_ports scan_en]

# scan_en itself is timed as in the shift mode, so the flow builds and
# repairs its tree, the route to the tiles' scan_en pins included, for
# the tester's edge against the 10 ns shift clock, not for a 1.1 GHz
# edge that never comes. Against core_clk ten functional cycles stand
# for the shift period: they are 9,042.2 ps, so the input delay is the
# shift budget's 3,000 ps less 957.8 ps, which leaves the tree the same
# 7,000 ps as sign-off's shift mode does, and hold stays at the launch
# edge. Into ring_clk registers scan_en is bounded by the shift period,
# as in the shift mode's SDC. Sign-off's shift mode times these paths at
# the real period, which is what this exception stands for.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max 2042.2 $scan_enable
set_input_delay {*}$core_edge -min 0 $scan_enable
set_input_delay {*}$ring_edge -min 0 -add_delay $scan_enable
set_multicycle_path -setup 10 -from $scan_enable -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from $scan_enable -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from $scan_enable -to [get_clocks ring_clk]
