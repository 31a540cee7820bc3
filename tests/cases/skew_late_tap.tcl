# Routed top with one tile's clock pin held back by a chain of buffers,
# a bad input that the skew check must fail

# Reads DAMAGE_LEFS and DAMAGE_DB, puts DAMAGE_STAGES BUFx4f cells in
# front of u_tile[5]'s core_clk pin and writes DAMAGE_OUT.
foreach lef $::env(DAMAGE_LEFS) {
  read_lef $lef
}
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pin [[$block findInst {u_tile\[5\]}] findITerm core_clk]
set net [$pin getNet]
$pin disconnect
for {set i 0} {$i < $::env(DAMAGE_STAGES)} {incr i} {
  set inst [odb::dbInst_create $block $master late_tap_$i]
  $inst setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_tap_$i]
  [$inst findITerm Y] connect $net
}
$pin connect $net
write_db $::env(DAMAGE_OUT)
puts "Late tap: $::env(DAMAGE_STAGES) buffers before u_tile\[5\]/core_clk"
