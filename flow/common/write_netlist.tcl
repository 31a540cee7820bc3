# Netlist of a saved stage: the logic netlist for simulation and the
# equivalence check, or with NETLIST_PHYSICAL set to 1 the netlist for
# LVS with every physical cell and the supply pins

# Taps, fill, decaps and other cells of a physical LEF class have no logic
# view in the libraries, so the logic netlist leaves them out.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set physical [expr {[info exists ::env(NETLIST_PHYSICAL)] && $::env(NETLIST_PHYSICAL)}]

set physical_masters {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {$kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $kind] || [string match "COVER*" $kind]} {
    dict set physical_masters [$master getName] $kind
    incr physical_count
  }
}

if {$physical} {
  puts "Kept $physical_count physical cells of [dict size $physical_masters] masters"
  write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
} else {
  dict for {name kind} $physical_masters {
    puts "Left out: $name ($kind)"
  }
  puts "Left out $physical_count physical cells of [dict size $physical_masters] masters"
  write_verilog -remove_cells [dict keys $physical_masters] $::env(NETLIST_FILE)
}
