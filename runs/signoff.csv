name,figure,value
edca,bench_phy_util_pct,100
edca,cell_area_um2,1.19934e+06
edca,core_area_um2,3.74659e+06
edca,die_area_um2,3.98592e+06
edca,excepted_endpoints,17604
edca,exceptions,28
edca,hold_slack_ns,0.062735
edca,max_delays_ns,8.333
edca,period_ns,8.333
edca,power_mw,11.3634
edca,setup_slack_ns,0.684651
edca,synth_cells,50807
edca,timed_endpoints,55410
edca,wire_length_um,4.40079e+06
