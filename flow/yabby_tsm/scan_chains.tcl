# Top scan chains

source flow/scripts/scan.tcl
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsm_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]

# Core flops from west to east, one group per chain beside its tile
# Chain 2t + c runs through chain c of tile t and then its group, and chain
# 16 holds the ring_clk flops. A tile's scan inputs stay on their ports as
# in the RTL, because sign-off compares a macro's inputs with the
# synthesized netlist and lists only ports as rewired. The tile's scan
# output feeds the group's end nearer the tile, because the resizer leaves
# nets driven by a block pin unbuffered.
set groups [scan_split [scan_serpentine [scan_domain_flops clk] y 2.0] 16]
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [$block findInst [lindex $tiles [expr {$chain / 2}]]]
  set c [expr {$chain % 2}]
  set flops [lindex $groups $chain]
  set tile_out [$tile findITerm "scan_out\[$c\]"]
  if {[$tile_out getNet] eq "NULL"} {
    $tile_out connect [odb::dbNet_create $block "scan_chain_$chain"]
  }
  lassign [$tile_out getAvgXY] found x y
  lassign [[lindex $flops 0] getLocation] first_x first_y
  lassign [[lindex $flops end] getLocation] last_x last_y
  if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
    set flops [lreverse $flops]
  }
  set last [scan_link [$tile_out getNet] $flops]
  scan_drive_port "scan_out\[$chain\]" $last
}

# Ring flops
set ring [scan_serpentine [scan_domain_flops ring_clk] y 2.0]
scan_drive_port "scan_out\[16\]" [scan_link [scan_port_net "scan_in\[16\]"] $ring]
scan_report [concat $groups [list $ring]]

# Test-control trees
# The flow's SDC holds scan_en and test_mode low, so buffer_ports skips them
# and no repair buffers their nets (scan_en reaches every scan flop, and on
# the first pass it had no buffer and 225 ns of slew). Each gets a buffer at
# its pin here, and one repair with both freed builds the trees behind it.
# The placer's parasitics predate the stitching and insert_buffer stops on
# them (EST-0104), so they are estimated again first.
estimate_parasitics -placement
set units [$block getDefUnits]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units + 1.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -location [list $x $y] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# Tree roots
# insert_buffer appends a number to the names given, so each tree starts
# from the buffer that its port now drives.
set roots {}
foreach port {scan_en test_mode} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 989 "Test-control tree: $port drives [llength $loads] pins, its input buffer alone expected"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend roots [$iterm getNet]
    }
  }
}

# Drivers of the other nets over the fanout limit
# The repair only resized the port buffers until a fanout limit was set. The
# limit holds for this step alone, since the next stage reads the SDC again.
set fanout_limit 24
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $roots $net] >= 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$loads > $fanout_limit && $driver ne ""} {
    lappend crowded [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $fanout_limit [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The trees: new buffers reached from their roots through new buffers
proc new_buffers {nets existing found} {
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal] || [dict exists $existing $name] || [dict exists $found $name]
            || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        dict set found $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set tree [new_buffers $roots $existing [dict create]]

# The split nets' buffers, reached from their drivers through new buffers
# These come out again. On the second pass the limit reached all nets, and
# 666 buffers split 155 of them, among them the port stage's head pointer,
# whose 127-way select then missed output setup by 17 ps at SS. Marking the
# other nets do-not-touch stopped the repair with ORD-2018. Buffers on long
# wires stay, because when they came out as well on the third pass the scan
# inputs that cross the die to the east tiles missed setup by 55 ps.
set nets {}
foreach entry $crowded {
  lassign $entry inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set split [new_buffers $nets [dict merge $existing $tree] [dict create]]
set others [dict keys $split]
set long_wire 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] && ![dict exists $tree $name] && ![dict exists $split $name]} {
    incr long_wire
  }
}
# remove_buffers strips every buffer when a name does not match, so the
# count is checked.
if {[llength $others] > 0} {
  set count [llength [$block getInsts]]
  remove_buffers {*}$others
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed > [llength $others]} {
    utl::error FLW 987 "Test-control trees: removing [llength $others] buffers took $removed cells"
  } elseif {$removed < [llength $others]} {
    utl::warn FLW 988 "Test-control trees: [expr {[llength $others] - $removed}] of [llength $others] buffers on other nets stay"
  }
}
utl::info FLW 990 "Test-control trees: [dict size $tree] buffers kept, [llength $others] on [llength $crowded] nets over the fanout limit removed, $long_wire others kept"
