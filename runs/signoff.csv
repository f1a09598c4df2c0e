name,figure,value
edca,bench_phy_util_pct,100
edca,cell_area_um2,1.20674e+06
edca,core_area_um2,3.75754e+06
edca,die_area_um2,3.99728e+06
edca,excepted_endpoints,14866
edca,exceptions,20
edca,hold_slack_ns,0.034095
edca,max_delays_ns,8.333
edca,period_ns,8.333
edca,power_mw,11.1717
edca,setup_slack_ns,0.428225
edca,synth_cells,51226
edca,timed_endpoints,55732
edca,wire_length_um,4.50848e+06
