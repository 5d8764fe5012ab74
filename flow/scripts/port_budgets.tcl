# Port budget helpers

proc port_budgets {} {
  set file $::env(OBJECTS_DIR)/port_margin.sdc
  write_sdc -no_timestamp $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set budgets [dict create]
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
  foreach line $lines {
    if {[regexp $pattern $line match kind value clock side reference port]} {
      dict set budgets [list $kind $side $port] [list $value $clock $reference]
    }
  }
  return $budgets
}

proc set_port_budget {kind side port value clock reference} {
  set_${kind}_delay $value -clock [get_clocks $clock] -$side -reference_pin [get_pins $reference] [get_ports $port]
}

proc restore_port_budgets {changes} {
  foreach change $changes {
    set_port_budget {*}$change
  }
  set budgets [port_budgets]
  foreach change $changes {
    lassign $change kind side port value clock reference
    if {[dict get $budgets [list $kind $side $port]] ne [list $value $clock $reference]} {
      utl::error FLW 991 "Port margin: $side $kind delay on $port not restored"
    }
  }
  utl::info FLW 992 "Port margin: [llength $changes] port budgets restored"
}

# Port budgets as the command reads them
# The command times each corner in its own session, where at_mean_arrival
# picks the register nearest the mean arrival at that corner. With both
# corners loaded one register serves both, which put the head pointer's
# input path 14 ps off the command's on the routed fifth pass. During the
# repairs each budget moves by the arrival difference between the two
# references, at the slow corner for late budgets and the fast for early.

# write_sdc drops the line that sources the sign-off helper, so a stage that
# reads the written SDC lacks ::clock_arrival::measure (global route stopped
# on it). The helper is sourced here as the mode SDCs do.
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Clock arrival at a register's clock pin, by corner, for the side given
proc clock_arrivals {pin clock side} {
  set times [dict create]
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key name corner edge
    if {$name eq $clock && $edge eq "rise"} {
      dict set times $corner $time
    }
  }
  return $times
}

# The register that at_mean_arrival picks in a session of the corner alone
proc command_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
      [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    utl::error FLW 993 "Port budgets: no register of $clock at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# Move referenced budgets to the command's reading, return the originals
proc shift_to_command_budgets {slow fast} {
  set budgets [port_budgets]
  set shifts [dict create]
  set changes {}
  dict for {key budget} $budgets {
    lassign $key kind side port
    lassign $budget value clock reference
    # Late budgets bind at the slow corner, early ones at the fast one
    set corner [expr {$side eq "max" ? $slow : $fast}]
    # The reference's late arrival sets late budgets, its early one early
    # budgets, for inputs and outputs alike
    set arrival_side $side
    set shift_key [list $clock $reference $corner $arrival_side]
    if {![dict exists $shifts $shift_key]} {
      set own [command_reference $clock $corner]
      set to [clock_arrivals $own $clock $arrival_side]
      set from [clock_arrivals [get_pins $reference] $clock $arrival_side]
      if {![dict exists $to $corner] || ![dict exists $from $corner]} {
        utl::error FLW 994 "Port budgets: no $arrival_side arrival of $clock at $corner on $reference or [sta::get_full_name $own]"
      }
      set shift [sta::time_sta_ui [expr {[dict get $to $corner] - [dict get $from $corner]}]]
      dict set shifts $shift_key $shift
      utl::info FLW 995 [format "Port budgets: %s at %s references %s, %+.1f ps (%s) from %s" \
        $clock $corner [sta::get_full_name $own] $shift $arrival_side $reference]
    }
    set shift [dict get $shifts $shift_key]
    set moved [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
    set_port_budget $kind $side $port $moved $clock $reference
    lappend changes [list $kind $side $port $value $clock $reference]
  }
  utl::info FLW 996 "Port budgets: [llength $changes] moved to the command's references"
  return $changes
}
