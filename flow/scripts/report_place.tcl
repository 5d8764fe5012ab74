# Placement summary

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lines {}

# Slack
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  lappend lines [format "slack %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Area and cell mix, taps apart
set cells 0
set area 0.0
set taps 0
set macros 0
set flops 0
set scan 0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    incr flavours($flavour)
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set die [$block getDieArea]
lappend lines [format "outline %.3f x %.3f um, core %.1f um2, macros %d (%.1f um2)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area $macros $macro_area]
lappend lines [format "cells %d, %.1f um2, utilization %.1f%% of the core free of macros" \
  $cells $area [expr {100 * $area / ($core_area - $macro_area)}]]
lappend lines [format "flops %d, scan flops %d, taps %d" $flops $scan $taps]
lappend lines [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
  $flavours(L) $flavours(R) $flavours(SL) [expr {$cells ? 100.0 * $flavours(SL) / $cells : 0}]]

# Scan chains
source flow/scripts/scan.tcl
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match scan_in* $port]} {
    lassign [scan_walk $port] count stages end
    set blocks [llength [lsearch -all $stages */scan_in*]]
    lappend lines "chain $port: $count flops and $blocks block chains, ends at $end"
  }
}

set report [open $::env(REPORTS_DIR)/place_summary.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
