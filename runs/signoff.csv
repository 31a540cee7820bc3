name,figure,value
dstx_tile,bench_cycles,55730
dstx_tile,bench_dfe_words_per_cycle,2
dstx_tile,cell_area_um2,2863.23
dstx_tile,core_area_um2,4766
dstx_tile,die_area_um2,5087.11
dstx_tile,excepted_endpoints,8321
dstx_tile,exceptions,10
dstx_tile,hold_slack_ns,0.008227
dstx_tile,max_delays_ns,11.0173
dstx_tile,period_ns,1.01725
dstx_tile,power_mw,3.54565
dstx_tile,setup_slack_ns,0.060098
dstx_tile,synth_cells,19761
dstx_tile,timed_endpoints,18117
dstx_tile,wire_length_um,62185.4
dstx_tile-eco1,bench_cycles,56673
dstx_tile-eco1,bench_dfe_words_per_cycle,2
dstx_tile-eco1,cell_area_um2,2871.27
dstx_tile-eco1,core_area_um2,4766
dstx_tile-eco1,die_area_um2,5087.11
dstx_tile-eco1,excepted_endpoints,8367
dstx_tile-eco1,exceptions,10
dstx_tile-eco1,hold_slack_ns,0.007439
dstx_tile-eco1,max_delays_ns,11.0173
dstx_tile-eco1,period_ns,1.01725
dstx_tile-eco1,power_mw,3.55478
dstx_tile-eco1,setup_slack_ns,0.059461
dstx_tile-eco1,synth_cells,19640
dstx_tile-eco1,timed_endpoints,18197
dstx_tile-eco1,wire_length_um,63148.1
dstx_tile-eco2,bench_cycles,56673
dstx_tile-eco2,bench_dfe_words_per_cycle,2
dstx_tile-eco2,cell_area_um2,2931.66
dstx_tile-eco2,core_area_um2,4766
dstx_tile-eco2,die_area_um2,5087.11
dstx_tile-eco2,excepted_endpoints,8459
dstx_tile-eco2,exceptions,10
dstx_tile-eco2,hold_slack_ns,0.008703
dstx_tile-eco2,max_delays_ns,11.0173
dstx_tile-eco2,period_ns,1.01725
dstx_tile-eco2,power_mw,3.61206
dstx_tile-eco2,setup_slack_ns,0.051131
dstx_tile-eco2,synth_cells,19647
dstx_tile-eco2,timed_endpoints,18329
dstx_tile-eco2,wire_length_um,63830.4
dstx_tile-f1106,bench_cycles,63643
dstx_tile-f1106,bench_dfe_words_per_cycle,2
dstx_tile-f1106,cell_area_um2,2887.09
dstx_tile-f1106,core_area_um2,4766
dstx_tile-f1106,die_area_um2,5087.11
dstx_tile-f1106,excepted_endpoints,8367
dstx_tile-f1106,exceptions,10
dstx_tile-f1106,hold_slack_ns,0.007294
dstx_tile-f1106,max_delays_ns,10.9042
dstx_tile-f1106,period_ns,0.90422
dstx_tile-f1106,power_mw,4.11234
dstx_tile-f1106,setup_slack_ns,0.027119
dstx_tile-f1106,synth_cells,18764
dstx_tile-f1106,timed_endpoints,18197
dstx_tile-f1106,wire_length_um,61307.1
dstx_tile-lp,bench_cycles,56673
dstx_tile-lp,bench_dfe_words_per_cycle,2
dstx_tile-lp,cell_area_um2,2929.14
dstx_tile-lp,core_area_um2,4766
dstx_tile-lp,die_area_um2,5087.11
dstx_tile-lp,excepted_endpoints,8459
dstx_tile-lp,exceptions,10
dstx_tile-lp,hold_slack_ns,0.008877
dstx_tile-lp,max_delays_ns,11.0173
dstx_tile-lp,period_ns,1.01725
dstx_tile-lp,power_mw,3.50825
dstx_tile-lp,setup_slack_ns,0.063696
dstx_tile-lp,synth_cells,19647
dstx_tile-lp,timed_endpoints,18329
dstx_tile-lp,wire_length_um,66189.3
dstx_tile-spare,bench_cycles,56673
dstx_tile-spare,bench_dfe_words_per_cycle,2
dstx_tile-spare,cell_area_um2,2931.66
dstx_tile-spare,core_area_um2,4766
dstx_tile-spare,die_area_um2,5087.11
dstx_tile-spare,excepted_endpoints,8459
dstx_tile-spare,exceptions,10
dstx_tile-spare,hold_slack_ns,0.008698
dstx_tile-spare,max_delays_ns,11.0173
dstx_tile-spare,period_ns,1.01725
dstx_tile-spare,power_mw,3.6096
dstx_tile-spare,setup_slack_ns,0.051133
dstx_tile-spare,synth_cells,19640
dstx_tile-spare,timed_endpoints,18329
dstx_tile-spare,wire_length_um,63784.2
dstx_top,bench_cycles,55730
dstx_top,bench_dfe_words_per_cycle,2
dstx_top,cell_area_um2,5053.09
dstx_top,core_area_um2,86300.2
dstx_top,die_area_um2,87896.5
dstx_top,excepted_endpoints,19921
dstx_top,exceptions,16
dstx_top,hold_slack_ns,0.009324
dstx_top,max_delays_ns,14.0173
dstx_top,period_ns,1.01725
dstx_top,power_mw,70.5001
dstx_top,setup_slack_ns,0.049036
dstx_top,synth_cells,20549
dstx_top,timed_endpoints,48389
dstx_top,wire_length_um,459868
dstx_top-eco1,bench_cycles,56673
dstx_top-eco1,bench_dfe_words_per_cycle,2
dstx_top-eco1,cell_area_um2,5053.09
dstx_top-eco1,core_area_um2,86300.2
dstx_top-eco1,die_area_um2,87896.5
dstx_top-eco1,excepted_endpoints,19921
dstx_top-eco1,exceptions,16
dstx_top-eco1,hold_slack_ns,0.009324
dstx_top-eco1,max_delays_ns,14.0173
dstx_top-eco1,period_ns,1.01725
dstx_top-eco1,power_mw,70.5726
dstx_top-eco1,setup_slack_ns,0.049036
dstx_top-eco1,synth_cells,20549
dstx_top-eco1,timed_endpoints,48389
dstx_top-eco1,wire_length_um,459868
dstx_top-eco2,bench_cycles,56673
dstx_top-eco2,bench_dfe_words_per_cycle,2
dstx_top-eco2,cell_area_um2,5261.92
dstx_top-eco2,core_area_um2,86300.2
dstx_top-eco2,die_area_um2,87896.5
dstx_top-eco2,excepted_endpoints,20195
dstx_top-eco2,exceptions,16
dstx_top-eco2,hold_slack_ns,0.009214
dstx_top-eco2,max_delays_ns,14.0173
dstx_top-eco2,period_ns,1.01725
dstx_top-eco2,power_mw,71.6807
dstx_top-eco2,setup_slack_ns,0.106406
dstx_top-eco2,synth_cells,20562
dstx_top-eco2,timed_endpoints,48794
dstx_top-eco2,wire_length_um,468238
dstx_top-f1106,bench_cycles,63643
dstx_top-f1106,bench_dfe_words_per_cycle,2
dstx_top-f1106,cell_area_um2,5079.72
dstx_top-f1106,core_area_um2,86300.2
dstx_top-f1106,die_area_um2,87896.5
dstx_top-f1106,excepted_endpoints,19921
dstx_top-f1106,exceptions,16
dstx_top-f1106,hold_slack_ns,0.00814
dstx_top-f1106,max_delays_ns,13.9042
dstx_top-f1106,period_ns,0.90422
dstx_top-f1106,power_mw,79.0314
dstx_top-f1106,setup_slack_ns,0.029745
dstx_top-f1106,synth_cells,20577
dstx_top-f1106,timed_endpoints,48389
dstx_top-f1106,wire_length_um,467748
dstx_top-lp,bench_cycles,56673
dstx_top-lp,bench_dfe_words_per_cycle,2
dstx_top-lp,cell_area_um2,5260.61
dstx_top-lp,core_area_um2,86300.2
dstx_top-lp,die_area_um2,87896.5
dstx_top-lp,excepted_endpoints,20195
dstx_top-lp,exceptions,16
dstx_top-lp,hold_slack_ns,0.008265
dstx_top-lp,max_delays_ns,14.0173
dstx_top-lp,period_ns,1.01725
dstx_top-lp,power_mw,71.014
dstx_top-lp,setup_slack_ns,0.073349
dstx_top-lp,synth_cells,20562
dstx_top-lp,timed_endpoints,48794
dstx_top-lp,wire_length_um,475366
dstx_top-spare,bench_cycles,56673
dstx_top-spare,bench_dfe_words_per_cycle,2
dstx_top-spare,cell_area_um2,5261.92
dstx_top-spare,core_area_um2,86300.2
dstx_top-spare,die_area_um2,87896.5
dstx_top-spare,excepted_endpoints,20195
dstx_top-spare,exceptions,16
dstx_top-spare,hold_slack_ns,0.009214
dstx_top-spare,max_delays_ns,14.0173
dstx_top-spare,period_ns,1.01725
dstx_top-spare,power_mw,71.6466
dstx_top-spare,setup_slack_ns,0.106406
dstx_top-spare,synth_cells,20549
dstx_top-spare,timed_endpoints,48794
dstx_top-spare,wire_length_um,467898
