name,figure,value
edca,bench_phy_util_pct,100
edca,cell_area_um2,1.20364e+06
edca,core_area_um2,3.74737e+06
edca,die_area_um2,3.98674e+06
edca,excepted_endpoints,17668
edca,exceptions,28
edca,hold_slack_ns,0.025055
edca,max_delays_ns,8.333
edca,period_ns,8.333
edca,power_mw,9.58325
edca,setup_slack_ns,0.98042
edca,synth_cells,50812
edca,timed_endpoints,55480
edca,wire_length_um,4.39172e+06
