# Flat timing of the top with every tile copy in place of its timing view
#
# Run in sta with the environment set by make flat-timing: TILE_OUT and
# TOP_OUT are the folders of whole sign-off runs of each level (their
# layout/final.v and parasitics/CORNER.spef), CORNER is slow or fast and
# MODE is func or shift. Writes the worst paths to REPORT and exits
# non-zero on a negative slack or anything that could not be read.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

foreach name {TILE_OUT TOP_OUT CORNER MODE REPORT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# Cells and macros at one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      fail "no $group $vt library at $corner_tag"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [need $lib_dir/fakeram_256x128.lib]
read_liberty [need $lib_dir/fakeram7_64x28.lib]

# Both netlists, linked flat
read_verilog [need $::env(TILE_OUT)/layout/final.v]
read_verilog [need $::env(TOP_OUT)/layout/final.v]
link_design yabby_tsm

set tiles {}
foreach cell [get_cells -filter "ref_name == tsm_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  fail "expected 8 tile copies, found [llength $tiles]"
}

# Parasitics of the top and of each tile copy
read_spef [need $::env(TOP_OUT)/parasitics/$corner_tag.spef]
foreach tile $tiles {
  read_spef -path $tile [need $::env(TILE_OUT)/parasitics/$corner_tag.spef]
}

# The top's constraints for the mode, with clocks propagated through both levels
set ::clock_tree_built 1
set sdc constraints/yabby_tsm/$mode.sdc
read_sdc [need $sdc]
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}
if {$unannotated != 0} {
  fail "$unannotated drivers without parasitics"
}

# The timer's own units are seconds; the libraries' user unit is ps
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $::env(REPORT) w]
puts $report "Flat timing, $mode mode, $corner corner, tiles [join $tiles { }]"
puts $report [format "setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded >> $::env(REPORT)
report_checks -path_delay max -format full_clock_expanded >> $::env(REPORT)

puts [format "flat %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at $corner"
}
puts "pass: flat timing $mode $corner"
exit 0
