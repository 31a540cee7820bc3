# Self-contained SDC of one level and mode, written after the project's
# SDC has found the mean clock arrival on the routed layout

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The SDC finds the mean clock arrival over the extracted wires, and the
# SPEF is read once more after it for the loads that it sets.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
puts "Wrote $::env(VIEWS_SDC_OUT) from $::env(VIEWS_SDC)"

# Read back, so that a line that the timer cannot take fails here
read_sdc $::env(VIEWS_SDC_OUT)
