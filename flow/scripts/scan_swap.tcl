# Scan flops in place of plain ones, ahead of the power grid and placement

source flow/scripts/scan.tcl
scan_swap
