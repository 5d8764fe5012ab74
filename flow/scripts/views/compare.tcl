# Port slacks of a level's Liberty model and numeric SDC against sign-off's

source flow/scripts/views/libraries.tcl
source flow/scripts/views/port_slacks.tcl

set level $::env(LEVEL)
set out $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
read_liberty $out/${level}_$corner.lib

# Harness with the model as its only instance, its ports taken from the
# netlist's module header
set channel [open $out/$level.v]
set netlist [read $channel 500000]
close $channel
if {![regexp "module $level \\((\[^)\]*)\\);" $netlist -> header]} {
  error "no module $level in $out/$level.v"
}
set declared {}
foreach {- direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $netlist] {
  dict set declared $name "$direction $range"
}
set names [regexp -all -inline {[^\s,]+} $header]
foreach name $names {
  if {![dict exists $declared $name]} {
    error "port $name of $out/$level.v has no declaration"
  }
}
set harness $work/${level}_harness.v
set channel [open $harness w]
puts $channel "module views_harness ([join $names {, }]);"
foreach name $names {
  puts $channel "  [dict get $declared $name] $name;"
}
puts $channel "  $level u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $channel endmodule
close $channel
read_verilog $harness
link_design views_harness
read_sdc $out/${level}_func_$corner.sdc
write_port_slacks $work/model_${level}_$corner.slacks

# Worst slack of each port's paths in the sign-off run, in ps
proc signoff_slacks {file} {
  set worst {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role is_port slack end start
    if {$is_port} {
      set port $end
    } elseif {[string first / $start] < 0 && $start ne ""} {
      set port $start
    } else {
      continue
    }
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $worst $side $port] || $slack < [dict get $worst $side $port]} {
      dict set worst $side $port $slack
    }
  }
  close $channel
  if {[dict size $worst] == 0} {
    error "no port slacks in $file"
  }
  return $worst
}

proc read_slacks {file} {
  set worst {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line side port slack
    dict set worst $side $port $slack
  }
  close $channel
  return $worst
}

# Largest error of each port group, slack here minus slack in sign-off
set report [open $work/compare_${level}_$corner.txt w]
foreach {source mode} {model func sdc func sdc shift} {
  set signoff [signoff_slacks $::env(SIGNOFF_DIR)/timing/$mode/$corner_tag/sta.tsv]
  set slacks [read_slacks $work/${source}_${level}_[expr {$source eq "sdc" ? "${mode}_" : ""}]$corner.slacks]
  set largest {}
  set count {}
  set missing {}
  foreach side {max min} {
    dict for {port expected} [dict get $signoff $side] {
      set group [regsub {\[\d+\]$} $port {}]
      if {![dict exists $slacks $side $port]} {
        dict lappend missing $side $port
        continue
      }
      set error [expr {[dict get $slacks $side $port] - $expected}]
      dict incr count $side,$group
      if {![dict exists $largest $side $group] || abs($error) > abs([lindex [dict get $largest $side $group] 0])} {
        dict set largest $side $group [list $error $port $expected]
      }
    }
    dict for {port slack} [dict get $slacks $side] {
      if {![dict exists $signoff $side $port]} {
        dict lappend missing $side "$port (not in sign-off)"
      }
    }
  }
  dict for {side groups} $largest {
    dict for {group found} $groups {
      lassign $found error port expected
      puts $report [format "%s %s %s %s %s: %d ports, largest error %+.1f ps at %s (sign-off slack %.1f ps)" \
        $source $mode $corner_tag $side $group [dict get $count $side,$group] $error $port $expected]
    }
  }
  dict for {side ports} $missing {
    puts $report "$source $mode $corner_tag $side unmatched: [llength $ports] ports, [join [lrange $ports 0 4] {, }]"
  }
}
close $report
