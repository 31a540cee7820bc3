# Timing repair on the extracted routes, without the crosstalk buffers

# Setup and hold are repaired on the extracted wires of the routed
# design, at both corners, and the touched nets are routed again. Slew
# and load repair stays off, as on the global routes: here it buffered
# some 2,000 nets for crosstalk and cost 8 ps of setup.
repair_routed_timing -setup_margin 0 -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
