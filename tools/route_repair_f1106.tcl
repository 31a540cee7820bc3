# Timing repair of the grade's top on the extracted routes (POST_DETAIL_ROUTE_TCL)

# Setup first, with scan_en held at 0 as in the functional mode. With
# scan_en free, as the flow's SDC leaves it, the tiles' scan inputs are
# also timed against the 904 ps clock; no repair meets those, and they
# stop the setup repair before the port paths of the top's own chains.
set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -skip_hold -skip_design -all_gains -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Then setup and hold as in the release, with scan_en free again, so the
# shift paths get their hold repair too
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin 0 -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
