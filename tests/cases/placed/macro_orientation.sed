# u_ring1 turned to face north, away from channel C
s/^\(    - u_ring1\.[^ ]* RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( [0-9-]* [0-9-]* )\) N ;/\1 FS ;/
