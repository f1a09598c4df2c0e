# chain 3 takes its first bit from the scan input of chain 2
s/\.SCD(scan_in\[3\])/.SCD(scan_in[2])/
