name,figure,value
lahr_rad,bench_record_latency_cycles,12760
lahr_rad,cell_area_um2,3.00648e+06
lahr_rad,core_area_um2,7.73471e+06
lahr_rad,die_area_um2,7.85442e+06
lahr_rad,excepted_endpoints,0
lahr_rad,exceptions,4
lahr_rad,hold_slack_ns,0.124204
lahr_rad,period_ns,7.716
lahr_rad,power_mw,93.6059
lahr_rad,setup_slack_ns,0.170392
lahr_rad,synth_cells,145218
lahr_rad,timed_endpoints,104308
lahr_rad,wire_length_um,1.12088e+07
