# ECO 2 on release 1.3's routed top: the output registers of ser_data
# bits 4k and 4k+2 load 1 while chain k is in reset, from spare cells of
# the group nearest each lane

source [file join [file dirname [info script]] idle_common.tcl]

proc top_clear {values} {
  lassign $values reset_inverted
  return $reset_inverted
}

for {set lane 0} {$lane < 8} {incr lane} {
  set reset_output [pin_net [rtl_inst "core_rst_chain_n\[$lane\]"] QN]
  set ports {}
  foreach bit {0 1 2 3} {
    lappend ports "ser_data\[[expr {4 * $lane + $bit}]\]"
  }
  patch_lane "lane $lane" [list [lindex $ports 0] [lindex $ports 2]] $ports [list [$reset_output getName]] top_clear
}

finish
