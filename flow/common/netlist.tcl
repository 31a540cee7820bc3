# Netlist queries shared by the scan scripts and the floorplan check

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops in the fan-in of a net through a few levels of logic
proc source_flops {net levels} {
  set sources {}
  set frontier [list $net]
  for {set level 0} {$level <= $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sources $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $sources
}

# Scan flops by clock port, and those that take data from another
# clock's flop through a few gates (a synchronizer's first stage, or a
# register loaded under a synchronized qualifier)
proc scan_flops_by_clock {block} {
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      dict lappend by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $by_clock
}

proc crossing_receivers {by_clock} {
  set clock_of [dict create]
  dict for {root insts} $by_clock {
    foreach inst $insts {
      dict set clock_of $inst $root
    }
  }
  set receivers [dict create]
  dict for {inst root} $clock_of {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    foreach source [source_flops $data 3] {
      if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $root} {
        dict set receivers $inst 1
        break
      }
    }
  }
  return $receivers
}

# Flop that drives a net through buffers and inverters alone, or NULL
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
