# The top and its tile copies at one corner, for flat timing and the view comparison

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

set macros {fakeram_256x128 fakeram7_64x28}

# Cells and macros at one corner
proc read_libraries {flow_home corner_tag} {
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set cell_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
      if {[llength $files] == 0} {
        fail "no $group $vt library at $corner_tag"
      }
      lappend cell_libs [lindex $files 0]
    }
  }
  foreach lib $cell_libs {
    read_liberty $lib
  }
  foreach macro $::macros {
    read_liberty [need $lib_dir/$macro.lib]
  }
  return $cell_libs
}

# Parasitics of one level
# A SPEF of the wrong level would mostly find no names, so its header is
# checked before it is read. Any warning from the reader means names that
# did not match, so it fails the run.
proc read_parasitics {path design args} {
  set channel [open [need $path]]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> found]} {
    fail "$path has no *DESIGN line"
  }
  if {$found ne $design} {
    fail "$path is a SPEF of $found, not $design"
  }

  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "read_spef $path: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $log line]} {
    fail "read_spef $path: $line"
  }
}

# Both netlists linked flat, with the parasitics of the top and of each copy
# The top goes first because a D_NET read at the top replaces the network
# already on that net, which would drop the tile side of every boundary net.
proc read_flat_design {tile_out top_out corner_tag} {
  read_verilog [need $tile_out/layout/final.v]
  read_verilog [need $top_out/layout/final.v]
  link_design yabby_tsm

  set tiles {}
  foreach cell [get_cells -filter "ref_name == tsm_tile" *] {
    lappend tiles [get_full_name $cell]
  }
  set tiles [lsort $tiles]
  if {[llength $tiles] != 8} {
    fail "expected 8 tile copies, found [llength $tiles]"
  }

  read_parasitics $top_out/parasitics/$corner_tag.spef yabby_tsm
  foreach tile $tiles {
    read_parasitics $tile_out/parasitics/$corner_tag.spef tsm_tile -path $tile
  }
  return $tiles
}

# Tile copy that holds a pin or instance, or nothing for the top
proc in_tile {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return ""
}

# Port budget reference
# The top's own sign-off picks the reference register for its port budgets
# without its macros, the tile and the SRAMs. With the tile copies in place
# their registers would pull it into a tile, so a script runs
# keep_reference_in_top after every source to wrap the SDC helper's register
# list and drop them and the SRAMs.
proc top_registers {found} {
  set kept {}
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      if {[in_tile [sta::get_full_name $pin]] eq ""} {
        dict set kept $clock $pin $corners
      }
    }
  }
  return $kept
}

proc keep_reference_in_top {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[string match *top_registers* [info body ::clock_arrival::latencies]]} {
    return
  }
  if {[info commands ::clock_arrival::latencies_all] ne ""} {
    rename ::clock_arrival::latencies_all ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    return [::top_registers [::clock_arrival::latencies_all [concat $skip $::macros]]]
  }
}

# Top constraints for a mode, with clocks propagated through both levels
proc read_top_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc [need constraints/yabby_tsm/$mode.sdc]
  set_propagated_clock [all_clocks]

  set references {}
  if {[array exists ::clock_arrival::chosen]} {
    set references [lsort [array names ::clock_arrival::chosen]]
  }
  if {[llength $references] == 0} {
    fail "no port budget reference was chosen"
  }
  return $references
}
