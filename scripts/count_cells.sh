#!/bin/bash
# Tile cell, flop and area counts for each LANES at ASAP7 RVT SS
# Usage: scripts/count_cells.sh [LANES ...]   (default 6 7 8 9 10), results in build/tile/count/
set -euo pipefail
cd "$(dirname "$0")/.."

lanes_list=${*:-6 7 8 9 10}
out=build/tile/count
libs=${TMPDIR:-/tmp}/asap7_rvt_ss
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out" "$libs"

# Liberty copies, unpacked outside the repository
for lib in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  [ -f "$libs/$lib.lib" ] || gunzip -c "$nldm/asap7sc7p5t_$lib.lib.gz" > "$libs/$lib.lib"
done
cp -f "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$libs/SEQ_RVT_SS_nldm_220123.lib"
liberty=""
for lib in "$libs"/*.lib; do liberty="$liberty -liberty $lib"; done

sources="rtl/lib/tsm_pkg.sv rtl/tile/tile_schedule_pkg.sv rtl/lib/tsm_icg.sv rtl/tile/tile_csa_tree.sv
  rtl/tile/tile_adder.sv rtl/tile/tile_booth.sv rtl/tile/tile_mul_tree.sv rtl/tile/tile_lane.sv
  rtl/tile/tile_recip.sv rtl/tile/tile_rf.sv rtl/tile/tile_seq.sv rtl/tile/tile_in.sv rtl/tile/tile_out.sv
  rtl/tile/tsm_tile.sv"

# The ABC script maps for delay, because the stock area script folds the
# prefix adders into ripple chains.
for lanes in $lanes_list; do
  cat > "$out/lanes$lanes.ys" <<YS
read_liberty -lib $libs/SEQ_RVT_SS_nldm_220123.lib
read_slang --top tsm_tile -G LANES=$lanes $(echo $sources)
synth -top tsm_tile -flatten -noabc
dfflibmap -liberty $libs/SEQ_RVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
abc -D 888 $liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -script +strash;dch,-f;map,-D,888
opt_clean -purge
tee -o $out/lanes$lanes.stat stat $liberty
write_verilog -noattr $out/lanes$lanes.v
YS
  TMPDIR=${TMPDIR:-/tmp} timeout 3600 yosys -q -l "$out/lanes$lanes.log" -s "$out/lanes$lanes.ys" > /dev/null
  cells=$(awk '/cells$/ {print $1; exit} /Number of cells:/ {print $4; exit}' "$out/lanes$lanes.stat")
  flops=$(grep -E '^\s+[0-9]+.*(DFF|DHL|DLL)' "$out/lanes$lanes.stat" | awk '{s += $1} END {print s + 0}')
  gates=$(grep -E '^\s+[0-9]+.*ICG' "$out/lanes$lanes.stat" | awk '{s += $1} END {print s + 0}')
  area=$(grep -iE 'Chip area' "$out/lanes$lanes.stat" | awk '{print $NF}')
  echo "LANES $lanes  cells $cells  flops $flops  clock gates $gates  area $area um2"
done
