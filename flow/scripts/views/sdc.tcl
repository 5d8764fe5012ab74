# Stand-alone SDC of a routed level in one mode, port delays for one corner

source flow/scripts/views/libraries.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(VIEWS_DIR)
read_db $::env(ODB)
read_spef $out/$level.spef

# Reference pins into numbers
# Every port budget counts from the clock arrival at a reference register,
# which differs by corner. Each delay here gets that arrival at this corner
# added, the late one to -max and the early one to -min, as the timer takes
# it for inputs and outputs alike.
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc numbered_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [${command}_kept {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  foreach side {max min} {
    if {"-$side" in $args} {
      set arrival [clock_arrival $pin $side]
    }
  }
  if {![info exists arrival]} {
    error "$command without -max or -min: [join $args]"
  }
  # The delay is the first word that is a number and follows no key
  for {set word 0} {$word < [llength $args]} {incr word} {
    set value [lindex $args $word]
    if {[lindex $args $word-1] ne "-clock" && [string is double -strict $value]} {
      break
    }
  }
  set sign [expr {$command eq "set_output_delay" ? -1 : 1}]
  lset args $word [expr {$value + $sign * $arrival}]
  ${command}_kept {*}$args
}

foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_kept
  interp alias {} $command {} numbered_delay $command
}

set ::clock_tree_built 1
source constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics again, since the output nets keep the reduced models that they
# had when the SDC asked for an arrival, before the port loads were all set
read_spef $out/$level.spef

# Constraints as the timer holds them
set file $out/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $file.tmp
set text [read [set channel [open $file.tmp]]]
close $channel
set channel [open $file w]
puts $channel "# $level, $mode mode, port delays for the $corner corner ($corner_tag), in ps and fF: written by flow/scripts/views/sdc.tcl"
puts -nonewline $channel $text
close $channel
file delete $file.tmp

# Port slacks, to hold the numbers against the sign-off run
if {[info exists ::env(SLACKS)]} {
  source flow/scripts/views/port_slacks.tcl
  write_port_slacks $::env(SLACKS)
}
