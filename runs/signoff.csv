name,figure,value
iecc,bench_read_cycles_per_8_words,36
iecc,bench_write_cycles_per_8_words,88.5
iecc,cell_area_um2,856665
iecc,core_area_um2,5.057e+06
iecc,die_area_um2,5.25449e+06
iecc,excepted_endpoints,10102
iecc,exceptions,33
iecc,hold_slack_ns,0.04481
iecc,max_delays_ns,12
iecc,period_ns,12
iecc,power_mw,100.268
iecc,setup_slack_ns,0
iecc,synth_cells,61765
iecc,timed_endpoints,111794
iecc,wire_length_um,4.00943e+06
iecc_eco1,bench_read_cycles_per_8_words,36
iecc_eco1,bench_write_cycles_per_8_words,88.88
iecc_eco1,cell_area_um2,847784
iecc_eco1,core_area_um2,5.057e+06
iecc_eco1,die_area_um2,5.25449e+06
iecc_eco1,excepted_endpoints,10414
iecc_eco1,exceptions,33
iecc_eco1,hold_slack_ns,0.06609
iecc_eco1,max_delays_ns,12
iecc_eco1,period_ns,12
iecc_eco1,power_mw,99.308
iecc_eco1,setup_slack_ns,0
iecc_eco1,synth_cells,59920
iecc_eco1,timed_endpoints,111195
iecc_eco1,wire_length_um,3.99781e+06
