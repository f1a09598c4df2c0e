name,figure,value
edca,bench_phy_util_pct,100
edca,cell_area_um2,1.25462e+06
edca,core_area_um2,3.75989e+06
edca,die_area_um2,3.99971e+06
edca,excepted_endpoints,15274
edca,exceptions,20
edca,hold_slack_ns,0.094238
edca,max_delays_ns,8.333
edca,period_ns,8.333
edca,power_mw,11.2194
edca,setup_slack_ns,0.878677
edca,synth_cells,51288
edca,timed_endpoints,55780
edca,wire_length_um,4.74186e+06
edca140,bench_phy_util_pct,100
edca140,cell_area_um2,1.28329e+06
edca140,core_area_um2,3.75989e+06
edca140,die_area_um2,3.99971e+06
edca140,excepted_endpoints,15274
edca140,exceptions,20
edca140,hold_slack_ns,0.08396
edca140,max_delays_ns,15.475
edca140,period_ns,7.142
edca140,power_mw,14.3922
edca140,setup_slack_ns,0.074791
edca140,synth_cells,51577
edca140,timed_endpoints,55780
edca140,wire_length_um,4.77734e+06
