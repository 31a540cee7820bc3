# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the registers,
# which the SDC finds only once the tree stands, so the flow's SDC is
# read again here. FLOW_SDC names it, since the flow has dropped
# SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
