# Flow margins on the merged-track port budgets

source flow/scripts/port_budgets.tcl

# Tighten the merged outputs' late and mt_ready's early budgets
proc tighten_port_budgets {setup_margin hold_margin} {
  set budgets [port_budgets]
  set changes {}
  set outputs {}
  foreach port [get_ports {mt_data[*] mt_valid mt_last}] {
    lappend outputs [get_full_name $port]
  }
  foreach {kind side ports margin} [list output max $outputs $setup_margin input min {mt_ready} [expr {-$hold_margin}]] {
    foreach port $ports {
      set key [list $kind $side $port]
      if {![dict exists $budgets $key]} {
        utl::error FLW 989 "Port margin: no $side $kind delay with a reference pin on $port"
      }
      lassign [dict get $budgets $key] value clock reference
      set_port_budget $kind $side $port [expr {$value + $margin}] $clock $reference
      lappend changes [list $kind $side $port $value $clock $reference]
    }
  }
  utl::info FLW 990 "Port margin: [llength $outputs] merged outputs' late budgets $setup_margin ps tighter, mt_ready's early budget $hold_margin ps tighter"
  return $changes
}

# Setup and hold repair of the merged-track ports with the margins
# The flow repairs against func.sdc's budgets with its stage's parasitics,
# and on the fourth pass the merged-track outputs lost their margin on the
# way to sign-off. The worst, u_mt_stage/head to mt_data[124], read +5.9 ps
# after the repair at global route, -24.8 ps in the flow's final report and
# -45.9 ps at SS in sign-off. Hold from mt_ready to the head pointer read
# +9.5 ps or better at global route and -4.4 ps at FF in sign-off. The
# budgets are put back exactly afterwards, so the stage's SDC and every
# later report keep func.sdc's.
proc repair_port_margins {setup_margin hold_margin} {
  set shifted [shift_to_command_budgets slow fast]
  set changes [tighten_port_budgets $setup_margin $hold_margin]
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -setup -verbose
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $delay_cells
  report_worst_slack -max
  report_worst_slack -min
  restore_port_budgets $changes
  restore_port_budgets $shifted
}

