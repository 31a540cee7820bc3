# Swap every flop for its scan twin

# ASAP7's SDFH has only QN, like the DFFHQN that synthesis maps to, so
# each flop keeps its D, CLK and QN nets. SI stays open until the chains
# are stitched after the first global placement. Clock gates take their
# test enable from scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_unload_net {net} {
  # A tie cell left with nothing to drive goes too
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match "TIE*" [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      return
    }
  }
}

set swapped 0
set gates 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    set twin [$db findMaster "SDFH${drive}_ASAP7_75t_${flavor}"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match "ICG*" $master_name]} {
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne $scan_enable} {
      if {$old_net ne "NULL"} {
        $test_enable disconnect
        scan_unload_net $old_net
      }
      $test_enable connect $scan_enable
    }
    incr gates
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match "SDF*" $master_name]} {
    lappend unscanned "$master_name [$inst getName]"
  }
}

puts "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en"
if {[llength $unscanned] > 0} {
  utl::warn FLW 901 "Scan swap: [llength $unscanned] sequential cells have no scan twin, such as [lindex $unscanned 0]"
}
