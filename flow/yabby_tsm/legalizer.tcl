# Top legalization after every step that adds cells

# Late cells join the port-stage region
# Port buffers, tie cells and repair buffers at the mt_ ports or inside the
# port-stage box are made after its members were chosen, and the legalizer
# has no room for them there unless they join first. So do cells that
# global placement left over the last tile, east of the box and level with
# it, because the nearest rows outside the box are beyond the legalizer's
# reach (the mt_valid and mt_last gates on the fourth pass).

proc join_port_stage {} {
  set block [ord::get_db_block]
  set group [$block findGroup mt_port_stage]
  if {$group eq "NULL"} {
    return
  }
  set box [lindex [[$block findRegion mt_port_stage] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set joins [expr {$x > [$box xMin] && $y > [$box yMin] && $y < [$box yMax]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match mt_* [$bterm getName]]} {
          set joins 1
        }
      }
    }
    if {$joins} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 944 "$joined cells joined the port-stage region"
}

# check_placement stops with a vector range error (550 >= 549) whenever the
# region's group has members, so the group is emptied before each check and
# filled again from the box before the next legalization.
proc leave_port_stage {} {
  set group [[ord::get_db_block] findGroup mt_port_stage]
  if {$group eq "NULL"} {
    return
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}

# Legalizer and check wrappers
# Buffers that repair puts over a tile can lie 31 um from the nearest row,
# beyond the legalizer's default reach of 500 sites (27 um), so cells may
# move up to 65 um.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    join_port_stage
    ::detailed_placement_default -max_displacement {65 60} {*}$args
  }
  rename ::check_placement ::check_placement_default
  proc ::check_placement {args} {
    leave_port_stage
    ::check_placement_default {*}$args
  }
}
