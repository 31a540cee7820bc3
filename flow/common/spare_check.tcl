# Spare cells of a placed or routed level against the spare map

# Reads SPARE_DEF with SPARE_LEFS and the map SPARE_MAP, prints a short
# report, writes it to SPARE_REPORT and exits 1 on any error.
source [file dirname [info script]]/netlist.tcl

set report_lines {}
proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc finish {} {
  global errors report_lines
  if {$errors == 0} {
    say "SPARE CHECK PASS"
  } else {
    say "SPARE CHECK FAIL: $errors errors"
  }
  if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
    set channel [open $::env(SPARE_REPORT) w]
    puts $channel [join $report_lines "\n"]
    close $channel
  }
  exit [expr {$errors == 0 ? 0 : 1}]
}

# Only the first few errors of a kind are printed, all are counted
set errors 0
set shown [dict create]
proc fault {kind message} {
  global errors shown
  incr errors
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    say "ERROR $kind: $message"
  } elseif {[dict get $shown $kind] == 11} {
    say "ERROR $kind: more not shown"
  }
}

proc give_up {message} {
  fault input $message
  finish
}

# Inputs
foreach name {SPARE_DEF SPARE_LEFS SPARE_MAP SPARE_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(SPARE_LEFS) [list $::env(SPARE_DEF) $::env(SPARE_MAP)]] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
foreach lef $::env(SPARE_LEFS) {
  if {[catch {read_lef $lef} message]} {
    give_up "$lef: $message"
  }
}
if {[catch {read_def $::env(SPARE_DEF)} message] || [ord::get_db_block] eq "NULL"} {
  give_up "$::env(SPARE_DEF) not read"
}
set block [ord::get_db_block]
say "Spare check of [$block getName]: $::env(SPARE_DEF)"

# Cells of a group by function: kind and count. Groups near the ring
# segment hold a second flop (flop1, on ring_clk), which is not counted.
set group_cells {inv {gate 2} nand {gate 2} nor {gate 2} aoi {gate 1} oai {gate 1} xor {gate 1} buf {gate 1} flop {flop 1} tie {tie 1}}
set ring_flop flop1
set ring_groups_wanted 4
set wanted_names {}
dict for {function entry} $group_cells {
  lassign $entry kind count
  if {$kind eq "tie"} {
    lappend wanted_names tie
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted_names $function$index
  }
}

# Spare map. After an ECO it has two more columns, the use of each used
# spare and its pins that moved to other nets (PIN=NET, space separated).
package require csv
set header "group,group_x_um,group_y_um,instance,function,master,x_um,y_um,orient,domain"
set eco_header "$header,use,connections"
set channel [open $::env(SPARE_MAP) r]
gets $channel first
set first [string trim $first]
if {$first eq $header} {
  set eco 0
} elseif {$first eq $eco_header} {
  set eco 1
} else {
  give_up "map header is '$first', not '$header' or '$eco_header'"
}
set columns [expr {$eco ? 12 : 10}]
set used [dict create]
set planned [dict create]
set anchors [dict create]
set function_master [dict create]
set line_number 1
set unparsed 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[catch {csv::split $line} fields]} {
    set fields {}
  }
  lassign $fields group group_x group_y name function master x y orient domain use connections
  set parsed [expr {[llength $fields] == $columns && [string is integer -strict $group]}]
  foreach value [list $group_x $group_y $x $y] {
    if {![string is double -strict $value]} {
      set parsed 0
    }
  }
  if {$parsed && [regexp {^spare_g([0-9]+)_(tie|([a-z]+)([0-9]+))$} $name -> name_group suffix word index]} {
    if {$suffix eq "tie"} {
      set word tie
    }
  } else {
    set parsed 0
  }
  if {!$parsed || $name_group != $group || [string trimright $function 0123456789] ne $word || ![dict exists $group_cells $word]} {
    fault map "line $line_number not understood: $line"
    incr unparsed
    continue
  }
  if {[dict exists $planned $name]} {
    fault map "$name listed twice"
    continue
  }
  dict set planned $name [dict create group $group function $word suffix $suffix master $master \
    x $x y $y orient $orient]

  # Listed pins of a used spare
  if {$eco && ($use ne "" || $connections ne "")} {
    set listed [dict create]
    set understood 1
    foreach pair [regexp -all -inline {\S+} $connections] {
      if {![regexp {^([A-Za-z][A-Za-z0-9]*)=(\S+)$} $pair -> pin net] || [dict exists $listed $pin]} {
        fault map "line $line_number: '$pair' is not a PIN=NET pair, or repeats a pin of $name"
        set understood 0
        break
      }
      dict set listed $pin $net
    }
    if {$understood && ($use eq "" || [dict size $listed] == 0)} {
      fault map "line $line_number gives $name a use without connections or connections without a use"
      set understood 0
    }
    if {!$understood} {
      incr unparsed
      continue
    }
    dict set used $name $use
    dict set planned $name listed $listed
  }

  # One anchor a group, one master a function
  if {![dict exists $anchors $group]} {
    dict set anchors $group [list $group_x $group_y]
  } elseif {[dict get $anchors $group] ne [list $group_x $group_y]} {
    fault map "$name gives group $group's anchor as ($group_x, $group_y), not [dict get $anchors $group]"
  }
  if {![dict exists $function_master $word]} {
    dict set function_master $word $master
  } elseif {[dict get $function_master $word] ne $master} {
    fault map "$name is a $master, other $word spares are [dict get $function_master $word]"
  }

  # Flop domains by name
  if {$word eq "flop"} {
    dict set planned $name domain [expr {$suffix eq $ring_flop ? "ring_clk" : "core_clk"}]
  } else {
    dict set planned $name domain ""
  }
  if {$domain ne [dict get $planned $name domain]} {
    fault map "$name has domain '$domain', not '[dict get $planned $name domain]'"
  }
}
close $channel
if {$unparsed > 0} {
  give_up "$unparsed lines of $::env(SPARE_MAP) not understood"
}
if {[dict size $planned] == 0} {
  give_up "no spare cells in $::env(SPARE_MAP)"
}

# Spares of the layout against the map, both ways
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}
if {[dict size $spares] == 0} {
  give_up "no spare cells in $::env(SPARE_DEF)"
}
dict for {name inst} $spares {
  if {![dict exists $planned $name]} {
    fault extra "$name ([[$inst getMaster] getName]) is not in the map"
  }
}
set present [dict create]
dict for {name plan} $planned {
  if {[dict exists $spares $name]} {
    dict set present $name [dict get $spares $name]
  } else {
    fault missing "$name of the map is not in the layout"
  }
}

# Cells by function and by group
set count_of [dict create]
set members [dict create]
dict for {name plan} $planned {
  set function [dict get $plan function]
  dict incr count_of "map $function"
  if {[dict exists $present $name]} {
    dict incr count_of "layout $function"
  }
  dict lappend members [dict get $plan group] [dict get $plan suffix]
}
say [format "%-8s %6s %6s  %s" function map layout master]
dict for {function entry} $group_cells {
  set in_map [expr {[dict exists $count_of "map $function"] ? [dict get $count_of "map $function"] : 0}]
  set in_layout [expr {[dict exists $count_of "layout $function"] ? [dict get $count_of "layout $function"] : 0}]
  set master [expr {[dict exists $function_master $function] ? [dict get $function_master $function] : "-"}]
  say [format "%-8s %6d %6d  %s" $function $in_map $in_layout $master]
}

set groups [lsort -integer [dict keys $members]]
set complete {}
set ring_groups {}
set sizes [dict create]
for {set group 0} {$group <= [lindex $groups end]} {incr group} {
  if {![dict exists $members $group]} {
    fault group "group $group is not in the map"
    continue
  }
  set names [dict get $members $group]
  set lacking {}
  foreach suffix $wanted_names {
    if {$suffix ni $names || ![dict exists $present "spare_g${group}_$suffix"]} {
      lappend lacking $suffix
    }
  }
  foreach suffix $names {
    if {$suffix ni $wanted_names && $suffix ne $ring_flop} {
      fault group "spare_g${group}_$suffix is not a cell of a group"
    }
  }
  if {$ring_flop in $names} {
    lappend ring_groups $group
  }
  dict incr sizes [llength $names]
  if {[llength $lacking] == 0} {
    lappend complete $group
  } else {
    fault group "group $group lacks $lacking"
  }
}
set size_text {}
dict for {size count} $sizes {
  lappend size_text "$count of $size cells"
}
say "groups: [llength $groups] in the map ([join $size_text {, }]), [llength $complete] complete in the layout,\
  [llength $ring_groups] with a ring_clk flop ($ring_groups_wanted wanted)"
if {[llength $ring_groups] != $ring_groups_wanted} {
  fault group "[llength $ring_groups] groups hold $ring_flop (groups $ring_groups), not $ring_groups_wanted"
}

# Site, orientation, placement status and master
set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set at_site 0
dict for {name inst} $present {
  set plan [dict get $planned $name]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $plan master]} {
    fault master "$name is a $master, the map has [dict get $plan master]"
  }
  set orient [dict get $plan orient]
  if {[dict exists $def_orient $orient]} {
    set orient [dict get $def_orient $orient]
  }
  lassign [$inst getLocation] x y
  set planned_x [ord::microns_to_dbu [dict get $plan x]]
  set planned_y [ord::microns_to_dbu [dict get $plan y]]
  if {$x != $planned_x || $y != $planned_y || [$inst getOrient] ne $orient} {
    fault site "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) [$inst getOrient], the map has\
      ([dict get $plan x], [dict get $plan y]) [dict get $plan orient]"
  } else {
    incr at_site
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault fixed "$name is [$inst getPlacementStatus], not fixed"
  }
}
say "sites: $at_site of [dict size $present] at the map's origin and orientation"

# Anchor: the centre of the group's cells
foreach group $complete {
  set box [[dict get $present "spare_g${group}_tie"] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  foreach suffix [dict get $members $group] {
    if {![dict exists $present "spare_g${group}_$suffix"]} {
      continue
    }
    set box [[dict get $present "spare_g${group}_$suffix"] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set centre_x [expr {[ord::dbu_to_microns [expr {$x_min + $x_max}]] / 2.0}]
  set centre_y [expr {[ord::dbu_to_microns [expr {$y_min + $y_max}]] / 2.0}]
  lassign [dict get $anchors $group] anchor_x anchor_y
  if {abs($centre_x - $anchor_x) > 0.005 || abs($centre_y - $anchor_y) > 0.005} {
    fault anchor "group $group's cells are centred at ($centre_x, $centre_y), the map's anchor is ($anchor_x, $anchor_y)"
  }
}

# Source of a net back through buffers and inverters: what it reaches
# (port, pin or none), the cells passed and how many of them invert.
# Repair builds the scan_en tree of inverter pairs as well as buffers,
# so inverters are passed on every net and only their parity is judged.
proc trace_back {net} {
  set passed {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "no net" $passed $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none "undriven net [$net getName]" $passed $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list pin $driver $passed $inversions]
    }
    lappend passed $inst
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "over 64 cells deep" $passed $inversions]
}

# Load of a net forward through buffers and inverters, where each net
# along the way has exactly one load
proc trace_forward {net} {
  set passed {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "no net" $passed $inversions]
    }
    set loads {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list pin $iterm]
      }
    }
    if {[llength $loads] != 1} {
      return [list none "[llength $loads] loads on [$net getName]" $passed $inversions]
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      return [list port $load $passed $inversions]
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list pin $load $passed $inversions]
    }
    lappend passed $inst
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$inst findITerm Y] getNet]
  }
  return [list none "over 64 cells deep" $passed $inversions]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc reached {kind what inversions} {
  if {$kind eq "pin"} {
    set what "[pin_name $what] ([[[$what getInst] getMaster] getName])"
  }
  return "reaches $what, $inversions inversions"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match "ICG*" [$master getName]]}]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

# Pins of a used spare that the map lists are checked against it, all
# others against release 1.3's connections
proc is_listed {name pin} {
  global planned
  return [dict exists $planned $name listed $pin]
}

# A map may list every connected pin of a used spare, so an input that
# it lists on the group's tie net is taken as unused there
proc listed_on_tie {name pin tie_net} {
  global planned
  return [expr {[is_listed $name $pin] &&
    [string map {\\ ""} [dict get $planned $name listed $pin]] eq [string map {\\ ""} [$tie_net getName]]}]
}

set miswired_pins [dict create]
proc miswired {name pin kind message} {
  global miswired_pins
  dict lappend miswired_pins $name $pin
  fault $kind $message
}

# Used spares on their listed nets. Backslashes are dropped before the
# names are compared, because a map may give a name with or without the
# DEF's escapes.
set listed_pins 0
set on_listed 0
set used_groups [dict create]
set used_functions [dict create]
dict for {name use} $used {
  dict set used_groups [dict get $planned $name group] 1
  dict incr used_functions [dict get $planned $name function]
  if {![dict exists $present $name]} {
    continue
  }
  set inst [dict get $present $name]
  dict for {pin wanted} [dict get $planned $name listed] {
    incr listed_pins
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fault used "$name ([[$inst getMaster] getName]) has no pin $pin, which the map lists"
      continue
    }
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[string map {\\ ""} $actual] ne [string map {\\ ""} $wanted]} {
      fault used "$name/$pin is on [expr {$actual eq "" ? "no net" : $actual}], the map lists $wanted"
    } else {
      incr on_listed
    }
  }
}

# Tie nets: the tie's output, the group's gate inputs and flop D pins
set tied 0
set open_outputs 0
set flops {}
foreach group $groups {
  if {![dict exists $present "spare_g${group}_tie"]} {
    continue
  }
  set tie [dict get $present "spare_g${group}_tie"]
  set tie_net "NULL"
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
      set tie_output $iterm
    }
  }
  if {$tie_net eq "NULL"} {
    fault tie "spare_g${group}_tie drives no net"
    continue
  }
  set allowed [dict create [pin_name $tie_output] 1]
  foreach suffix [dict get $members $group] {
    set name "spare_g${group}_$suffix"
    if {![dict exists $present $name]} {
      continue
    }
    set inst [dict get $present $name]
    set kind [lindex [dict get $group_cells [dict get $planned $name function]] 0]
    if {$kind eq "gate"} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[listed_on_tie $name $pin $tie_net]} {
          dict set allowed [pin_name $iterm] 1
        }
        if {[is_listed $name $pin]} {
          continue
        }
        if {[$iterm isInputSignal]} {
          dict set allowed [pin_name $iterm] 1
          if {[$iterm getNet] ne $tie_net} {
            set net [$iterm getNet]
            miswired $name $pin tie "[pin_name $iterm] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its group's tie net [$tie_net getName]"
          } else {
            incr tied
          }
        } elseif {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            incr open_outputs
          } else {
            miswired $name $pin open "[pin_name $iterm] drives [$net getName], which has other pins"
          }
        }
      }
    } elseif {$kind eq "flop"} {
      set data [$inst findITerm D]
      if {$data eq "NULL"} {
        fault flop "$name ([[$inst getMaster] getName]) has no D pin"
        continue
      }
      if {[listed_on_tie $name D $tie_net]} {
        dict set allowed [pin_name $data] 1
      } elseif {![is_listed $name D]} {
        dict set allowed [pin_name $data] 1
        if {[$data getNet] ne $tie_net} {
          miswired $name D tie "$name/D is not on its group's tie net [$tie_net getName]"
        } else {
          incr tied
        }
      }
      lappend flops $name
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {![dict exists $allowed [pin_name $iterm]]} {
      fault tie "tie net [$tie_net getName] of group $group also reaches [pin_name $iterm]"
    }
  }
  foreach bterm [$tie_net getBTerms] {
    fault tie "tie net [$tie_net getName] of group $group also reaches port [$bterm getName]"
  }
}
say "ties: $tied gate inputs and flop D pins on their group's tie net, $open_outputs gate outputs open"

# Spare flops: scan enable, chain and ungated clock
set hold_cells [dict create]
set buffered_hops 0
set domains [dict create]
foreach name $flops {
  set inst [dict get $present $name]
  set domain [dict get $planned $name domain]
  dict lappend domains $domain $inst
  set lacking {}
  foreach pin {SE SI QN CLK} {
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend lacking $pin
    }
  }
  if {[llength $lacking] > 0} {
    fault flop "$name ([[$inst getMaster] getName]) has no pin $lacking"
    continue
  }

  if {![is_listed $name SE]} {
    lassign [trace_back [[$inst findITerm SE] getNet]] kind source passed inversions
    if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
      miswired $name SE scan_en "$name/SE is not driven from scan_en through buffers ([reached $kind $source $inversions])"
    }
  }

  # Chain hop into SI
  if {![is_listed $name SI]} {
    lassign [trace_back [[$inst findITerm SI] getNet]] kind source passed inversions
    set hop_ok 0
    if {$kind eq "port"} {
      set hop_ok [regexp {^scan_in\[[0-9]+\]$} $source]
    } elseif {$kind eq "pin"} {
      set neighbour [$source getInst]
      set hop_ok [expr {[[$source getMTerm] getName] eq "QN" && [is_register $neighbour]}]
      if {$hop_ok && [clock_root [[clock_pin $neighbour] getNet]] ne $domain} {
        miswired $name SI chain "$name takes its scan input from [$neighbour getName], which is not on $domain"
      }
    }
    if {!$hop_ok || $inversions % 2} {
      miswired $name SI chain "$name/SI is not driven by a flop's QN or a scan_in port through buffers\
        ([reached $kind $source $inversions])"
    }
    foreach cell $passed {
      dict set hold_cells [$cell getName] 1
    }
    if {[llength $passed] > 0} {
      incr buffered_hops
    }
  }

  # Chain hop out of QN
  if {![is_listed $name QN]} {
    lassign [trace_forward [[$inst findITerm QN] getNet]] kind load passed inversions
    set hop_ok 0
    if {$kind eq "port"} {
      set hop_ok [regexp {^scan_out\[[0-9]+\]$} $load]
    } elseif {$kind eq "pin"} {
      set neighbour [$load getInst]
      set hop_ok [expr {[[$load getMTerm] getName] eq "SI" && [is_register $neighbour]}]
      if {$hop_ok && [clock_root [[clock_pin $neighbour] getNet]] ne $domain} {
        miswired $name QN chain "$name shifts into [$neighbour getName], which is not on $domain"
      }
    }
    if {!$hop_ok || $inversions % 2} {
      miswired $name QN chain "$name/QN does not drive a flop's SI or a scan_out port alone through buffers\
        ([reached $kind $load $inversions])"
    }
    foreach cell $passed {
      dict set hold_cells [$cell getName] 1
    }
    if {[llength $passed] > 0} {
      incr buffered_hops
    }
  }

  # Clock tree without a clock gate
  if {![is_listed $name CLK]} {
    lassign [trace_back [[$inst findITerm CLK] getNet]] kind source passed inversions
    if {$kind ne "port" || $source ne $domain || $inversions % 2} {
      miswired $name CLK clock "$name/CLK does not reach $domain through clock buffers alone\
        ([reached $kind $source $inversions])"
    }
  }
}
set flop_text {}
dict for {domain insts} $domains {
  lappend flop_text "[llength $insts] on $domain"
}
say "flops: [join $flop_text {, }]; [dict size $hold_cells] hold buffers on $buffered_hops of [expr {2 * [llength $flops]}] chain hops"

# Used spares, and spares wired unlike release 1.3 that the map gives no use
if {$eco} {
  set function_text {}
  dict for {function count} $used_functions {
    lappend function_text "$function $count"
  }
  set group_text [expr {[dict size $used_groups] == 1 ? "group" : "groups"}]
  if {[dict size $used] == 0} {
    say "used: none"
  } else {
    say "used: [dict size $used] spares ([join $function_text {, }]) of $group_text [lsort -integer [dict keys $used_groups]],\
      $on_listed of $listed_pins listed pins on their listed nets"
  }
  dict for {name pins} $miswired_pins {
    if {![dict exists $used $name]} {
      fault unlisted "$name is wired unlike release 1.3 at [join [lsort -unique $pins] {, }], and the map gives it no use"
    }
  }
}

# Distance to the nearest complete group, and from each register to
# the nearest spare flop of its clock
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {point targets} {
  lassign $point x y
  set best ""
  foreach target $targets {
    lassign $target target_x target_y
    set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set group_points {}
foreach group $complete {
  lassign [dict get $anchors $group] anchor_x anchor_y
  lappend group_points [list [ord::microns_to_dbu $anchor_x] [ord::microns_to_dbu $anchor_y]]
}
set flop_points [dict create]
dict for {domain insts} $domains {
  foreach inst $insts {
    dict lappend flop_points $domain [centre $inst]
  }
}

set limit 15.0
set cells 0
set beyond 0
set total 0.0
set worst -1
set worst_cell ""
set registers [dict create]
set functional {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $spares [$inst getName]] || [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
      [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" [$master getType]]} {
    continue
  }
  lappend functional [concat [centre $inst] [list [$inst getName]]]
  if {[llength $group_points] > 0} {
    set distance [nearest [centre $inst] $group_points]
    incr cells
    set total [expr {$total + $distance}]
    if {$distance > [ord::microns_to_dbu $limit]} {
      incr beyond
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [$inst getName]
    }
  }
  if {[is_register $inst] && [clock_pin $inst] ne "NULL"} {
    dict lappend registers [clock_root [[clock_pin $inst] getNet]] $inst
  }
}
if {$cells == 0} {
  fault cover "no complete group or no functional cell to measure"
} else {
  set worst_um [ord::dbu_to_microns $worst]
  say [format "cover: %d functional cells, worst %.2f um (%s), mean %.2f um to the nearest of %d complete groups, limit %.0f um" \
    $cells $worst_um $worst_cell [expr {[ord::dbu_to_microns 1] * $total / $cells}] [llength $group_points] $limit]
  if {$worst_um > $limit} {
    fault cover [format "%d cells are over %.0f um from the nearest complete group, the worst %s at %.2f um" \
      $beyond $limit $worst_cell $worst_um]
  }
}

foreach domain {core_clk ring_clk} {
  if {![dict exists $registers $domain]} {
    say "$domain registers: none"
    continue
  }
  if {![dict exists $flop_points $domain]} {
    fault register "[llength [dict get $registers $domain]] $domain registers and no $domain spare flop"
    continue
  }
  set total 0.0
  set worst -1
  foreach inst [dict get $registers $domain] {
    set distance [nearest [centre $inst] [dict get $flop_points $domain]]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_register [$inst getName]
    }
  }
  set count [llength [dict get $registers $domain]]
  say [format "%s registers: %d, worst %.2f um (%s), mean %.2f um to the nearest of %d %s spare flops" \
    $domain $count [ord::dbu_to_microns $worst] $worst_register [expr {[ord::dbu_to_microns 1] * $total / $count}] \
    [llength [dict get $flop_points $domain]] $domain]
}

# After an ECO: what a second fix would find, reported without a bar
proc spread {sources targets} {
  set total 0.0
  set worst -1
  set worst_name ""
  foreach source $sources {
    lassign $source x y name
    set distance [nearest [list $x $y] $targets]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  return [list [ord::dbu_to_microns $worst] $worst_name [expr {[ord::dbu_to_microns 1] * $total / [llength $sources]}]]
}

if {$eco && [dict size $used] > 0 && [llength $functional] > 0} {
  say "ECO report, no bar: distance from each of [llength $functional] functional cells to the nearest complete group\
    (none of its cells used) and to the nearest unused spare of each kind"
  set targets {}
  foreach group $complete {
    if {![dict exists $used_groups $group]} {
      lassign [dict get $anchors $group] anchor_x anchor_y
      lappend targets [list [ord::microns_to_dbu $anchor_x] [ord::microns_to_dbu $anchor_y]]
    }
  }
  set rows [list [list "complete groups" $targets [llength $groups]]]
  dict for {function entry} $group_cells {
    if {$function eq "tie"} {
      continue
    }
    set targets {}
    set total 0
    dict for {name inst} $present {
      if {[dict get $planned $name function] eq $function} {
        incr total
        if {![dict exists $used $name]} {
          lappend targets [centre $inst]
        }
      }
    }
    lappend rows [list "unused $function" $targets $total]
  }
  foreach row $rows {
    lassign $row label targets total
    if {[llength $targets] == 0} {
      say [format "ECO report, no bar: %-15s    0 of %4d left" $label $total]
      continue
    }
    lassign [spread $functional $targets] worst worst_name mean
    say [format "ECO report, no bar: %-15s %4d of %4d, mean %5.2f um, worst %5.2f um (%s)" \
      $label [llength $targets] $total $mean $worst $worst_name]
  }
}

finish
