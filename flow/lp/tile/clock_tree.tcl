# Clock tree settings of release 1.5's tile

if {[info exists ::env(GATE_PLACEMENT)] && $::env(GATE_PLACEMENT) ne ""} {
  source $::env(FLOW_ROOT)/lp/tile/gate_placement.tcl
}

# Clock wires are estimated on M5, where the tree's upper levels run.
set_wire_rc -clock -layer M5

# Slew at the clock pins from the top's taps: the flow's SDC drives
# every input with a BUFx4, so its input edge takes the tap's slew.
foreach {clock slew} $::env(CTS_PIN_SLEW) {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise $slew -input_transition_fall $slew [get_ports $clock]
}

set arguments [list -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets]
foreach {name option} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter \
  CTS_MAX_SLEW -max_slew} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $option $::env($name)
  }
}
set ::env(CTS_ARGS) $arguments
