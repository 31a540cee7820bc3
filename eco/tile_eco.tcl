# ECO 1 on the release's routed tile: clip flags
#
# Each stage's clamp is taken from the range test nets that the search
# found in the release netlist (ECO_RANGE_TESTS) and loaded into one new
# flop on the stage's own leaf clock net. The flags, their synchronizers
# and shift bits 104 and 105 are built beside the overload flags' cells,
# and bit 103 takes bit 104 in place of ring_sdi. Only new cells are
# placed, and only touched nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

set db [ord::get_db]
set block [ord::get_db_block]

# Fill comes out first and goes back last; the router follows every edit
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Instances by their RTL name
set by_rtl [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""]
  if {![dict exists $by_rtl $name]} {
    dict set by_rtl $name $inst
  }
}

proc rtl_inst {name} {
  global by_rtl
  if {![dict exists $by_rtl $name]} {
    error "ECO: no instance for $name"
  }
  return [dict get $by_rtl $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets
set added_insts {}
set touched_nets [dict create]
set new_net_index 0

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc new_net {} {
  global block new_net_index
  set net [odb::dbNet_create $block "eco1_net_$new_net_index"]
  incr new_net_index
  touch $net
  return $net
}

proc new_inst {master_name name location} {
  global db block added_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added_insts $inst
  return $inst
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate with its output on a new net
set gate_index 0
proc gate {master inputs location} {
  global gate_index
  set inst [new_inst $master "eco1_gate_$gate_index" $location]
  incr gate_index
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set output [new_net]
  hook $inst Y $output
  return $output
}

# Copies of a net through the buffers and inverters of its tree, with
# their polarity, nearest to a location first
proc net_copies {root location} {
  set found [list [list $root 0]]
  set frontier [list [list $root 0]]
  while {[llength $frontier] > 0} {
    set following {}
    foreach item $frontier {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set polarity $inverted
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set polarity [expr {!$inverted}]
        } else {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend following [list $output $polarity]
          lappend found [list $output $polarity]
        }
      }
    }
    set frontier $following
  }
  lassign $location x y
  set ranked {}
  foreach item $found {
    lassign $item net inverted
    set best 1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set best [expr {abs($dx - $x) + abs($dy - $y)}]
      }
    }
    lappend ranked [list $net $inverted $best]
  }
  return [lsort -real -index 2 $ranked]
}

proc nearest_copy {root inverted location} {
  foreach item [net_copies $root $location] {
    if {[lindex $item 1] == $inverted} {
      return [lindex $item 0]
    }
  }
  error "ECO: no copy of [$root getName] with inversion $inverted"
}

# Scan: the new flop follows an anchor flop of its own clock net. The
# anchor's output reaches the next flop's SI directly or through buffers
# and inverter pairs, and the new flop takes the net that fed that SI.
# Its scan enable is the anchor's leaf of the scan_en tree, since the
# port's own net would give the new flop no hold margin in shift.
proc scan_successor {output {inverted 0}} {
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      if {!$inverted} {
        return [list $load $output]
      }
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set following [[[$load getInst] findITerm Y] getNet]
      if {$following ne "NULL"} {
        set found [scan_successor $following [expr {[string match "*INV*" $master] ? !$inverted : $inverted}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc scan_insert {flop clock_net location} {
  set best ""
  set best_distance 1e12
  lassign $location x y
  foreach iterm [$clock_net getITerms] {
    set anchor [$iterm getInst]
    if {$anchor eq $flop || ![string match "SDFH*" [[$anchor getMaster] getName]]} {
      continue
    }
    set output [[$anchor findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set found [scan_successor $output]
    if {$found ne ""} {
      lassign [centre $anchor] ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$distance < $best_distance} {
        set best [list $anchor {*}$found]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no scan anchor on [$clock_net getName]"
  }
  lassign $best anchor next_si feed
  hook $flop SI $feed
  hook $flop SE [pin_net $anchor SE]
  hook $flop CLK $clock_net
  $next_si disconnect
  touch $feed
  set flop_output [[$flop findITerm QN] getNet]
  $next_si connect $flop_output
  touch $flop_output
  puts "ECO: [$flop getName] follows [$anchor getName] on [$clock_net getName]"
}

proc new_flop {name clock_net location} {
  set flop [new_inst SDFHx1_ASAP7_75t_R $name $location]
  hook $flop QN [new_net]
  scan_insert $flop $clock_net $location
  return $flop
}

# Clear of the stages (core_reset_q, inverted at QN)
set core_reset [rtl_inst core_reset_q]
set clear_n_root [pin_net $core_reset QN]

# Clamp flops beside each stage's output register
set clamp_names {
  correction,0 {u_correct.clamp_i_q$_SDFF_PP0_}
  correction,1 {u_correct.clamp_q_q$_SDFF_PP0_}
  hb1,0 {g_rail\[0\].u_hb1.clamp_q$_SDFF_PP0_}
  hb1,1 {g_rail\[1\].u_hb1.clamp_q$_SDFF_PP0_}
  hb2,0 {g_rail\[0\].u_hb2.clamp_q$_SDFF_PP0_}
  hb2,1 {g_rail\[1\].u_hb2.clamp_q$_SDFF_PP0_}
  hb3,0 {g_rail\[0\].u_hb3.clamp_q$_SDFF_PP0_}
  hb3,1 {g_rail\[1\].u_hb3.clamp_q$_SDFF_PP0_}
}
set clamp_outputs [dict create]
set clamp_places [dict create]
set shared_clamps [dict create]
set table [open $::env(ECO_RANGE_TESTS) r]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] rail stage anchor_name tests
  set anchor [$block findInst $anchor_name]
  if {$anchor eq "NULL"} {
    error "ECO: no output register $anchor_name"
  }
  set location [centre $anchor]
  set clock_net [pin_net $anchor CLK]

  # The clamp, true when the stage saturates; a stage that shares its
  # range test with the other rail (the correction) shares the gates too
  if {[dict exists $shared_clamps $tests]} {
    set clamp_d [dict get $shared_clamps $tests]
  } else {
    set terms {}
    foreach test $tests {
      set net [find_net [string range $test 1 end]]
      if {[string index $test 0] eq "-"} {
        set net [gate INVx1_ASAP7_75t_R [list A $net] $location]
      }
      lappend terms $net
    }
    set clear_n [nearest_copy $clear_n_root 0 $location]
    if {[llength $terms] == 1} {
      set clamp_d [gate AND2x2_ASAP7_75t_R [list A [lindex $terms 0] B $clear_n] $location]
    } else {
      set clamp_d [gate OA21x2_ASAP7_75t_R [list A1 [lindex $terms 0] A2 [lindex $terms 1] B $clear_n] $location]
    }
    dict set shared_clamps $tests $clamp_d
  }
  set flop [new_flop [dict get $clamp_names $stage,$rail] $clock_net $location]
  hook $flop D $clamp_d
  dict lappend clamp_outputs $rail [pin_net $flop QN]
  dict lappend clamp_places $rail $location
  puts "ECO: rail $rail $stage clamp from $tests into [$flop getName]"
}
close $table

# Sticky flags on core_clk, cleared as the overload flags are: by the
# core reset or the status clear of the frame at stage 18
set frame_clear [rtl_inst frame_flag_clear_q]
set flag_names {0 clip_i_q$_SDFFE_PP0P_ 1 clip_q_q$_SDFFE_PP0P_}
set flag_outputs [dict create]
foreach rail {0 1} {
  set places [dict get $clamp_places $rail]
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set location [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]

  # Nearest leaf of the free-running core clock
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match "clknet_leaf_*_core_clk" [$clock getName]]} {
      continue
    }
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - [lindex $location 0]) + abs($iy - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set location [centre $best]
  set clock_net [pin_net $best CLK]

  set clear_n [nearest_copy $clear_n_root 0 $location]
  set flag_clear [gate NAND2x1_ASAP7_75t_R [list A $clear_n B [pin_net $frame_clear QN]] $location]
  set no_clamp [gate AND4x1_ASAP7_75t_R [list A [lindex [dict get $clamp_outputs $rail] 0] B [lindex [dict get $clamp_outputs $rail] 1] \
    C [lindex [dict get $clamp_outputs $rail] 2] D [lindex [dict get $clamp_outputs $rail] 3]] $location]
  set flop [new_flop [dict get $flag_names $rail] $clock_net $location]
  set flag_d [gate AOI21x1_ASAP7_75t_R [list A1 [pin_net $flop QN] A2 $no_clamp B $flag_clear] $location]
  hook $flop D $flag_d
  dict set flag_outputs $rail [pin_net $flop QN]
  puts "ECO: flag of rail $rail is [$flop getName]"
}

# Synchronizers into ring_clk beside the overload flags' own. The second
# stage's reset input of the overload synchronizer is the ring reset.
set sync_names {
  0,0 {u_ring.u_clip_i_sync.stage_q\[0\]$_SDFF_PP0_}
  0,1 {u_ring.u_clip_i_sync.stage_q\[1\]$_SDFF_PP0_}
  1,0 {u_ring.u_clip_q_sync.stage_q\[0\]$_SDFF_PP0_}
  1,1 {u_ring.u_clip_q_sync.stage_q\[1\]$_SDFF_PP0_}
}
set sync_outputs [dict create]
foreach rail {0 1} {
  set sibling_sync [expr {$rail == 0 ? "u_ring.u_overload_i_sync" : "u_ring.u_overload_q_sync"}]
  set first [rtl_inst "$sibling_sync.stage_q\[0\]"]
  set second [rtl_inst "$sibling_sync.stage_q\[1\]"]
  set second_gate [[[pin_net $second D] getFirstOutput] getInst]
  set ring_reset ""
  foreach iterm [$second_gate getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {[string match "*stage_q*" [$driver getName]] || [string match "rebuffer*" [$driver getName]]} {
        continue
      }
      set ring_reset $net
    }
  }
  if {$ring_reset eq "" || ![string match "NOR2*" [[$second_gate getMaster] getName]]} {
    error "ECO: the ring reset of $sibling_sync was not found"
  }
  set input [dict get $flag_outputs $rail]
  set stage_index 0
  foreach sibling [list $first $second] {
    set location [centre $sibling]
    set flop [new_flop [dict get $sync_names $rail,$stage_index] [pin_net $sibling CLK] $location]
    set d [gate NOR2x1_ASAP7_75t_R [list A $ring_reset B $input] $location]
    hook $flop D $d
    set input [pin_net $flop QN]
    incr stage_index
  }
  dict set sync_outputs $rail $input
}

# Shift bits 104 and 105, built as bits 102 and 103 are
set bit_102 [rtl_inst "u_ring.shift_q\[102\]"]
set bit_103 [rtl_inst "u_ring.shift_q\[103\]"]
proc shift_gate {bit} {
  set net [pin_net $bit D]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match "OAI22*" [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "ECO: the shift mux of [$bit getName] was not found"
    }
    set net [pin_net $driver A]
  }
}
set mux_102 [shift_gate $bit_102]
set mux_103 [shift_gate $bit_103]
if {[pin_net $mux_102 B2] ne [pin_net $bit_103 QN]} {
  error "ECO: bit 102 does not take bit 103 on B2"
}
set serial_in [pin_net $mux_103 B2]

set bit_104 [new_flop {u_ring.shift_q\[104\]$_SDFF_PP0_} [pin_net $bit_102 CLK] [centre $bit_102]]
set bit_105 [new_flop {u_ring.shift_q\[105\]$_SDFF_PP0_} [pin_net $bit_103 CLK] [centre $bit_103]]
set d_105 [gate [[$mux_103 getMaster] getName] [list A1 [pin_net $mux_103 A1] A2 [dict get $sync_outputs 1] \
  B1 [pin_net $mux_103 B1] B2 $serial_in] [centre $bit_103]]
set d_104 [gate [[$mux_102 getMaster] getName] [list A1 [pin_net $mux_102 A1] A2 [dict get $sync_outputs 0] \
  B1 [pin_net $mux_102 B1] B2 [pin_net $bit_105 QN]] [centre $bit_102]]
hook $bit_105 D $d_105
hook $bit_104 D $d_104

# Bit 103 now shifts from bit 104
hook $mux_103 B2 [pin_net $bit_104 QN]
touch $serial_in
puts "ECO: bit 103 takes [[pin_net $bit_104 QN] getName] in place of [$serial_in getName]"

# Supplies of the new cells
global_connect
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "ECO: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Placement of the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added_insts {
  lassign [centre $inst] x y
  puts "ECO: placed [$inst getName] ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "ECO: [llength $added_insts] cells added, [dict size $touched_nets] nets touched"

# Routing of the touched nets
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Antennas, then fill
set diodes_before [llength [$block getInsts]]
repair_antennas
if {[llength [$block getInsts]] != $diodes_before} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

# Record of the touched nets, for the run record and the sign-off goals
set record [open $::env(REPORTS_DIR)/eco1_changes.txt w]
puts $record "cells_added [llength $added_insts]"
puts $record "nets_touched [dict size $touched_nets]"
foreach inst $added_insts {
  puts $record "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $record "net $name"
}
close $record

# Chains as they now run, in the form of the stitch report
foreach {index root} {0 core_clk 1 core_clk 2 ring_clk} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set count 0
  set last ""
  while {1} {
    set found [scan_successor $net]
    if {$found eq ""} {
      break
    }
    set last [[lindex $found 0] getInst]
    incr count
    set net [[$last findITerm QN] getNet]
  }
  if {$count == 0} {
    error "ECO: chain $index was not traced"
  }
  puts "Scan chain $index on $root: $count flops, first -, last [$last getName]"
}

write_db $::env(ECO_RESULT_ODB)
