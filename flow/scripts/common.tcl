# Pin and placement check helpers

# Ports of the named groups, each group in bit order
proc group_ports {block names} {
  set ports {}
  foreach group $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $group} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${group}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Pass or fail line, counted in failures
proc expect {condition message} {
  global failures
  if {$condition} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}
