name,figure,value
hopt_chip,bench_peak_words_per_kcycle,1000
hopt_chip,cell_area_um2,1.68577e+06
hopt_chip,core_area_um2,4.41546e+06
hopt_chip,die_area_um2,8.83584e+06
hopt_chip,excepted_endpoints,29632
hopt_chip,exceptions,18
hopt_chip,hold_slack_ns,0.036822
hopt_chip,max_delays_ns,109.65
hopt_chip,period_ns,8.695
hopt_chip,power_mw,208.439
hopt_chip,setup_slack_ns,0.11223
hopt_chip,synth_cells,148720
hopt_chip,timed_endpoints,89770
hopt_chip,wire_length_um,6.74003e+06
hopt_chip_eco1,bench_peak_words_per_kcycle,1000
hopt_chip_eco1,cell_area_um2,1.57027e+06
hopt_chip_eco1,core_area_um2,4.41546e+06
hopt_chip_eco1,die_area_um2,8.83584e+06
hopt_chip_eco1,excepted_endpoints,27634
hopt_chip_eco1,exceptions,16
hopt_chip_eco1,hold_slack_ns,0.021652
hopt_chip_eco1,max_delays_ns,109.65
hopt_chip_eco1,period_ns,8.695
hopt_chip_eco1,power_mw,199.647
hopt_chip_eco1,setup_slack_ns,0.144513
hopt_chip_eco1,synth_cells,138255
hopt_chip_eco1,timed_endpoints,83977
hopt_chip_eco1,wire_length_um,6.41801e+06
