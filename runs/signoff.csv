name,figure,value
mcfi,bench_mpix_per_s,155.6
mcfi,cell_area_um2,2.04619e+06
mcfi,core_area_um2,5.15897e+06
mcfi,die_area_um2,5.26079e+06
mcfi,excepted_endpoints,1852
mcfi,exceptions,29
mcfi,hold_slack_ns,0.035656
mcfi,max_delays_ns,20
mcfi,period_ns,8.333
mcfi,power_mw,76.2172
mcfi,setup_slack_ns,0.275174
mcfi,synth_cells,127971
mcfi,timed_endpoints,104760
mcfi,wire_length_um,5.80663e+06
