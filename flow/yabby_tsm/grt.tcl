# Top global routing settings

source flow/yabby_tsm/legalizer.tcl

# Layer capacity
# Over the tiles only M6 runs east-west, with no cells, pins or vias of the
# top below, and the platform's 25% derating of every layer left M6 short
# where the buses cross (13,478 overflow on M6, with spill onto the blocked
# M2 and M4). M6 and M7 carry only long wires and are derated 5% and 10%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# M6 over the tiles
# The global router halves a layer wherever the layer below is blocked by a
# macro and the layer's default via is wider than 0.8 of its track pitch.
# VIA67 is 0.054 um wide against M6's 0.064 um pitch, so M6 lost half its
# tracks over every tile and global routing did not converge. The router
# takes its default vias from the OR_DEFAULT property when any via has it,
# so every via but VIA67 gets it while global_route runs. The kit has one
# via per layer pair, so the router's choice of via does not change. The
# property comes off after each run because the antenna checker builds its
# wires from the default vias and crashes on a layer without one.
proc mark_default_vias {marked} {
  foreach via [[ord::get_db_tech] getVias] {
    set property [odb::dbStringProperty_find $via OR_DEFAULT]
    if {$marked && [$via getName] ne "VIA67" && $property eq "NULL"} {
      odb::dbStringProperty_create $via OR_DEFAULT 1
    } elseif {!$marked && $property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
}

if {[info commands ::global_route_default] eq ""} {
  rename ::global_route ::global_route_default
  proc ::global_route {args} {
    mark_default_vias 1
    set status [catch {::global_route_default {*}$args} result options]
    mark_default_vias 0
    return -options $options $result
  }
}

