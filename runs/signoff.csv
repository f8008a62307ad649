name,figure,value
falsterbo_lea,bench_dropped_words,0
falsterbo_lea,bench_link_gbps,159.96
falsterbo_lea,cell_area_um2,11720.9
falsterbo_lea,core_area_um2,27210.1
falsterbo_lea,die_area_um2,28683.2
falsterbo_lea,excepted_endpoints,684
falsterbo_lea,exceptions,8
falsterbo_lea,hold_slack_ns,0.004413
falsterbo_lea,max_delays_ns,0.88889
falsterbo_lea,period_ns,0.88889
falsterbo_lea,power_mw,73.5221
falsterbo_lea,setup_slack_ns,0.035366
falsterbo_lea,synth_cells,57854
falsterbo_lea,timed_endpoints,75836
falsterbo_lea,wire_length_um,500212
falsterbo_lea-eco,bench_dropped_words,0
falsterbo_lea-eco,bench_link_gbps,159.96
falsterbo_lea-eco,cell_area_um2,11990.2
falsterbo_lea-eco,core_area_um2,29537.9
falsterbo_lea-eco,die_area_um2,31072
falsterbo_lea-eco,excepted_endpoints,684
falsterbo_lea-eco,exceptions,8
falsterbo_lea-eco,hold_slack_ns,0.007239
falsterbo_lea-eco,max_delays_ns,0.88889
falsterbo_lea-eco,period_ns,0.88889
falsterbo_lea-eco,power_mw,73.2668
falsterbo_lea-eco,setup_slack_ns,0.060882
falsterbo_lea-eco,synth_cells,57646
falsterbo_lea-eco,timed_endpoints,75424
falsterbo_lea-eco,wire_length_um,499753
