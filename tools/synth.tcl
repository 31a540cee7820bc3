# gatesyn tools/synth.tcl TOP OUT FLAVORS TAPS SDC SOURCE...
lassign $argv top out flavors taps sdc
set sources [lrange $argv 5 end]
file mkdir $out

set_thread_count 8

# Slow-corner libraries
# Every flavor is read so that cells of a netlist among the sources are
# known, and the flavors that new logic may not take are barred below.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $kit/asap7sc7p5t_${group}_${flavor}_SS_nldm_211120.lib.gz
    }
    read_liberty $kit/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# The SRAM's library is in ns and pF, so it comes after the cells.
if {$top eq "dstx_top"} {
    read_liberty $kit/fakeram7_256x32.lib
}

# Barred cells
# DFFHQx4, DFFLQx4 and the flop with asynchronous set and reset have no
# scan twin. Scan flops stay out until the scan swap after floorplan,
# because synthesis would use their multiplexer as a load enable.
# Latches would only hide an incomplete assignment.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL* DHLx* DLLx*}
foreach {flavor suffix} {RVT _R LVT _L SLVT _SL} {
    if {$flavor ni $flavors} {
        set_dont_use *_ASAP7_75t$suffix
    }
}

# Registers keep their names, values and polarity.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The hardened tile is placed as a macro at the top.
if {$top eq "dstx_top"} {
    read_rtl -blackbox dstx_tile
}

# HB1_TAPS overrides only serve the size trials.
if {$taps ne "-"} {
    read_rtl -parameter HB1_TAPS=$taps
}
read_rtl -top $top {*}$sources

# The reset bypasses keep their kit gates as written, so that case
# analysis on test_mode cuts the raw reset ports in functional mode.
if {$top eq "dstx_top"} {
    set_dont_touch [get_cells {u_core_reset_sync.u_bypass u_ring_reset_sync.u_bypass}]
}

read_sdc -read_dir /opt/signoff $sdc

# The estimate keeps one required time per pin. At the first stages of
# the tile's synchronizers into ring_clk the bounded crossing from
# core_clk sets it, and ring_rst_n, which clears those stages, would
# count its 9.5 ns budget against it and hold back the whole clock by
# 50 ps. Synthesis takes ring_rst_n at the clock edge, and sign-off times
# it with its budget.
if {$top eq "dstx_tile"} {
    set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
}

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

# Threshold flavors
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavor]} {
        set flavor other
    }
    dict incr counts $flavor
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set report [open $out/flavors.txt w]
dict for {flavor count} $counts {
    puts $report [format "%-6s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" all $total]
close $report

write_register_record $out/registers.tsv
write_netlist $out/synth.v
