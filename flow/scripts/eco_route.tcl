# Detailed route of an ECO's changed nets around the held wiring of all others

set block [ord::get_db_block]

# The raw encoding of a wire, as its length and checksum
proc wire_signature {wire} {
  set length [$wire length]
  set data {}
  for {set i 0} {$i < $length} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [list $length [zlib crc32 $data]]
}

# Shapes of a wire: {layer xMin yMin xMax yMax} for wires and patches,
# {via x y} for vias. The path iterator skips patches (RECT), so their
# offsets come from the raw encoding and their layer and origin from the
# decoder.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  set patches 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patches] dx1 dy1 dx2 dy2
      lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr patches
    }
  }
  if {$patches != [llength $offsets]} {
    utl::error FLW 870 "Wire of [[$wire getNet] getName]: $patches patches decoded, [llength $offsets] encoded"
  }
  return $shapes
}

# Root of an item in a union-find forest
proc root {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} {
    set parent($i) [set i $parent($parent($i))]
  }
  return $i
}

# Pieces of a net that its wire leaves apart, pins included: 1 when it is
# connected
proc net_pieces {net} {
  set items {}
  set groups {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set group {}
      foreach box [$via getBoxes] {
        lappend group [llength $items]
        lappend items [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend groups $group
    } else {
      lappend groups [llength $items]
      lappend items $shape
    }
  }
  foreach iterm [$net getITerms] {
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [llength $items]
      lappend items [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups $group
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [llength $items]
        lappend items [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups $group
  }

  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  foreach group $groups {
    foreach i [lrange $group 1 end] {
      set parent([root parent $i]) [root parent [lindex $group 0]]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] other u1 v1 u2 v2
      if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set parent([root parent $i]) [root parent $j]
      }
    }
  }
  set roots [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set roots [root parent $i] 1
  }
  return [dict size $roots]
}

# Changed nets
set eco_route_nets {}
set eco_route_changed [dict create]
foreach name [lsort -unique $::eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 871 "ECO route: no net $name"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    utl::error FLW 872 "ECO route: net $name is special or still has its wire"
  }
  lappend eco_route_nets $net
  dict set eco_route_changed $name 1
}

# Held nets
# A signal net that is left without a wire goes to the router as well, since
# it has nothing to hold.
set eco_route_held {}
set eco_route_saved [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_route_changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend eco_route_held $net
    dict set eco_route_saved [$net getName] [list $wire [wire_signature $wire] [wire_shapes $wire]]
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    utl::warn FLW 873 "ECO route: net [$net getName] has no wire and is routed with the changed nets"
    lappend eco_route_nets $net
  }
}
utl::info FLW 874 "ECO route: [llength $eco_route_nets] nets to route, [llength $eco_route_held] held"

# Held nets become special for the router
# Their wires are detached, kept aside and attached again afterwards, since
# the router destroys the wires of special nets. Their guides go too (DRT-0218
# otherwise), and so do their pins' preferred access points, which the router
# cannot find again when it writes its result (DRT-0300 and a crash).
set eco_route_start [clock seconds]
set eco_route_guides [dict create]
foreach net $eco_route_held {
  lassign [dict get $eco_route_saved [$net getName]] wire signature shapes
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}$shape COREWIRE
  }
  dict set eco_route_guides [$net getName] [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]
  }]
  $wire detach
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net setSpecial
}
utl::info FLW 875 "ECO route: held nets made special in [expr {[clock seconds] - $eco_route_start}] s"

# Route, with the flow's own router settings
# The route stops after 16 iterations at most. What the router has not
# mended by then is held wiring in its way, so the run fails there rather
# than going on to the flow's 64.
set eco_route_args {}
append_env_var eco_route_args dbProcessNode -db_process_node 1
append_env_var eco_route_args OR_SEED -or_seed 1
append_env_var eco_route_args OR_K -or_k 1
append_env_var eco_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var eco_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var eco_route_args DISABLE_VIA_GEN -disable_via_gen 0
set eco_route_end 16
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set eco_route_end [expr {min($eco_route_end, $::env(DETAILED_ROUTE_END_ITERATION))}]
}
lappend eco_route_args -droute_end_iter $eco_route_end
set eco_route_start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$eco_route_args
set eco_route_violations [detailed_route_num_drvs]
utl::info FLW 876 "ECO route: detailed route in [expr {[clock seconds] - $eco_route_start}] s, $eco_route_violations violations"

# Held nets back as they were
set eco_route_altered {}
foreach net $eco_route_held {
  set wire [lindex [dict get $eco_route_saved [$net getName]] 0]
  if {[$net getWire] ne "NULL"} {
    lappend eco_route_altered [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach guide [dict get $eco_route_guides [$net getName]] {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# Checks
# Held nets must keep their wires exactly, and every routed net must join
# all its pins.
foreach net $eco_route_held {
  if {[wire_signature [$net getWire]] ne [lindex [dict get $eco_route_saved [$net getName]] 1]} {
    lappend eco_route_altered [$net getName]
  }
}
set eco_route_unrouted {}
set eco_route_open {}
foreach net $eco_route_nets {
  if {[$net getWire] eq "NULL"} {
    lappend eco_route_unrouted [$net getName]
  } elseif {[set pieces [net_pieces $net]] > 1} {
    lappend eco_route_open "[$net getName] ($pieces pieces)"
  }
}
utl::info FLW 877 [format "ECO route: %d held nets changed, %d nets unrouted, %d open, %d violations" \
  [llength $eco_route_altered] [llength $eco_route_unrouted] [llength $eco_route_open] $eco_route_violations]
if {[llength $eco_route_altered] > 0} {
  utl::error FLW 879 "ECO route: held wiring changed on [lrange $eco_route_altered 0 9]"
}
if {[llength $eco_route_unrouted] > 0} {
  utl::error FLW 880 "ECO route: unrouted [lrange $eco_route_unrouted 0 9]"
}
if {[llength $eco_route_open] > 0} {
  utl::error FLW 881 "ECO route: opens on [lrange $eco_route_open 0 9]"
}

# Router violations, with the held nets in them
if {$eco_route_violations > 0} {
  set blocking {}
  set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[lsearch -exact $eco_route_held [$block findNet $name]] >= 0} {
      lappend blocking $name
    }
  }
  close $report
  utl::error FLW 882 "ECO route: $eco_route_violations routing violations (6_0_eco_drc.rpt). Held nets in them,\
    which the router may move once their wires are destroyed and they join the changed nets:\
    [lrange [lsort -unique $blocking] 0 19]"
}

