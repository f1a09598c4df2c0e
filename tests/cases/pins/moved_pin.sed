# phy_tx_req placed 100 um above the die's bottom edge, off its place
/^ *- phy_tx_req + NET/,/;/s/\(FIXED\|PLACED\) ( \([0-9]*\) \([0-9]*\) )/\1 ( \2 100000 )/
