# Supply feed points for the sign-off IR run

source flow/plan.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]

# Centres of a net's straps on a layer, across x
proc strap_centres {net layer} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]} {
        dict set centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 1
      }
    }
  }
  return [lsort -real [dict keys $centres]]
}

# Centres of the top's M6 straps of a net, from the plan
proc m6_centres {net} {
  global plan height
  set first [expr {$plan(m6_offset) + $plan(m6_width) / 2}]
  if {$net eq "VSS"} {
    set first [expr {$first + $plan(m6_width) + $plan(m6_spacing)}]
  }
  set centres {}
  for {set y $first} {$y < $height} {set y [expr {$y + $plan(m6_pitch)}]} {
    lappend centres $y
  }
  return $centres
}

# The tile is fed where the top's M6 straps cross its M5 straps, the top
# where the parent's M8 straps cross its M7 straps
if {$::env(DESIGN_NAME) eq "tsm_tile"} {
  set layer M5
} else {
  set layer M7
}
set out [open $::env(RESULTS_DIR)/supply_sources.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  if {$layer eq "M5"} {
    set rows [m6_centres $net]
  } else {
    set rows {}
    for {set y [dict get $plan(parent_m8_offset) $net]} {$y < $height} {set y [expr {$y + $plan(parent_m8_pitch)}]} {
      lappend rows $y
    }
  }
  set points {}
  foreach x [strap_centres $net $layer] {
    foreach y $rows {
      lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
  }
  puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $out
