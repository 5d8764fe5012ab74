# Cell and flop count of the top's own logic at SS
# Usage: TMPDIR=/tmp yosys -c scripts/count_cells_top.tcl, from the repository root
yosys -import

# Liberty: a run-time copy of the kit's RVT SS views, unpacked
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work [file join $::env(TMPDIR) count_cells_top_[pid]]
file mkdir $work
set sequential $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set liberty_args [list -liberty $sequential]
foreach view {AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
  set unpacked [file join $work $view.lib]
  exec gzip -dc $nldm/asap7sc7p5t_$view.lib.gz > $unpacked
  lappend liberty_args -liberty $unpacked
}

# Top-level RTL, with port-only black boxes for the tile and the SRAM macros
set stubs [file join $work black_boxes.sv]
set out [open $stubs w]
puts $out {(* blackbox *)
module tsm_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [347:0] pr_data,
  input  logic         pr_load,
  input  logic         pr_half,
  output logic         pr_ready,
  output logic [72:0]  rs_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  input  logic [15:0]  cfg_gate,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);
endmodule}
close $out

set sources [concat rtl/lib/tsm_pkg.sv \
  [lsort [glob rtl/lib/tsm_icg.sv rtl/lib/tsm_rst_sync.sv rtl/lib/tsm_sync2.sv rtl/lib/tsm_sram_*.sv]] \
  $stubs [lsort [glob rtl/top/*.sv]]]
# The clock gate wrapper instantiates the kit's ICG cell, known from its Liberty
read_liberty -lib $sequential
read_slang --ignore-assertions --top yabby_tsm {*}$sources

synth -top yabby_tsm -flatten
# The kit's DFFHQx4 has no scan twin, so the flops map to DFFHQNx1
dfflibmap -liberty $sequential -dont_use *DFFHQx4*
abc {*}$liberty_args
opt_clean -purge

tee -o [file join $work stat.txt] stat {*}$liberty_args

# Own cells, without the eight tiles and the nine macros
set cells 0
set flops 0
set gates 0
set boxes 0
set area 0
foreach line [split [read [open [file join $work stat.txt]]] "\n"] {
  regexp {Chip area for module '\\yabby_tsm': (\S+)} $line -> area
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count type]} {
    if {[regexp {^(tsm_tile|fakeram)} $type]} {
      incr boxes $count
    } elseif {[regexp {_ASAP7_} $type]} {
      incr cells $count
      if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
        incr flops $count
      }
      if {[regexp {^ICG} $type]} {
        incr gates $count
      }
    }
  }
}
puts "COUNT top cells $cells"
puts "COUNT top flops $flops"
puts "COUNT top clock gates $gates"
puts "COUNT top area um2 [format %.0f $area]"
puts "COUNT black boxes $boxes"
file delete -force $work
