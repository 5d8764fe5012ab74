# Placed database against the flow's constraints

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/common.tcl
set failures 0

# Names that the SDC looks up must match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
load_design 3_place.odb 3_place.sdc
read_sdc $::env(SDC_FILE)
expect [expr {[llength $unmatched] == 0}] "every name in $::env(SDC_FILE) matches [lrange $unmatched 0 4]"

# Unconstrained endpoints
# The reset synchronizers' first stages take the asynchronous reset ports,
# which the SDC bounds by set_max_delay alone. OpenSTA starts no path at a
# port without an input delay and lists those D pins, so they are skipped.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [split [string trim [sta::redirect_string_end]] "\n"]
set unconstrained {}
foreach line $report {
  set endpoint [string trim $line]
  if {[string match "Warning:*" $endpoint] || $endpoint eq ""} {
    continue
  }
  set first_stage 0
  foreach pattern $::env(SCAN_PLAIN_FLOPS) {
    if {[string match $pattern/D $endpoint]} {
      set first_stage 1
    }
  }
  if {!$first_stage} {
    lappend unconstrained $endpoint
  }
}
expect [expr {[llength $unconstrained] == 0}] "check_setup is clean but for first stages [lrange $unconstrained 0 9]"

# Macros inside the die, on the manufacturing grid, fixed, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
      [$box yMax] > [$die yMax]} {
    lappend illegal "[$macro getName] outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "[$macro getName] off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$macro getName] [$macro getPlacementStatus]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
expect [expr {[llength $illegal] == 0}] "[llength $macros] macros legal [lrange $illegal 0 4]"

# Every supply pin on its net, and each net one connected grid
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
expect [expr {[llength $open_supply] == 0}] "every supply pin joined [lrange $open_supply 0 4]"
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  expect [expr {$result == 0}] "check_power_grid -net $net [expr {$result ? $message : {}}]"
}

if {$failures} {
  puts "check_place: $failures failed"
  exit 1
}
puts "check_place: all passed"
