# Release 1.5's placement hook: registers' clock pins priced by their clocks (PRE_GLOBAL_PLACE_TCL)

# The router's own setting: with a price on power, global placement
# lines registers up for their clock, which shortens the clock tree's
# leaf wires. It is stored in the design and holds for later steps.
set_opt_config -area_per_power $::env(PLACE_POWER_PRICE)
