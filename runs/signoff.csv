name,figure,value
iecc,bench_read_cycles_per_8_words,36
iecc,bench_write_cycles_per_8_words,88.88
iecc,cell_area_um2,844576
iecc,core_area_um2,5.057e+06
iecc,die_area_um2,5.25449e+06
iecc,excepted_endpoints,10200
iecc,exceptions,33
iecc,hold_slack_ns,0.057635
iecc,max_delays_ns,12
iecc,period_ns,12
iecc,power_mw,98.7471
iecc,setup_slack_ns,0
iecc,synth_cells,60883
iecc,timed_endpoints,110977
iecc,wire_length_um,3.95366e+06
