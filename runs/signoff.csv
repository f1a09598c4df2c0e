name,figure,value
edca,bench_phy_util_pct,100
edca,cell_area_um2,1.21597e+06
edca,core_area_um2,3.75754e+06
edca,die_area_um2,3.99728e+06
edca,excepted_endpoints,14868
edca,exceptions,20
edca,hold_slack_ns,0.050206
edca,max_delays_ns,8.333
edca,period_ns,8.333
edca,power_mw,11.2233
edca,setup_slack_ns,0.600531
edca,synth_cells,51198
edca,timed_endpoints,55733
edca,wire_length_um,4.60001e+06
