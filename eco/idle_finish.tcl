# ECO 2: the changed nets' wiring from the spliced DEF into the patched
# database, which keeps the release's order of ports and everything else

read_db $::env(ECO_PATCHED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set file [open $::env(ECO_ROUTE_NETS) r]
while {[gets $file name] >= 0} {
  if {$name ne ""} {
    lappend changed $name
  }
}
close $file

# Entries of the NETS section by net name
set file [open $::env(ECO_SPLICED_DEF) r]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  error "ECO2: no NETS section in $::env(ECO_SPLICED_DEF)"
}
set entries [dict create]
foreach entry [regexp -all -inline -line -- {^\s*- \S+[^;]*(?:\n[^;]*)*;} [string range $text $start $end]] {
  regexp {^\s*- (\S+)} $entry -> name
  dict set entries [string map {\\ ""} $name] $entry
}

proc find_via {name} {
  global tech block
  set via [$tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  error "ECO2: no via $name"
}

# One net's wiring, statement by statement: a layer, points, and a via
# or a rectangle at the last point
proc encode {net entry} {
  global tech
  set routed [string first "+ ROUTED" $entry]
  if {$routed < 0} {
    error "ECO2: [$net getName] has no wiring in the spliced DEF"
  }
  set wiring [string range $entry [expr {$routed + 8}] end]
  set wiring [string trimright [string trim $wiring] ";"]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count 0
  foreach statement [split [string trim [regsub -all {\s+NEW\s+} " $wiring" "\n"]] "\n"] {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "ECO2: [$net getName]: no layer in '$statement'"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index -exact $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } elseif {[llength $values] == 2} {
          $encoder addPoint $x $y
        } else {
          error "ECO2: [$net getName]: point '$values' in '$statement'"
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        $encoder addRect {*}$values
        set index [expr {$index + 7}]
      } else {
        lassign [find_via $token] kind via
        if {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
        incr index
      }
    }
    incr count
  }
  $encoder end
  return $count
}

set paths 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    error "ECO2: net $name is missing from the database or the spliced DEF"
  }
  incr paths [encode $net [dict get $entries $name]]
}
puts "ECO2: [llength $changed] nets take their wiring from the spliced DEF, $paths paths"
check_antennas
write_db $::env(ECO_RESULT_ODB)
