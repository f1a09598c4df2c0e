# phy_clk moved from the east edge to the west edge
/^    - phy_clk + NET phy_clk/,/;$/s/+ FIXED ( [0-9-]* \([0-9-]*\) ) [NSEW]/+ FIXED ( 240 \1 ) N/
