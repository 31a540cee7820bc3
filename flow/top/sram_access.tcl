# SRAM reach at the floorplan: pin access, and the grid on the M4 supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/sram_access.rpt w]

# Access points for every pin of every instance, the SRAMs' among them
set access_ok [expr {![catch {pin_access} message]}]
puts $report "pin access: [expr {$access_ok ? "every pin has an access point" : "FAIL $message"}]"

# Vias of the grid that land on each SRAM's supply rails
set tech [[ord::get_db] getTech]
set supply_ok 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set rails {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M4"} {
              lappend rails [[$shape getBox] yMin] [[$shape getBox] yMax]
            }
          }
        }
      }
    }
    set landed 0
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set bottom ""
        if {[$sbox getTechVia] ne "NULL"} {
          set bottom [[[$sbox getTechVia] getBottomLayer] getName]
        } elseif {[$sbox getBlockVia] ne "NULL"} {
          set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
        }
        if {$bottom ne "M4"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr landed
        }
      }
    }
    lappend counts "$net_name $landed vias"
    if {$landed == 0} {
      set supply_ok 0
    }
  }
  puts $report "[$inst getName]: [$inst getOrient] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]), [join $counts {, }] on its M4 rails"
}
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
  puts $report "check_power_grid $net_name: [expr {$grid_ok ? "connected" : "FAIL $message"}]"
  set supply_ok [expr {$supply_ok && $grid_ok}]
}
puts $report "SRAM reach: pins [expr {$access_ok ? "PASS" : "FAIL"}], supplies [expr {$supply_ok ? "PASS" : "FAIL"}]"
close $report
