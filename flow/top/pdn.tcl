# Top power grid: M1 and M2 rails, M5 straps, M8 and M9 straps fed from M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The tiles' M6 supply pins come in VDD and VSS pairs at a fixed pitch.
# The M8 straps take the same pitch and lie in the gaps between the
# pairs, one net a gap in turn, so each M7 strap over a tile meets an M8
# strap of its net every two pairs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dstx_tile"} {
    set tile $inst
    break
  }
}
set m8_width 2.0
set shapes {}
foreach iterm [$tile getITerms] {
  if {[[$iterm getMTerm] getName] ni {VDD VSS}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        set y0 [expr {[[$tile getBBox] yMin] + [$shape yMin]}]
        lappend shapes [list $y0 [expr {$y0 + [$shape yMax] - [$shape yMin]}]]
      }
    }
  }
}
set gaps {}
set shapes [lsort -integer -index 0 $shapes]
foreach lower [lrange $shapes 0 end-1] upper [lrange $shapes 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > [ord::microns_to_dbu [expr {$m8_width + 0.5}]]} {
    lappend gaps [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
}
set pair_pitch [expr {[lindex $gaps 1] - [lindex $gaps 0]}]
set gap_centre [expr {([lindex $gaps 0] - [$core yMin]) % (2 * $pair_pitch)}]
set pitch [ord::dbu_to_microns [expr {2 * $pair_pitch}]]
set m8_offset [expr {[ord::dbu_to_microns $gap_centre] - $m8_width / 2}]
if {$m8_offset < 0} {
  set m8_offset [expr {$m8_offset + $pitch}]
}
set m8_spacing [expr {[ord::dbu_to_microns $pair_pitch] - $m8_width}]
puts [format "Top grid: tile supply pairs every %.3f um, M8 straps of %.1f um from %.3f um above the core" \
  [ord::dbu_to_microns $pair_pitch] $m8_width $m8_offset]

# Standard cells, and the M8 and M9 mesh over the whole core. Cuts from
# M5 up stand 0.114 um apart, because the DRC deck wants more room
# between V6 and V8 cuts than the LEF's rules. The stacks from the M5
# straps to M8 keep to two rows of cuts, so their pads leave the M6
# tracks of the band free for signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps over each tile cross its M6 pins and the M8 straps.
# Stacks from M6 straight to M9 drew M7 pads as wide as an M9 strap,
# over M7's widest, and their V6 cuts ignored the cut pitch.
define_pdn_grid -name tiles -macro -cells dstx_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.114

# SRAMs: wide M5 straps across their M4 rails, joined up to M8 by
# stacks whose cuts spread along the strap's width, so they carry the
# SRAM's current and still leave M6 over the SRAM to the band's
# east-west wires
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.504 -spacing 0.216 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
