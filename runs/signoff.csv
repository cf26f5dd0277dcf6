name,figure,value
lahr_rad,bench_record_latency_cycles,12763
lahr_rad,cell_area_um2,2.97893e+06
lahr_rad,core_area_um2,7.73471e+06
lahr_rad,die_area_um2,7.85442e+06
lahr_rad,excepted_endpoints,0
lahr_rad,exceptions,4
lahr_rad,hold_slack_ns,0.063041
lahr_rad,period_ns,7.716
lahr_rad,power_mw,92.7039
lahr_rad,setup_slack_ns,0.267219
lahr_rad,synth_cells,146007
lahr_rad,timed_endpoints,104364
lahr_rad,wire_length_um,1.13079e+07
