# Clock wires estimated on M5

# The platform's estimate for clock wires (51 ohm/um) is that of the
# thinnest layers, while the tree's wires run on M4 to M6. With M5's
# values (19 ohm/um) the tree is sized for the wires it gets, and its
# insertion delay is not padded for resistance that never comes.
set_wire_rc -clock -layer M5
