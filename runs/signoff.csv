name,figure,value
bellis_xsch,bench_slot_cycles,16
bellis_xsch,cell_area_um2,23346.7
bellis_xsch,core_area_um2,60654.1
bellis_xsch,die_area_um2,62934.4
bellis_xsch,excepted_endpoints,0
bellis_xsch,exceptions,2
bellis_xsch,hold_slack_ns,0.003762
bellis_xsch,period_ns,1.024
bellis_xsch,power_mw,80.1808
bellis_xsch,setup_slack_ns,0.192044
bellis_xsch,synth_cells,129161
bellis_xsch,timed_endpoints,121824
bellis_xsch,wire_length_um,1.4843e+06
bellis_xsch_1172,bench_slot_cycles,16
bellis_xsch_1172,cell_area_um2,23346.7
bellis_xsch_1172,core_area_um2,60654.1
bellis_xsch_1172,die_area_um2,62934.4
bellis_xsch_1172,excepted_endpoints,0
bellis_xsch_1172,exceptions,2
bellis_xsch_1172,hold_slack_ns,0.003762
bellis_xsch_1172,period_ns,0.853
bellis_xsch_1172,power_mw,95.4811
bellis_xsch_1172,setup_slack_ns,0.021044
bellis_xsch_1172,synth_cells,129161
bellis_xsch_1172,timed_endpoints,121824
bellis_xsch_1172,wire_length_um,1.4843e+06
