# dstx_tile, layout flow from the clock tree on (ps, fF)

source [file join [file dirname [info script]] dstx_tile_func.sdc]

# Scan enable left free
# The functional mode holds scan_en at 0, which hides every scan path
# from hold repair. With scan_en free the flow times the functional and
# the shift paths together, so one repair covers both modes. Sign-off
# times each mode apart with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en constant, so its own paths to the
# scan flops and clock gates are never timed there. Without this false
# path the flow would size the scan_en tree for a 1 GHz edge that the
# tester never drives.
set_false_path -from [get_ports scan_en]
