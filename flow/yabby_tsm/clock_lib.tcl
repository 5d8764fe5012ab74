# Clock procedures of the top, shared by the clock-tree step (post_cts.tcl)
# and the routed ECO (eco.tcl)

# Whether a clock net is reached from the port through buffers and
# inverters only, never through a clock gate, with the clock upright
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

# A clock buffer of master ::clock_buffer at x y (DBU), driven by the net
# input, driving the iterms in output from a new clock net NAME_net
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

# Registers on the data ports' paths, as timing cells: the fan-out of the
# data inputs and the fan-in of the outputs, scan, test and reset ports left
# out; clock gates, SRAMs and tiles are no port registers here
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
