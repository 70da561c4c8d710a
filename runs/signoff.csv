name,figure,value
iecc,bench_read_cycles_per_8_words,36
iecc,cell_area_um2,809336
iecc,core_area_um2,5.057e+06
iecc,die_area_um2,5.25449e+06
iecc,excepted_endpoints,10784
iecc,exceptions,33
iecc,hold_slack_ns,0.030501
iecc,max_delays_ns,12
iecc,period_ns,12
iecc,power_mw,94.435
iecc,setup_slack_ns,0
iecc,synth_cells,60881
iecc,timed_endpoints,109528
iecc,wire_length_um,3.92333e+06
