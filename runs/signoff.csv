name,figure,value
mcfi,bench_mpix_per_s,155.6
mcfi,cell_area_um2,2.03808e+06
mcfi,core_area_um2,5.15897e+06
mcfi,die_area_um2,5.26079e+06
mcfi,excepted_endpoints,1844
mcfi,exceptions,29
mcfi,hold_slack_ns,0.028077
mcfi,max_delays_ns,20
mcfi,period_ns,8.333
mcfi,power_mw,76.5132
mcfi,setup_slack_ns,0.179704
mcfi,synth_cells,127757
mcfi,timed_endpoints,104750
mcfi,wire_length_um,5.83537e+06
