# the port of scan chain 0 disconnected from its first flop
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/s/ ( [^ ]* SCD )//
