name,figure,value
edca,bench_phy_util_pct,100
edca,cell_area_um2,1.26915e+06
edca,core_area_um2,3.75989e+06
edca,die_area_um2,3.99971e+06
edca,excepted_endpoints,15278
edca,exceptions,20
edca,hold_slack_ns,0.097409
edca,max_delays_ns,8.333
edca,period_ns,8.333
edca,power_mw,11.6144
edca,setup_slack_ns,0.695754
edca,synth_cells,51469
edca,timed_endpoints,55912
edca,wire_length_um,4.72389e+06
edca140,bench_phy_util_pct,100
edca140,cell_area_um2,1.26423e+06
edca140,core_area_um2,3.75989e+06
edca140,die_area_um2,3.99971e+06
edca140,excepted_endpoints,15278
edca140,exceptions,20
edca140,hold_slack_ns,0.098039
edca140,max_delays_ns,15.475
edca140,period_ns,7.142
edca140,power_mw,13.0143
edca140,setup_slack_ns,0.051984
edca140,synth_cells,51582
edca140,timed_endpoints,55912
edca140,wire_length_um,4.67206e+06
