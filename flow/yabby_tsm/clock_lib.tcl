# Top clock procedures

# Clock net reached upright from the port through buffers and inverters only
proc ungated_from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[string match BUF* $cell] || [string match CKBUF* $cell] || [string match HB* $cell]} {
    } elseif {[string match INV* $cell] || [string match CKINV* $cell]} {
      incr inversions
    } else {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Clock buffer at x y (DBU) from net input onto the iterms in output
proc add_clock_buffer {name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::clock_buffer $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$output ne ""} {
    foreach iterm $output {
      $iterm connect $net
    }
  }
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# The instance that drives a net, or NULL
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Registers on the data ports' paths, as timing cells
# Scan, test and reset ports are left out, and clock gates, SRAMs and tiles
# do not count as port registers.
proc port_register_cells {} {
  set data_ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![regexp {^(scan_|test_mode|rst_n|ring_rst_n)} [get_full_name $port]]} {
      lappend data_ports $port
    }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $data_ports -endpoints_only -only_cells] \
      [get_fanin -to $data_ports -startpoints_only -only_cells]] {
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref] || [string match fakeram* $ref] || $ref eq "tsm_tile"} {
      continue
    }
    dict set names [get_full_name $cell] $cell
  }
  return [dict values $names]
}

# The clock pin of a register cell
proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

# The port registers' full names, as a dict for lookups
proc port_registers {} {
  set names [dict create]
  foreach cell [port_register_cells] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# Leaf nets within reach of their buffer
# The tree builder clusters sinks by count and capacitance. On the fourth
# pass a leaf of u_distrib's gated east clock reached 104 um from its buffer
# after the tree step (111 um routed), and sign-off measured 122 ps of clock
# slew at TT against 60 ps. A leaf net (loads all registers, clock gates or
# SRAMs, dummy loads aside) with a load beyond max_reach um is split in two
# by two-means on the load positions. The half nearer the buffer keeps it in
# place, and the other half gets a copy fed from the buffer's input net and
# placed at that half's centre. Halves still out of reach are split again,
# up to three levels. The caller legalizes the new buffers.
# A first version also moved each kept buffer to its half's centre and ran
# again after the port register moves. It put a buffer 100 um away beside
# two moved port registers, which came out about 150 ps late on the fifth
# pass's first tree step. Copies fed from the leaf's own net instead of the
# net ahead of it left the worst port register 16 ps further from the mean
# on a trial on the fourth pass's tree.
proc load_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

proc reach_of {x y points} {
  set far 0
  foreach point $points {
    lassign $point px py
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  return $far
}

proc farthest_from {x y points} {
  set far -1
  set found ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance > $far} {
      set far $distance
      set found $point
    }
  }
  return $found
}

# Splits the loads (a list of {iterm x y}) of the net driven by buffer
proc split_leaf {buffer loads reach depth} {
  set points {}
  foreach load $loads {
    lappend points [lrange $load 1 2]
  }
  lassign [centre_of $points] cx cy
  lassign [$buffer getLocation] bx by
  if {[reach_of $bx $by $points] <= $reach} {
    return 0
  }
  if {$depth >= 3 || [llength $loads] < 2} {
    return 0
  }
  # Two-means seeded with the load farthest from the centre and the load
  # farthest from that one
  set first [farthest_from $cx $cy $points]
  set second [farthest_from {*}$first $points]
  set centres [list $first $second]
  for {set round 0} {$round < 8} {incr round} {
    set halves [list {} {}]
    foreach load $loads {
      lassign $load iterm px py
      set best 0
      set best_distance -1
      foreach index {0 1} {
        lassign [lindex $centres $index] hx hy
        set distance [expr {abs($px - $hx) + abs($py - $hy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset halves $best [concat [lindex $halves $best] [list $load]]
    }
    if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} {
      return 0
    }
    set centres {}
    foreach half $halves {
      set half_points {}
      foreach load $half {
        lappend half_points [lrange $load 1 2]
      }
      lappend centres [centre_of $half_points]
    }
  }
  # The half whose centre lies nearer the buffer keeps it
  set keep 0
  set nearest -1
  foreach index {0 1} {
    lassign [lindex $centres $index] hx hy
    set distance [expr {abs($hx - $bx) + abs($hy - $by)}]
    if {$nearest < 0 || $distance < $nearest} {
      set keep $index
      set nearest $distance
    }
  }
  set other [expr {1 - $keep}]
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set name [$buffer getName]_split
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set name ${name}_$index
  lassign [lindex $centres $other] sx sy
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  $copy setLocation $sx $sy
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach load [lindex $halves $other] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  set added 1
  incr added [split_leaf $buffer [lindex $halves $keep] $reach [expr {$depth + 1}]]
  incr added [split_leaf $copy [lindex $halves $other] $reach [expr {$depth + 1}]]
  return $added
}

proc split_long_leaves {max_reach {nets {}}} {
  set block [ord::get_db_block]
  set reach [expr {round($max_reach * [$block getDefUnits])}]
  if {[llength $nets] == 0} {
    set nets [$block getNets]
  }
  set added 0
  set split 0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffer [leaf_driver $net]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {![$master isSequential] && ![$master isBlock]} {
        set leaf 0
        break
      }
      lappend loads [concat [list $iterm] [load_position $iterm]]
    }
    if {!$leaf || [llength $loads] == 0} {
      continue
    }
    set before [reach_of {*}[$buffer getLocation] [lmap load $loads {lrange $load 1 2}]]
    set count [split_leaf $buffer $loads $reach 0]
    if {$count > 0} {
      incr added $count
      incr split
      utl::info FLW 987 [format "Leaf %s: %d loads reached %.1f um, %d buffers added" [$net getName] \
        [llength $loads] [expr {double($before) / [$block getDefUnits]}] $count]
    }
  }
  utl::info FLW 988 "$split leaf nets split, $added buffers added; reach at most $max_reach um"
  return $added
}
