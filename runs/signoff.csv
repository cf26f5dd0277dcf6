name,figure,value
lahr_rad,bench_record_latency_cycles,13019
lahr_rad,cell_area_um2,3.28688e+06
lahr_rad,core_area_um2,8.68763e+06
lahr_rad,die_area_um2,8.81446e+06
lahr_rad,excepted_endpoints,0
lahr_rad,exceptions,4
lahr_rad,hold_slack_ns,0.067571
lahr_rad,period_ns,7.716
lahr_rad,power_mw,91.3374
lahr_rad,setup_slack_ns,0.259975
lahr_rad,synth_cells,151578
lahr_rad,timed_endpoints,114010
lahr_rad,wire_length_um,1.1246e+07
