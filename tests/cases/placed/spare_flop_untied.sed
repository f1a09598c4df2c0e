# a spare flop whose scan enable is cut from its tie
s/ ( spare_g0_sdfrbp_1_0 SCE )//
