name,figure,value
mcfi,bench_mpix_per_s,151.3
mcfi,cell_area_um2,1.96021e+06
mcfi,core_area_um2,5.15897e+06
mcfi,die_area_um2,5.26079e+06
mcfi,excepted_endpoints,1860
mcfi,exceptions,29
mcfi,hold_slack_ns,0.017693
mcfi,max_delays_ns,20
mcfi,period_ns,8.333
mcfi,power_mw,76.991
mcfi,setup_slack_ns,-3.54727
mcfi,synth_cells,127433
mcfi,timed_endpoints,101614
mcfi,wire_length_um,5.70707e+06
