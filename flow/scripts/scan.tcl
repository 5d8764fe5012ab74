# Scan insertion by odb: flop swap after the floorplan, chains after placement

# Scan twin of a plain flop (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L)
# SDFH has only QN like the flops it replaces, so every chain inverts at
# each stage.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Flops that stay off the chains: the synchronizers' first stages
proc scan_plain {inst} {
  foreach pattern $::env(SCAN_PLAIN_FLOPS) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Swap plain flops for scan twins, names and nets kept
# SI stays open until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set twin [scan_twin [$inst getMaster]]
    if {[scan_plain $inst]} {
      lappend kept [$inst getName]
      continue
    }
    if {$twin eq ""} {
      utl::error FLW 910 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 911 "Swapped $swapped flops for scan flops; [llength $kept] stay plain: [join $kept { }]"
}

# The port that clocks a pin, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Scan flops of one clock domain
proc scan_domain_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [scan_clock_port [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order through bands (band um wide) along x or y
proc scan_serpentine {flops along band} {
  set band [expr {round($band * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$along eq "x"} {
      lappend keyed [list [expr {$y / $band}] $x $inst]
    } else {
      lappend keyed [list [expr {$x / $band}] $y $inst]
    }
  }
  set ordered {}
  set forward 1
  set current ""
  set run {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item index position inst
    if {$index ne $current && $run ne ""} {
      lappend ordered {*}[expr {$forward ? $run : [lreverse $run]}]
      set forward [expr {!$forward}]
      set run {}
    }
    set current $index
    lappend run $inst
  }
  lappend ordered {*}[expr {$forward ? $run : [lreverse $run]}]
  return $ordered
}

# Cut an ordered list into count pieces whose lengths differ by one at most
proc scan_split {ordered count} {
  set pieces {}
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend pieces [lrange $ordered $first $last]
  }
  return $pieces
}

# Chain flops from a source net, returning the last QN net
proc scan_link {source flops} {
  set net $source
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# Move a scan port from the tie cell that holds it in the RTL onto a net
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Move an instance pin onto a net
proc scan_move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc scan_report {chains} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  utl::info FLW 912 "Stitched [llength $chains] chains of [join $lengths {, }] flops"
}

# The next scan stage reached from a net through buffers and inverters: an
# SI pin, a block's scan_in pin or a scan_out port
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

# Walk one chain from its scan_in port: {flop count} {stages} {end}, where a
# block's chain counts as one stage named INSTANCE/scan_in[c]
proc scan_walk {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set stages {}
  set count 0
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      return [list $count $stages "branches: [llength $next]"]
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [list $count $stages $object]
    } elseif {$kind eq "flop"} {
      incr count
      lappend stages [$object getName]
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend stages "[$inst getName]/$pin"
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
    if {$net eq "NULL" || [llength $stages] > 200000} {
      return [list $count $stages "open"]
    }
  }
}
