run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-partial-rtl,synthesis,,,,,,1031494
synth-num-vif-8,synthesis,-0.71,,,,,1036812
synth-num-vif-6,synthesis,-1.66,,,,,907068
pd-full-0,droute,0.613,0.000,0.020,0,0,2109127
pd-full-1,final,1.090,0.000,0.010,0,0,2109989
pd-full-2,final,1.094,0.000,0.067,0,0,2114399
place-1,global placement,0.710,0.000,-0.699,0.099,,1077000
signoff-1,signoff,0.658,0.000,0.059,0,0,1196176
signoff-2,signoff,0.685,0.000,0.063,0,0,1199340
equivalence-1,equivalence,,,,,,
pd-unit-gates-1,final,0.912,0.000,0.059,31,0,1206787
pd-unit-gates-2,final,0.980,0.000,0.021,25,0,
cts-trial-v0,cts,-0.356,,,,,
cts-trial-v1,cts,-0.437,,,,,
cts-trial-v2,cts,-0.318,,,,,
cts-trial-v3,cts,-0.216,,,,,
cts-trial-v6,cts,-0.646,,,,,
cts-trial-h1,cts,-2.690,,,,,
cts-trial-h2,cts,-0.343,,,,,
cts-trial-h3,cts,-1.543,,,,,
cts-trial-h4,cts,-7.669,,,,,
pd-unit-gates-3,final,0.983,0.000,0.014,,0,
signoff-3,signoff,0.980,0.000,0.025,0,0,1203638
signoff-4,signoff,0.980,0.000,0.025,0,0,1203638
signoff-5,signoff,0.845,0.000,0.024,0,0,1199266
timing-model-1,hand-off,,,,,,
shift-timing-1,timing,0.980,0.000,-0.597,,,
shift-timing-1-repair,repair,0.930,0.000,0.051,,,
timing-model-2,hand-off,,,,,,
blockack-latency-1,verification,,,,,,
mutants-3,verification,,,,,,
signoff-6,signoff,0.428,0.000,0.034,0,0,1206736
idle-power-2,final,0.428,0.000,0.034,,0,1206736
core-idle-1,verification,,,,,,
release-1.1-a,signoff,0.682,0.000,0.001,0,0,1223960
release-1.1,signoff,0.601,0.000,0.050,0,0,1215973
equivalence-3,equivalence,,,,,,
power-vcd-1,final,,,,,,
spare-cells-1,signoff,0.540,0.000,0.000,0,0,1230657
spare-cells-2,final,0.933,0.000,0.058,0,0,1238399
summary-latency-1,sim,,,,,,
timing-model-3,handoff,,,,,,
mutants-4,verification,,,,,,
release-1.2-a,signoff,,,,,,
release-1.2-b,signoff,0.288,0.000,0.084,0,0,1247000
release-1.2,signoff,0.625,0.000,0.077,0,0,1240059
eco-1,eco,0.936,0.000,0.101,0,0,
flow-rc-1,final,0.571,0.000,0.077,,,
tx-hold-bench-1,verification,,,,,,
mutants-5,verification,,,,,,
release-1.3-a,signoff,0.625,0.000,0.077,0,0,1240059
release-1.3,signoff,0.625,0.000,0.077,0,0,1240059
bench140-1,verification,,,,,,
estimate-rc-1,measurement,0.571,0.000,0.077,,,
grade140-trial-1,final,-0.375,-20.2,0.096,0,0,1258482
release-1.3-check,signoff,0.625,0.000,0.077,0,0,1240059
eco-140-1,eco,0.084,0.000,0.092,,,
eco-140-2,eco,0.080,0.000,0.083,,,
signoff-140-1,signoff,0.079,0.000,0.089,0,0,1254376
release-1.4,signoff,0.079,0.000,0.089,0,0,1254376
mutants-6,verification,,,,,,
release-1.5,signoff,0.498,0.000,0.092,0,0,1245284
release-1.5-edca140,signoff,0.042,0.000,0.094,0,0,1266883
repair-drop-1,verification,,,,,,
repair-burst-reset-1,verification,,,,,,
repair-phy-reset-1,verification,,,,,,
release-1.6,signoff,0.879,0.000,0.094,0,0,1254620
release-1.6-edca140,signoff,0.075,0.000,0.084,0,0,1283291
release-1.7,signoff,0.696,0.000,0.097,0,0,1269151
release-1.7-edca140,signoff,0.052,0.000,0.098,0,0,1264230
