name,figure,value
iecc,bench_read_cycles_per_8_words,36
iecc,cell_area_um2,833023
iecc,core_area_um2,5.057e+06
iecc,die_area_um2,5.25449e+06
iecc,excepted_endpoints,10248
iecc,exceptions,33
iecc,hold_slack_ns,-0.013038
iecc,max_delays_ns,12
iecc,period_ns,12
iecc,power_mw,97.4563
iecc,setup_slack_ns,0
iecc,synth_cells,60883
iecc,timed_endpoints,111178
iecc,wire_length_um,3.94675e+06
