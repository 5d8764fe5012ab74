# Kit cells, SRAM views and, at the top, the tile's view, all of one corner

# Timing groups from output ports in the kit's cells, known and harmless
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib$suffix
  }

  # Flops and clock gates from a copy without the ICG cells' when conditions,
  # as sign-off reads them. With scan_en and test_mode held at 1 (shift),
  # OpenSTA passes no edge through a conditional arc, so the clock arrivals
  # and the registers behind the gates differ from sign-off's.
  set name asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  set channel [open $lib_dir/$name]
  set text [read $channel]
  close $channel
  set channel [open $::env(WORK_DIR)/$name w]
  puts -nonewline $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $channel
  read_liberty $::env(WORK_DIR)/$name
}

# The SRAMs have a typical view only, which the SDC derates
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib

if {$::env(LEVEL) eq "yabby_tsm"} {
  read_liberty $::env(VIEWS_DIR)/tsm_tile_$corner.lib
}
