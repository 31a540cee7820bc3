# Power estimate of a stage at the typical corner, on a workload's
# activity from an earlier sign-off run

# ESTIMATE_STAGE names the database; routed stages read their SPEF, the
# others are estimated from placement. ESTIMATE_ACTIVITY is sign-off's
# activity file, whose pin names hold for the registers, clock gates
# and ports, which the netlist keeps from synthesis. Clock buffers of a
# new tree take the activity of the gate or port above them, since the
# sign-off file knows only the old tree's.
set stage $::env(ESTIMATE_STAGE)
set ::env(CORNERS) typical
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match "3_*" $stage] || [string match "4_*" $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Sign-off's file sets each pin by density and duty; here the density
# becomes transitions per period of core_clk.
set period [get_property [get_clocks core_clk] period]
set ::period_s [expr {$period * 1e-12}]
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty
}
source $::env(ESTIMATE_ACTIVITY)

# Clock network from the ports down, through buffers, inverters and gates
set block [ord::get_db_block]
set pending {}
foreach clock {core_clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || ![info exists ::so::activity($clock)]} {
    error "estimate: no port or activity for $clock"
  }
  lappend pending [list [$bterm getNet] $::so::activity($clock)]
}
set buffers 0
set gates 0
set ::clock_cells {}
set missing 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net activity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match "ICG*" $master]} {
      incr gates
      set key [string map {\\ {}} "$name.GCLK"]
      if {![info exists ::so::activity($key)]} {
        incr missing
        puts "estimate: no activity for $key"
        continue
      }
      lappend pending [list [[$inst findITerm GCLK] getNet] $::so::activity($key)]
    } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
      incr buffers
      lappend ::clock_cells $name
      set output [$inst findITerm Y]
      ::sta::set_power_pin_activity [get_pins [list $name/A $name/Y]] {*}$activity
      lappend pending [list [$output getNet] $activity]
    }
  }
}
if {$missing} {
  error "estimate: $missing clock gates without activity"
}
puts "Estimate: clock network of $buffers buffers and inverters and $gates gates annotated"
report_power -digits 4

# Clock cells one by one, for a breakdown by level and rate
if {[info exists ::env(ESTIMATE_DETAIL)] && $::env(ESTIMATE_DETAIL) ne ""} {
  report_power -instances [get_cells $::clock_cells] -format json -digits 6 > $::env(ESTIMATE_DETAIL)
}
