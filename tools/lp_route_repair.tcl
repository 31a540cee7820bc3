# Timing repair of release 1.5's top on the extracted routes (POST_DETAIL_ROUTE_TCL)

# As the release's repair, with setup aimed past the 60 ps reserve that a
# metal-only fix on the spares needs. Slew and load repair stays off.
repair_routed_timing -all_gains -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
