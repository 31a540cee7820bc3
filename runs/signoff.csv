name,figure,value
dstx_tile,bench_cycles,55730
dstx_tile,bench_dfe_words_per_cycle,2
dstx_tile,cell_area_um2,2863.88
dstx_tile,core_area_um2,4766
dstx_tile,die_area_um2,5087.11
dstx_tile,excepted_endpoints,832
dstx_tile,exceptions,10
dstx_tile,hold_slack_ns,0.008535
dstx_tile,max_delays_ns,1.01725
dstx_tile,period_ns,1.01725
dstx_tile,power_mw,3.5457
dstx_tile,setup_slack_ns,0.046877
dstx_tile,synth_cells,19761
dstx_tile,timed_endpoints,14480
dstx_tile,wire_length_um,62557.8
