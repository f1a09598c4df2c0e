# u_seqno moved off the manufacturing grid
s/^\(    - u_seqno\.[^ ]* RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( [0-9-]*\)0 \([0-9-]* ) N ;\)/\13 \2/
