VERSION 5.8 ;
# the group of together.def with its nand moved 60 um away
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - spare_g0_tielo_0 sg13g2_tielo + FIXED ( 100000 200000 ) N ;
    - spare_g0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 160000 200000 ) N ;
    - spare_g0_sdfrbp_1_0 sg13g2_sdfrbp_1 + FIXED ( 100000 203780 ) FS ;
END COMPONENTS
END DESIGN
