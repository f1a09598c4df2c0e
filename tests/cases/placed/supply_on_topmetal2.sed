# a supply strap drawn on TopMetal2
/^    - VDD ( PIN VDD )/s/$/\n      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 100000 100000 ) ( 200000 * )/
