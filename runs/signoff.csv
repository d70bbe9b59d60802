name,figure,value
mcfi,bench_mpix_per_s,155.6
mcfi,cell_area_um2,2.03568e+06
mcfi,core_area_um2,5.15897e+06
mcfi,die_area_um2,5.26079e+06
mcfi,excepted_endpoints,1848
mcfi,exceptions,29
mcfi,hold_slack_ns,0.061551
mcfi,max_delays_ns,20
mcfi,period_ns,8.333
mcfi,power_mw,75.876
mcfi,setup_slack_ns,-0.182968
mcfi,synth_cells,127757
mcfi,timed_endpoints,104704
mcfi,wire_length_um,5.88957e+06
