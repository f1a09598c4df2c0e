# deliberate bad input: the edits of eco.v with a connection that has no net
eco_spare spare_g0_nand2_1_0
eco_spare spare_g0_sdfrbp_1_0
eco_net eco_hold_next

eco_connect spare_g0_nand2_1_0 A
eco_connect spare_g0_nand2_1_0 Y eco_hold_next
eco_connect spare_g0_sdfrbp_1_0 D eco_hold_next
