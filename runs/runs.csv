run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-partial-rtl,synthesis,,,,,,1031494
