# SRAM and tile clock pins off the tree

source flow/scripts/pre_cts.tcl
source flow/yabby_tsm/legalizer.tcl

proc take_clock_pins {pattern pin} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      utl::error FLW 954 "[$inst getName] is clocked from [[$iterm getNet] getName], not the clk port"
    }
    lappend taken [$inst getName]
    $iterm disconnect
  }
  return $taken
}

# The tree builder puts macros on their own tree with every clock gate,
# balanced to the tiles' pins, and the gated registers ended up 250 ps ahead
# of the others. The SRAMs rejoin the register tree after it is built, and
# the tiles get their own trunk timed to the registers.
set ::sram_clock_pins [take_clock_pins fakeram* clk]
if {[llength $::sram_clock_pins] != 9} {
  utl::error FLW 950 "Expected 9 SRAM clock pins, found [llength $::sram_clock_pins]"
}
set ::tile_clock_pins [take_clock_pins tsm_tile clk]
if {[llength $::tile_clock_pins] != 8} {
  utl::error FLW 955 "Expected 8 tile clock pins, found [llength $::tile_clock_pins]"
}
utl::info FLW 951 "Took 9 SRAM and 8 tile clock pins off the clock net"
