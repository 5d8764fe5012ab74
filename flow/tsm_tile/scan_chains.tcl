# Two tile scan chains on clk, by location

source flow/scripts/scan.tcl

set flops [scan_domain_flops clk]
set chains [scan_split [scan_serpentine $flops x 1.08] 2]
for {set c 0} {$c < 2} {incr c} {
  set last [scan_link [scan_port_net "scan_in\[$c\]"] [lindex $chains $c]]
  scan_drive_port "scan_out\[$c\]" $last
}
scan_report $chains
