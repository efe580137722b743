name,figure,value
bellis_xsch,bench_slot_cycles,16
bellis_xsch,cell_area_um2,21740.5
bellis_xsch,core_area_um2,60654.1
bellis_xsch,die_area_um2,62934.4
bellis_xsch,excepted_endpoints,0
bellis_xsch,exceptions,2
bellis_xsch,hold_slack_ns,0.005633
bellis_xsch,period_ns,1.024
bellis_xsch,power_mw,149.35
bellis_xsch,setup_slack_ns,0.069193
bellis_xsch,synth_cells,122242
bellis_xsch,timed_endpoints,121282
bellis_xsch,wire_length_um,1.37729e+06
