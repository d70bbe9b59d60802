name,figure,value
mcfi,bench_mpix_per_s,157.3
mcfi,cell_area_um2,2.06259e+06
mcfi,core_area_um2,5.15897e+06
mcfi,die_area_um2,5.26079e+06
mcfi,excepted_endpoints,1844
mcfi,exceptions,29
mcfi,hold_slack_ns,0.01051
mcfi,max_delays_ns,20
mcfi,period_ns,8.333
mcfi,power_mw,75.1307
mcfi,setup_slack_ns,-0.027071
mcfi,synth_cells,132063
mcfi,timed_endpoints,106085
mcfi,wire_length_um,5.95865e+06
