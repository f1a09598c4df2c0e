VERSION 5.8 ;
DESIGN apart ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 4 ;
    - u_near.stages\[0\]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 100000 100000 ) N ;
    - u_near.stages\[1\]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 120000 100000 ) N ;
    - u_far.stages\[0\]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 100000 500000 ) N ;
    - u_far.stages\[1\]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 600000 500000 ) N ;
END COMPONENTS
END DESIGN
