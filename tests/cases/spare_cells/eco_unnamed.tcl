# deliberate bad input: the edits of eco.v without the flop, whose D
# has left its tie in the netlist
eco_spare spare_g0_nand2_1_0
eco_net eco_hold_next

eco_connect spare_g0_nand2_1_0 A en
eco_connect spare_g0_nand2_1_0 Y eco_hold_next
