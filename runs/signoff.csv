name,figure,value
txls,bench_cycles,6748
txls,bench_flits_per_kcycle,498
txls,cell_area_um2,14225.4
txls,core_area_um2,46209.8
txls,die_area_um2,48358.1
txls,excepted_endpoints,6518
txls,exceptions,34
txls,hold_slack_ns,0.013729
txls,max_delays_ns,11.625
txls,period_ns,0.625
txls,power_mw,306.815
txls,setup_slack_ns,0.028819
txls,synth_cells,70494
txls,timed_endpoints,107416
txls,wire_length_um,1.40621e+06
txls-eco,bench_cycles,6748
txls-eco,bench_flits_per_kcycle,498
txls-eco,cell_area_um2,14396.8
txls-eco,core_area_um2,46209.8
txls-eco,die_area_um2,48358.1
txls-eco,excepted_endpoints,6538
txls-eco,exceptions,34
txls-eco,hold_slack_ns,0.013726
txls-eco,max_delays_ns,11.625
txls-eco,period_ns,0.625
txls-eco,power_mw,306.889
txls-eco,setup_slack_ns,0.028818
txls-eco,synth_cells,70547
txls-eco,timed_endpoints,107482
txls-eco,wire_length_um,1.40849e+06
txls-eco2,bench_cycles,6748
txls-eco2,bench_flits_per_kcycle,498
txls-eco2,cell_area_um2,14396.8
txls-eco2,core_area_um2,46209.8
txls-eco2,die_area_um2,48358.1
txls-eco2,excepted_endpoints,6538
txls-eco2,exceptions,34
txls-eco2,hold_slack_ns,0.013726
txls-eco2,max_delays_ns,11.625
txls-eco2,period_ns,0.625
txls-eco2,power_mw,306.89
txls-eco2,setup_slack_ns,0.028818
txls-eco2,synth_cells,70549
txls-eco2,timed_endpoints,107482
txls-eco2,wire_length_um,1.40864e+06
txls-r2,bench_cycles,6748
txls-r2,bench_flits_per_kcycle,498
txls-r2,cell_area_um2,14737
txls-r2,core_area_um2,46209.8
txls-r2,die_area_um2,48358.1
txls-r2,excepted_endpoints,6666
txls-r2,exceptions,34
txls-r2,hold_slack_ns,0.00776
txls-r2,max_delays_ns,11.625
txls-r2,period_ns,0.625
txls-r2,power_mw,280.734
txls-r2,setup_slack_ns,0.057562
txls-r2,synth_cells,70653
txls-r2,timed_endpoints,107866
txls-r2,wire_length_um,1.42785e+06
