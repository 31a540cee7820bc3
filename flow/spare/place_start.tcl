# Spare groups first, so that the chains take their flops in
source $::env(FLOW_ROOT)/spare/spares.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
