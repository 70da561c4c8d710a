name,figure,value
iecc,bench_read_cycles_per_8_words,36
iecc,bench_write_cycles_per_8_words,88.88
iecc,cell_area_um2,844464
iecc,core_area_um2,5.057e+06
iecc,die_area_um2,5.25449e+06
iecc,excepted_endpoints,10222
iecc,exceptions,33
iecc,hold_slack_ns,0.052719
iecc,max_delays_ns,12
iecc,period_ns,12
iecc,power_mw,99.0798
iecc,setup_slack_ns,0
iecc,synth_cells,60883
iecc,timed_endpoints,111066
iecc,wire_length_um,3.97677e+06
