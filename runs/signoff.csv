name,figure,value
lahr_rad,bench_record_latency_cycles,12760
lahr_rad,cell_area_um2,2.9429e+06
lahr_rad,core_area_um2,8.62455e+06
lahr_rad,die_area_um2,8.75093e+06
lahr_rad,excepted_endpoints,0
lahr_rad,exceptions,4
lahr_rad,hold_slack_ns,0.065059
lahr_rad,period_ns,7.716
lahr_rad,power_mw,91.5486
lahr_rad,setup_slack_ns,0.087528
lahr_rad,synth_cells,145218
lahr_rad,timed_endpoints,104308
lahr_rad,wire_length_um,1.08711e+07
