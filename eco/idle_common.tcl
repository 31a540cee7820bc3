# ECO 2 procedures shared by the tile's and the top's scripts

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set report_lines {}

proc note {line} {
  global report_lines
  puts "ECO2: $line"
  lappend report_lines $line
}

proc fail {message} {
  error "ECO2: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc rtl_name {inst} {
  return [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""]
}

proc rtl_inst {name} {
  global block
  foreach inst [$block getInsts] {
    if {[rtl_name $inst] eq $name} {
      return $inst
    }
  }
  fail "no instance for $name"
}

# Logic functions from the Liberty, as Tcl expressions in the input pins
set functions [dict create]
proc cell_function {master} {
  global functions
  if {![dict exists $functions $master]} {
    set outputs {}
    foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells $master] 0]] {
      set function [get_property $pin function]
      if {$function ne ""} {
        set expression [string map {* " && " + " || " ^ " ^ "} $function]
        set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$pin(\1)}]
        lappend outputs [get_property $pin name] $expression
      }
    }
    dict set functions $master $outputs
  }
  return [dict get $functions $master]
}

# A leaf is a net that no combinational cell drives: a register output,
# a port or a hardened block's output.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_leaf {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 1
  }
  return [expr {[llength [cell_function [$master getName]]] == 0}]
}

proc cone_leaves {net {depth 0}} {
  if {[is_leaf $net] || $depth > 12} {
    return [list [$net getName]]
  }
  set leaves {}
  set inst [[driver_of $net] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach leaf [cone_leaves [$iterm getNet] [expr {$depth + 1}]] {
        if {[lsearch -exact $leaves $leaf] < 0} {
          lappend leaves $leaf
        }
      }
    }
  }
  return $leaves
}

# Value of a net for an assignment of its leaves (a dict of leaf names)
proc net_value {net assignment} {
  set name [$net getName]
  if {[dict exists $assignment $name]} {
    return [dict get $assignment $name]
  }
  if {[is_leaf $net]} {
    fail "leaf $name has no value"
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set output [[$driver getMTerm] getName]
  array set pin {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $assignment]
    }
  }
  set expression [dict get [cell_function [[$inst getMaster] getName]] $output]
  return [expr [subst -nocommands -nobackslashes $expression]]
}

# Truth table of a net over an ordered list of leaves
proc truth_table {net leaves} {
  set table {}
  set count [llength $leaves]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set assignment [dict create]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set assignment [lindex $leaves $bit] [expr {($row >> $bit) & 1}]
    }
    lappend table [net_value $net $assignment]
  }
  return $table
}

# Output register behind a port, through buffers and inverters, with
# the value its D pin holds when the port reads 1
proc port_register {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    fail "no port $port_name"
  }
  set net [$bterm getNet]
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "$port_name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      } elseif {[[$driver getMTerm] getName] ne "Q"} {
        fail "$port_name comes from [$inst getName]/[[$driver getMTerm] getName]"
      }
      return [list $inst [expr {!$inverted}]]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      fail "$port_name passes $master [$inst getName]"
    }
    set net [pin_net $inst A]
  }
}

# Layers that a net's wiring touches, metal and cut
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        lappend names [[$box getTechLayer] getName]
      }
    } else {
      set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
      if {[lsearch -exact $layers $name] < 0} {
        lappend layers $name
      }
    }
  }
  return [lsort -dictionary $layers]
}

# Frozen layers: M5 and above, and the cuts between M4 and M5 and above
proc frozen_layers {layers} {
  set frozen {}
  foreach name $layers {
    if {[regexp {^M(\d+)$} $name -> level] && $level >= 5} {
      lappend frozen $name
    } elseif {[regexp {^V(\d+)$} $name -> level] && $level >= 4} {
      lappend frozen $name
    }
  }
  return $frozen
}

# Candidate clear nets: nets near the clear registers whose leaves are
# only those registers' outputs, with their truth tables
proc clear_candidates {clear_leaves} {
  global block
  set found {}
  set frontier {}
  foreach name $clear_leaves {
    lappend frontier [$block findNet $name]
  }
  set seen [dict create]
  for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [llength [cell_function [$master getName]]] == 0} {
          continue
        }
        set output [driver_output $inst]
        if {$output eq "" || [dict exists $seen [$output getName]]} {
          continue
        }
        dict set seen [$output getName] 1
        set leaves [cone_leaves $output]
        set inside 1
        foreach leaf $leaves {
          if {[lsearch -exact $clear_leaves $leaf] < 0} {
            set inside 0
          }
        }
        if {$inside} {
          lappend found $output
          lappend following $output
        }
      }
    }
    set frontier $following
  }
  return $found
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Spare map of the start database, checked against the database
proc read_spare_map {path} {
  global block
  set rows {}
  set file [open $path r]
  gets $file header
  set columns [split $header ","]
  while {[gets $file line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set row [dict create line $line]
    foreach column $columns value [split $line ","] {
      dict set row $column $value
    }
    set inst [$block findInst [dict get $row instance]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $row master]} {
      fail "spare [dict get $row instance] is not in the database as mapped"
    }
    lassign [$inst getLocation] x y
    if {[microns $x] != [format %.2f [dict get $row x_um]] || [microns $y] != [format %.2f [dict get $row y_um]]} {
      fail "spare [dict get $row instance] is not at its mapped site"
    }
    lappend rows $row
  }
  close $file
  return [list $columns $rows]
}

# New nets and rewiring
set touched [dict create]
set new_nets {}

set start_pins [dict create]
set start_layers [dict create]
proc touch {net} {
  global touched start_pins start_layers
  set name [$net getName]
  if {![dict exists $touched $name]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set start_pins $name $pins
    dict set start_layers $name [wire_layers $net]
  }
  dict set touched $name $net
}

proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  lappend new_nets $net
  touch $net
  return $net
}

proc hook {inst pin net} {
  $inst setDoNotTouch 0
  touch $net
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

# Spares of the start database; a row with a use is already taken
lassign [read_spare_map $::env(ECO_SPARE_MAP)] map_columns spare_rows
set used_spares [dict create]
foreach row $spare_rows {
  if {[dict exists $row use] && [dict get $row use] ne ""} {
    dict set used_spares [dict get $row instance] [dict get $row use]
  }
}

proc free_spares {group kind} {
  global spare_rows used_spares
  set free {}
  foreach row $spare_rows {
    if {[dict get $row group] == $group && [string match "${kind}*" [dict get $row function]] \
      && [dict get $row function] ne "tie" && ![dict exists $used_spares [dict get $row instance]]} {
      lappend free [dict get $row instance]
    }
  }
  return $free
}

proc group_place {group} {
  global spare_rows
  set units [[ord::get_db_block] getDefUnits]
  foreach row $spare_rows {
    if {[dict get $row group] == $group} {
      return [list [expr {round([dict get $row group_x_um] * $units)}] [expr {round([dict get $row group_y_um] * $units)}]]
    }
  }
  fail "no group $group"
}

proc group_tie {group} {
  global block
  set tie [$block findInst "spare_g${group}_tie"]
  if {$tie eq "NULL"} {
    fail "group $group has no tie cell"
  }
  return [driver_output $tie]
}

# Gates of each way to load the pattern value, by the value the D pin
# must hold in a quiet cycle and the polarity of the clear net found
#   D 1, run net:   INV(old D), NAND2(that, run)
#   D 1, clear net: NOR2(old D, clear), INV(that)
#   D 0, run net:   NAND2(old D, run), INV(that)
#   D 0, clear net: INV(old D), NOR2(that, clear)
proc gate_kind {value polarity} {
  return [expr {($value == 1) == ($polarity eq "run") ? "nand" : "nor"}]
}

set patched_bits {}
set spare_uses [dict create]

# The old D of each bit, kept as a truth table over its leaves before
# any rewiring
set old_functions [dict create]
proc remember_old {port} {
  global old_functions
  set d_net [pin_net [lindex [port_register $port] 0] D]
  set leaves [cone_leaves $d_net]
  dict set old_functions $port [list $leaves [truth_table $d_net $leaves]]
}

proc old_value {port assignment} {
  global old_functions
  lassign [dict get $old_functions $port] leaves table
  set row 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    set row [expr {$row | ([dict get $assignment [lindex $leaves $index]] << $index)}]
  }
  return [lindex $table $row]
}

# One lane: the bits whose register loads 1 in a quiet cycle, the
# lane's registers (for the group's place), the clear registers' output
# nets and their clear function
proc patch_lane {lane ports lane_ports clear_leaves clear_proc} {
  global block patched_bits spare_uses used_spares spare_rows

  # Clear function over the clear leaves
  set count [llength $clear_leaves]
  set clear_table {}
  set run_table {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      lappend values [expr {($row >> $bit) & 1}]
    }
    set clear [$clear_proc $values]
    lappend clear_table $clear
    lappend run_table [expr {!$clear}]
  }

  foreach port $ports {
    remember_old $port
  }

  # Nets of the clear logic, either polarity
  set candidates {}
  foreach net [concat [lmap name $clear_leaves {$block findNet $name}] [clear_candidates $clear_leaves]] {
    set leaves [cone_leaves $net]
    set ordered {}
    foreach name $clear_leaves {
      lappend ordered $name
    }
    set table [truth_table $net $ordered]
    if {$table eq $clear_table} {
      lappend candidates [list $net clear]
    } elseif {$table eq $run_table} {
      lappend candidates [list $net run]
    }
  }
  if {[llength $candidates] == 0} {
    fail "$lane: no net of the clear logic"
  }

  # Registers and the place of the lane
  set x 0
  set y 0
  foreach port $lane_ports {
    lassign [centre [lindex [port_register $port] 0]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set lane_place [list [expr {$x / [llength $lane_ports]}] [expr {$y / [llength $lane_ports]}]]

  # Each bit: where the new logic goes in. A net that loses a pin is
  # routed again where it leaves that pin, so it must have no wiring on
  # M5 or above. The D pin moves to the new logic where its net allows
  # it; else the new logic goes in ahead of the D net's driver, which
  # keeps driving the D net and its wiring.
  set bits {}
  set needs [dict create inv 0 nand 0 nor 0]
  foreach port $ports {
    lassign [port_register $port] register value
    set d_net [pin_net $register D]

    # The old logic gives the opposite value in every clear cycle
    set leaves [cone_leaves $d_net]
    foreach name $clear_leaves {
      if {[lsearch -exact $leaves $name] < 0} {
        fail "$port: [$d_net getName] does not read clear leaf $name"
      }
    }
    set table [truth_table $d_net $leaves]
    for {set row 0} {$row < [llength $table]} {incr row} {
      set values {}
      foreach name $clear_leaves {
        lappend values [expr {($row >> [lsearch -exact $leaves $name]) & 1}]
      }
      if {[$clear_proc $values] && [lindex $table $row] != !$value} {
        fail "$port: [$d_net getName] does not load [expr {!$value}] in a clear cycle"
      }
    }

    set driver [[driver_of $d_net] getInst]
    set driver_master [[$driver getMaster] getName]
    set mode ""
    if {[llength [frozen_layers [wire_layers $d_net]]] == 0} {
      set mode d_pin
      set data_net $d_net
      set anchor $register
    } elseif {[regexp {^(BUF|HB)} $driver_master] && [llength [frozen_layers [wire_layers [pin_net $driver A]]]] == 0} {
      set mode buffer
      set data_net [pin_net $driver A]
      set anchor $driver
    } elseif {[regexp {^AND2} $driver_master]} {
      # AND2 of the data and the run net: the new logic takes both, and
      # the AND2 passes its result on both inputs
      foreach {data_pin clear_pin} {A B B A} {
        set data_candidate [pin_net $driver $data_pin]
        set clear_candidate [pin_net $driver $clear_pin]
        if {[catch {truth_table $clear_candidate $clear_leaves} clear_table_here] == 0 && $clear_table_here eq $run_table \
          && [llength [frozen_layers [wire_layers $data_candidate]]] == 0 \
          && [llength [frozen_layers [wire_layers $clear_candidate]]] == 0} {
          set mode gate
          set data_net $data_candidate
          set gate_clear [list $clear_candidate run]
          set anchor $driver
          break
        }
      }
    }
    if {$mode eq ""} {
      # The D net keeps its wiring and the register, and takes the new
      # logic's output as its driver; the old driver feeds the new logic
      # on a short net of its own
      set mode driver
      set data_net ""
      set anchor $driver
    }

    set place [centre $anchor]
    if {$mode eq "gate"} {
      set chosen $gate_clear
    } else {
      # The clear net with a load pin on a standard cell nearest to the
      # new logic: the new pins are joined to that pin by a short branch
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate net polarity
        set best 1e12
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
            set best [expr {min($best, [distance [centre [$iterm getInst]] $place])}]
          }
        }
        lappend ranked [list $net $polarity $best]
      }
      set chosen [lrange [lindex [lsort -real -index 2 $ranked] 0] 0 1]
    }
    lassign $chosen clear_net polarity
    set kind [gate_kind $value $polarity]
    dict incr needs inv
    dict incr needs $kind
    lappend bits [list $port $register $value $d_net $data_net $clear_net $polarity $kind $mode $driver $anchor]
  }

  # Nearest group, to the cells that the lane's new logic joins, with
  # the spares that the lane needs
  set x 0
  set y 0
  foreach bit $bits {
    lassign [centre [lindex $bit end]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set lane_place [list [expr {$x / [llength $bits]}] [expr {$y / [llength $bits]}]]
  set groups {}
  foreach row $spare_rows {
    if {[lsearch -exact $groups [dict get $row group]] < 0} {
      lappend groups [dict get $row group]
    }
  }
  set ranked {}
  foreach group $groups {
    set fits 1
    foreach kind {inv nand nor} {
      if {[llength [free_spares $group $kind]] < [dict get $needs $kind]} {
        set fits 0
      }
    }
    if {$fits} {
      lappend ranked [list $group [distance [group_place $group] $lane_place]]
    }
  }
  if {[llength $ranked] == 0} {
    fail "$lane: no group holds [dict get $needs inv] inverters, [dict get $needs nand] NAND2 and [dict get $needs nor] NOR2 unused"
  }
  lassign [lindex [lsort -real -index 1 $ranked] 0] group group_distance
  set tie [group_tie $group]
  note "$lane: group $group, [microns $group_distance] um from the cells that the new logic joins"

  # Rewiring
  foreach bit $bits {
    lassign $bit port register value d_net data_net clear_net polarity kind mode driver anchor
    set label [string map {"\[" _ "\]" ""} $port]
    set inverter [[ord::get_db_block] findInst [lindex [free_spares $group inv] 0]]
    dict set used_spares [$inverter getName] $port
    set gate [[ord::get_db_block] findInst [lindex [free_spares $group $kind] 0]]
    dict set used_spares [$gate getName] $port
    if {$mode eq "driver"} {
      set data_net [new_net "eco2_${label}_data"]
      hook $driver Y $data_net
    }
    set first_net [new_net "eco2_${label}_pattern_a"]
    set result [expr {$mode eq "driver" ? $d_net : [new_net "eco2_${label}_pattern_d"]}]
    if {$value == ($polarity eq "run")} {
      hook $inverter A $data_net
      hook $inverter Y $first_net
      hook $gate A $first_net
      hook $gate B $clear_net
      hook $gate Y $result
      set first $inverter
      set second $gate
    } else {
      hook $gate A $data_net
      hook $gate B $clear_net
      hook $gate Y $first_net
      hook $inverter A $first_net
      hook $inverter Y $result
      set first $gate
      set second $inverter
    }
    touch $tie
    switch $mode {
      d_pin {
        hook $register D $result
      }
      buffer {
        hook $driver A $result
      }
      gate {
        hook $driver A $result
        hook $driver B $result
      }
      driver {
      }
    }

    # The data net now feeds the spare alone
    set loads 0
    foreach iterm [$data_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      fail "$port: [$data_net getName] keeps $loads loads"
    }

    # The register's D gives the pattern value in a clear cycle and the
    # old D otherwise
    set new_d [pin_net $register D]
    set leaves [cone_leaves $new_d]
    foreach name [cone_leaves $d_net] {
      if {[lsearch -exact $leaves $name] < 0} {
        lappend leaves $name
      }
    }
    set new_table [truth_table $new_d $leaves]
    set clear_column [truth_table $clear_net $leaves]
    set old_column {}
    for {set row 0} {$row < (1 << [llength $leaves])} {incr row} {
      set assignment [dict create]
      for {set index 0} {$index < [llength $leaves]} {incr index} {
        dict set assignment [lindex $leaves $index] [expr {($row >> $index) & 1}]
      }
      lappend old_column [old_value $port $assignment]
    }
    foreach new_value $new_table old_value $old_column clear_value $clear_column {
      set clear [expr {$polarity eq "clear" ? $clear_value : !$clear_value}]
      set expected [expr {$clear ? $value : $old_value}]
      if {$new_value != $expected} {
        fail "$port: the new D does not give the pattern"
      }
    }

    dict set spare_uses [$first getName] [list "$port [expr {$first eq $inverter ? {inverts the data} : {gates the data with the clear}}]" \
      [connections $first] [microns [distance [centre $first] [centre $register]]] [rtl_name $register] $group]
    dict set spare_uses [$second getName] [list "$port [expr {$mode in {d_pin driver} ? {new D} : "new input of [$driver getName]"}]" \
      [connections $second] [microns [distance [centre $second] [centre $register]]] [rtl_name $register] $group]
    lappend patched_bits [list $port [rtl_name $register] $mode [$d_net getName] [$data_net getName] [$clear_net getName] $polarity \
      [$first getName] [$second getName] [$result getName] $group]
    note "$port ($mode): [rtl_name $register] D [$d_net getName]; [$data_net getName] -> [$first getName] ([[$first getMaster] getName], [microns [distance [centre $first] [centre $register]]] um from the register) -> [$second getName] ([[$second getMaster] getName], [microns [distance [centre $second] [centre $register]]] um) -> [$result getName]; clear [$clear_net getName] ($polarity)"
  }
}

proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pairs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  return [join $pairs " "]
}

# Changed nets, their layers before the ECO, and the patched database
proc finish {} {
  global block touched new_nets spare_rows map_columns spare_uses patched_bits report_lines
  set reports $::env(ECO_REPORTS)
  file mkdir $reports

  set record [open $reports/eco2_nets.txt w]
  puts $record "# net, pins gained, pins lost, layers of its wiring before the ECO"
  set names [lsort -dictionary [dict keys $touched]]
  set losing_frozen 0
  set taps {}
  foreach name $names {
    set net [dict get $touched $name]
    set now {}
    foreach iterm [$net getITerms] {
      lappend now "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set before [expr {[dict exists $::start_pins $name] ? [dict get $::start_pins $name] : {}}]
    set gained [llength [lmap pin $now {expr {[lsearch -exact $before $pin] < 0 ? $pin : [continue]}}]]
    set lost [llength [lmap pin $before {expr {[lsearch -exact $now $pin] < 0 ? $pin : [continue]}}]]
    if {[lsearch -exact $new_nets $net] >= 0} {
      set layers "new"
    } else {
      set layers [dict get $::start_layers $name]
      if {$lost > 0 && [llength [frozen_layers $layers]] > 0} {
        incr losing_frozen
      }
    }
    puts $record "$name +$gained -$lost {$layers}"

    # A net with wiring on M5 or above that only gains pins keeps all of
    # it: each new pin is routed to the nearest old pin of the net
    if {$layers ne "new" && $lost == 0 && [llength [frozen_layers $layers]] > 0} {
      foreach pin $now {
        if {[lsearch -exact $before $pin] < 0} {
          lappend taps "$name $pin"
        }
      }
    }
  }
  close $record
  set file [open $reports/eco2_taps.txt w]
  foreach tap $taps {
    puts $file $tap
  }
  close $file
  note "[dict size $touched] nets change: [llength $new_nets] new, [expr {[dict size $touched] - [llength $new_nets]}] with new or fewer pins, $losing_frozen of them losing a pin with wiring on M5 or above"

  set list [open $reports/eco2_route_nets.txt w]
  foreach name $names {
    puts $list $name
  }
  close $list

  set table [open $reports/eco2_bits.txt w]
  puts $table "# port register old_d clear polarity first second new_d group"
  foreach bit $patched_bits {
    puts $table [join $bit " "]
  }
  close $table

  # Spare map with the used spares marked
  set columns $map_columns
  foreach extra {use connections} {
    if {[lsearch -exact $columns $extra] < 0} {
      lappend columns $extra
    }
  }
  set map [open $::env(ECO_SPARE_MAP_OUT) w]
  puts $map [join $columns ","]
  foreach row $spare_rows {
    set instance [dict get $row instance]
    if {[dict exists $spare_uses $instance]} {
      lassign [dict get $spare_uses $instance] use pairs
      dict set row use $use
      dict set row connections $pairs
    }
    set values [split [dict get $row line] ","]
    while {[llength $values] < [llength $map_columns]} {
      lappend values ""
    }
    foreach column [lrange $columns [llength $map_columns] end] {
      lappend values [expr {[dict exists $row $column] ? [dict get $row $column] : ""}]
    }
    if {[lsearch -exact $map_columns use] >= 0 && [dict exists $spare_uses $instance]} {
      lset values [lsearch -exact $map_columns use] [dict get $row use]
      lset values [lsearch -exact $map_columns connections] [dict get $row connections]
    }
    puts $map [join $values ","]
  }
  close $map

  set uses [open $reports/eco2_spares.txt w]
  puts $uses "# instance master group register distance_um use"
  foreach instance [lsort -dictionary [dict keys $spare_uses]] {
    lassign [dict get $spare_uses $instance] use pairs distance register group
    puts $uses "$instance [[[$block findInst $instance] getMaster] getName] $group $register $distance {$use}"
  }
  close $uses

  # The changed nets keep their wiring: the router trims what no pin
  # needs and joins the new pins to it
  foreach instance [dict keys $spare_uses] {
    [$block findInst $instance] setDoNotTouch 1
  }
  write_db $::env(ECO_PATCHED_ODB)
  write_def $::env(ECO_PATCHED_DEF)

  set summary [open $reports/eco2_edit.txt w]
  foreach line $report_lines {
    puts $summary $line
  }
  close $summary
}
