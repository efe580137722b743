name,figure,value
bellis_xsch,bench_slot_cycles,16
bellis_xsch,cell_area_um2,21294
bellis_xsch,core_area_um2,60609.4
bellis_xsch,die_area_um2,62883.9
bellis_xsch,excepted_endpoints,0
bellis_xsch,exceptions,2
bellis_xsch,hold_slack_ns,0.002166
bellis_xsch,period_ns,1.024
bellis_xsch,power_mw,148.101
bellis_xsch,setup_slack_ns,0.043034
bellis_xsch,synth_cells,121868
bellis_xsch,timed_endpoints,121724
bellis_xsch,wire_length_um,1.28026e+06
