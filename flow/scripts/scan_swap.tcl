# Scan flop swap before the power grid

source flow/scripts/scan.tcl
scan_swap
