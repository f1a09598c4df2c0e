run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-partial-rtl,synthesis,,,,,,1031494
pd-standin-1,final,0.245,0.000,0.080,0,0,1979822
synth-num-vif-8,synthesis,-0.71,,,,,1036812
synth-num-vif-6,synthesis,-1.66,,,,,907068
