# Top supply grid

global plan
source flow/plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the centre and the channels: M1 and M2 rails, M5 straps
define_pdn_grid -name top -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
  -pitch $plan(m5_pitch) -offset $plan(m5_offset)

# M6 and M7 at half the plan's pitch, for the static drop at the tiles and
# the index SRAMs. The plan's M6 straps stay where they are, so each tile
# is still fed at the points its own sign-off assumes.
add_pdn_stripe -grid top -layer M6 -width $plan(m6_width) -spacing $plan(m6_spacing) \
  -pitch [expr {$plan(m6_pitch) / 2}] -offset $plan(m6_offset) -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $plan(m7_width) -spacing $plan(m7_spacing) \
  -pitch [expr {$plan(m7_pitch) / 2}] -offset $plan(m7_offset) -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock M6 to M7 vias stand closer than the V6 spacing rule allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Tiles, joined where M6 crosses their M5 supply pins
define_pdn_grid -name tiles -macro -cells tsm_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps over each macro join its M4 supply pins to M6. They
# start 1.5 um in, so that no strap hangs over the end of the pins.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
  -pitch $plan(m5_pitch) -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Index SRAMs
# A 64x28 macro is only 6 um tall, so it meets a single M6 strap of each
# net. Its own M6 straps, at the widest M6 the rules allow, carry its
# current to the M7 straps above instead. M5 runs at a quarter of the
# plan's pitch, and its offset puts a strap pair on the macro's centre
# line, where the drop analysis feeds each M4 pin.
define_pdn_grid -name index -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid index -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
  -pitch 1.35 -offset 1.819
add_pdn_stripe -grid index -layer M6 -width 0.544 -spacing $plan(m6_spacing) \
  -pitch 2.7 -offset 1.0
add_pdn_connect -grid index -layers {M4 M5}
add_pdn_connect -grid index -layers {M5 M6}
add_pdn_connect -grid index -layers {M6 M7} -cut_pitch {0.08 0.08}

# Supply pins on M7 only
# The core is as wide as the die, so pdngen also makes pins of the M6 strap
# ends on the west and east edges, 0.032 um stubs that the parent never
# joins. Once the grid is built, each supply pin keeps its M7 boxes alone.
rename ::pdngen ::pdngen_stock
proc ::pdngen {args} {
  ::pdngen_stock {*}$args
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] eq "M7"} {
            lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $kept {
          odb::dbBox_create $pin {*}$box
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}
