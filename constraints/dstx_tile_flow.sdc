# dstx_tile, layout flow from the clock tree on (ps, fF)

source [file join [file dirname [info script]] dstx_tile_func.sdc]

# Scan enable left free
# The functional mode holds scan_en at 0, which hides every scan path
# from hold repair. With scan_en free the flow times the functional and
# the shift paths together, so one repair covers both modes. Sign-off
# times each mode apart: func with scan_en at 0, shift with scan_en free
# at the 10 ns shift clock.
unset_case_analysis [get_ports scan_en]

# scan_en itself is timed as in the shift mode, so the flow builds and
# repairs its tree for the tester's edge against the 10 ns shift clock,
# not for a 1 GHz edge that never comes. Against core_clk ten functional
# cycles stand for the shift period: they are 10,172.5 ps, so the input
# delay is the shift budget's 4,500 ps plus 172.5 ps, which leaves the
# tree the same 5,500 ps as sign-off's shift mode does, and hold stays
# at the launch edge. Against ring_clk the functional period is already
# longer than the shift period. Sign-off's shift mode times these paths
# at the real period, which is what this exception stands for.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max 4672.5 $scan_enable
set_input_delay {*}$core_edge -min 0 $scan_enable
set_input_delay {*}$ring_edge -max 4500 -add_delay $scan_enable
set_input_delay {*}$ring_edge -min 0 -add_delay $scan_enable
set_multicycle_path -setup 10 -from $scan_enable -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from $scan_enable -to [get_clocks core_clk]

# A launch against one clock that reaches the other clock's registers
# is bounded by the shift period, as in the shift mode's SDC.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $scan_enable -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks core_clk]
