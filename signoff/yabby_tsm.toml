# Yabby-TSM top level: the implementation's part

include = "signoff/yabby_tsm.limits.toml"
design = "designs/yabby_tsm.json"

# The top is twelve times the tile in area, with the tiles inside it
patience = 4

[files]
synth = "build/yabby_tsm/results/asap7/yabby_tsm/base/1_2_yosys.v"
odb = "build/yabby_tsm/results/asap7/yabby_tsm/base/6_final.odb"
gds = "build/yabby_tsm/results/asap7/yabby_tsm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yabby_tsm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yabby_tsm/shift.sdc"]

# Scan chains 0 to 15 on clk and 16 on ring_clk, in functional mode too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "tsm_tile"
lef = "build/tsm_tile/abstract/tsm_tile.lef"
gds = "build/tsm_tile/results/asap7/tsm_tile/eco/6_final.gds"
lib = { slow = "build/tsm_tile/abstract/tsm_tile_slow.lib", typical = "build/tsm_tile/abstract/tsm_tile_typical.lib", fast = "build/tsm_tile/abstract/tsm_tile_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset is asynchronous and enters its own domain's two-flop synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In test mode the synchronizers are bypassed and the tester drives both resets as synchronous inputs."

# Configuration handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring/req"]
reason = "Four-phase request from the ring into the core, through u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring/ack", "u_ring/reload"]
reason = "Acknowledge and reload request from the core into the ring, through u_ack_sync and u_reload_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring/held_reg"]
reason = "Held configuration, stable while req is high and copied by the core only once the synchronized request is seen."

# Record format
[[allow]]
what = "constant_output"
names = ["mt_data[127]"]
reason = "Bit 127 of every merged-track beat, segment record and trailer alike, is zero by the record format."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace plain ones after the floorplan, and the chains are stitched through the tiles after global placement."

# Supply feed for the IR run: where the parent's M8 straps, 20 um apart for
# each net, cross our M7 straps, written by flow/scripts/supply_sources.tcl
[power]
sources.VDD = [
  ["M7", 5.400, 5.000],
  ["M7", 5.400, 25.000],
  ["M7", 5.400, 45.000],
  ["M7", 5.400, 65.000],
  ["M7", 5.400, 85.000],
  ["M7", 5.400, 105.000],
  ["M7", 5.400, 125.000],
  ["M7", 5.400, 145.000],
  ["M7", 16.200, 5.000],
  ["M7", 16.200, 25.000],
  ["M7", 16.200, 45.000],
  ["M7", 16.200, 65.000],
  ["M7", 16.200, 85.000],
  ["M7", 16.200, 105.000],
  ["M7", 16.200, 125.000],
  ["M7", 16.200, 145.000],
  ["M7", 27.000, 5.000],
  ["M7", 27.000, 25.000],
  ["M7", 27.000, 45.000],
  ["M7", 27.000, 65.000],
  ["M7", 27.000, 85.000],
  ["M7", 27.000, 105.000],
  ["M7", 27.000, 125.000],
  ["M7", 27.000, 145.000],
  ["M7", 37.800, 5.000],
  ["M7", 37.800, 25.000],
  ["M7", 37.800, 45.000],
  ["M7", 37.800, 65.000],
  ["M7", 37.800, 85.000],
  ["M7", 37.800, 105.000],
  ["M7", 37.800, 125.000],
  ["M7", 37.800, 145.000],
  ["M7", 48.600, 5.000],
  ["M7", 48.600, 25.000],
  ["M7", 48.600, 45.000],
  ["M7", 48.600, 65.000],
  ["M7", 48.600, 85.000],
  ["M7", 48.600, 105.000],
  ["M7", 48.600, 125.000],
  ["M7", 48.600, 145.000],
  ["M7", 59.400, 5.000],
  ["M7", 59.400, 25.000],
  ["M7", 59.400, 45.000],
  ["M7", 59.400, 65.000],
  ["M7", 59.400, 85.000],
  ["M7", 59.400, 105.000],
  ["M7", 59.400, 125.000],
  ["M7", 59.400, 145.000],
  ["M7", 70.200, 5.000],
  ["M7", 70.200, 25.000],
  ["M7", 70.200, 45.000],
  ["M7", 70.200, 65.000],
  ["M7", 70.200, 85.000],
  ["M7", 70.200, 105.000],
  ["M7", 70.200, 125.000],
  ["M7", 70.200, 145.000],
  ["M7", 81.000, 5.000],
  ["M7", 81.000, 25.000],
  ["M7", 81.000, 45.000],
  ["M7", 81.000, 65.000],
  ["M7", 81.000, 85.000],
  ["M7", 81.000, 105.000],
  ["M7", 81.000, 125.000],
  ["M7", 81.000, 145.000],
  ["M7", 91.800, 5.000],
  ["M7", 91.800, 25.000],
  ["M7", 91.800, 45.000],
  ["M7", 91.800, 65.000],
  ["M7", 91.800, 85.000],
  ["M7", 91.800, 105.000],
  ["M7", 91.800, 125.000],
  ["M7", 91.800, 145.000],
  ["M7", 102.600, 5.000],
  ["M7", 102.600, 25.000],
  ["M7", 102.600, 45.000],
  ["M7", 102.600, 65.000],
  ["M7", 102.600, 85.000],
  ["M7", 102.600, 105.000],
  ["M7", 102.600, 125.000],
  ["M7", 102.600, 145.000],
  ["M7", 113.400, 5.000],
  ["M7", 113.400, 25.000],
  ["M7", 113.400, 45.000],
  ["M7", 113.400, 65.000],
  ["M7", 113.400, 85.000],
  ["M7", 113.400, 105.000],
  ["M7", 113.400, 125.000],
  ["M7", 113.400, 145.000],
  ["M7", 124.200, 5.000],
  ["M7", 124.200, 25.000],
  ["M7", 124.200, 45.000],
  ["M7", 124.200, 65.000],
  ["M7", 124.200, 85.000],
  ["M7", 124.200, 105.000],
  ["M7", 124.200, 125.000],
  ["M7", 124.200, 145.000],
  ["M7", 135.000, 5.000],
  ["M7", 135.000, 25.000],
  ["M7", 135.000, 45.000],
  ["M7", 135.000, 65.000],
  ["M7", 135.000, 85.000],
  ["M7", 135.000, 105.000],
  ["M7", 135.000, 125.000],
  ["M7", 135.000, 145.000],
  ["M7", 145.800, 5.000],
  ["M7", 145.800, 25.000],
  ["M7", 145.800, 45.000],
  ["M7", 145.800, 65.000],
  ["M7", 145.800, 85.000],
  ["M7", 145.800, 105.000],
  ["M7", 145.800, 125.000],
  ["M7", 145.800, 145.000],
  ["M7", 156.600, 5.000],
  ["M7", 156.600, 25.000],
  ["M7", 156.600, 45.000],
  ["M7", 156.600, 65.000],
  ["M7", 156.600, 85.000],
  ["M7", 156.600, 105.000],
  ["M7", 156.600, 125.000],
  ["M7", 156.600, 145.000],
  ["M7", 167.400, 5.000],
  ["M7", 167.400, 25.000],
  ["M7", 167.400, 45.000],
  ["M7", 167.400, 65.000],
  ["M7", 167.400, 85.000],
  ["M7", 167.400, 105.000],
  ["M7", 167.400, 125.000],
  ["M7", 167.400, 145.000],
  ["M7", 178.200, 5.000],
  ["M7", 178.200, 25.000],
  ["M7", 178.200, 45.000],
  ["M7", 178.200, 65.000],
  ["M7", 178.200, 85.000],
  ["M7", 178.200, 105.000],
  ["M7", 178.200, 125.000],
  ["M7", 178.200, 145.000],
  ["M7", 189.000, 5.000],
  ["M7", 189.000, 25.000],
  ["M7", 189.000, 45.000],
  ["M7", 189.000, 65.000],
  ["M7", 189.000, 85.000],
  ["M7", 189.000, 105.000],
  ["M7", 189.000, 125.000],
  ["M7", 189.000, 145.000],
  ["M7", 199.800, 5.000],
  ["M7", 199.800, 25.000],
  ["M7", 199.800, 45.000],
  ["M7", 199.800, 65.000],
  ["M7", 199.800, 85.000],
  ["M7", 199.800, 105.000],
  ["M7", 199.800, 125.000],
  ["M7", 199.800, 145.000],
  ["M7", 210.600, 5.000],
  ["M7", 210.600, 25.000],
  ["M7", 210.600, 45.000],
  ["M7", 210.600, 65.000],
  ["M7", 210.600, 85.000],
  ["M7", 210.600, 105.000],
  ["M7", 210.600, 125.000],
  ["M7", 210.600, 145.000],
  ["M7", 221.400, 5.000],
  ["M7", 221.400, 25.000],
  ["M7", 221.400, 45.000],
  ["M7", 221.400, 65.000],
  ["M7", 221.400, 85.000],
  ["M7", 221.400, 105.000],
  ["M7", 221.400, 125.000],
  ["M7", 221.400, 145.000],
  ["M7", 232.200, 5.000],
  ["M7", 232.200, 25.000],
  ["M7", 232.200, 45.000],
  ["M7", 232.200, 65.000],
  ["M7", 232.200, 85.000],
  ["M7", 232.200, 105.000],
  ["M7", 232.200, 125.000],
  ["M7", 232.200, 145.000],
  ["M7", 243.000, 5.000],
  ["M7", 243.000, 25.000],
  ["M7", 243.000, 45.000],
  ["M7", 243.000, 65.000],
  ["M7", 243.000, 85.000],
  ["M7", 243.000, 105.000],
  ["M7", 243.000, 125.000],
  ["M7", 243.000, 145.000],
  ["M7", 253.800, 5.000],
  ["M7", 253.800, 25.000],
  ["M7", 253.800, 45.000],
  ["M7", 253.800, 65.000],
  ["M7", 253.800, 85.000],
  ["M7", 253.800, 105.000],
  ["M7", 253.800, 125.000],
  ["M7", 253.800, 145.000],
  ["M7", 264.600, 5.000],
  ["M7", 264.600, 25.000],
  ["M7", 264.600, 45.000],
  ["M7", 264.600, 65.000],
  ["M7", 264.600, 85.000],
  ["M7", 264.600, 105.000],
  ["M7", 264.600, 125.000],
  ["M7", 264.600, 145.000],
  ["M7", 275.400, 5.000],
  ["M7", 275.400, 25.000],
  ["M7", 275.400, 45.000],
  ["M7", 275.400, 65.000],
  ["M7", 275.400, 85.000],
  ["M7", 275.400, 105.000],
  ["M7", 275.400, 125.000],
  ["M7", 275.400, 145.000],
  ["M7", 286.200, 5.000],
  ["M7", 286.200, 25.000],
  ["M7", 286.200, 45.000],
  ["M7", 286.200, 65.000],
  ["M7", 286.200, 85.000],
  ["M7", 286.200, 105.000],
  ["M7", 286.200, 125.000],
  ["M7", 286.200, 145.000],
  ["M7", 297.000, 5.000],
  ["M7", 297.000, 25.000],
  ["M7", 297.000, 45.000],
  ["M7", 297.000, 65.000],
  ["M7", 297.000, 85.000],
  ["M7", 297.000, 105.000],
  ["M7", 297.000, 125.000],
  ["M7", 297.000, 145.000],
  ["M7", 307.800, 5.000],
  ["M7", 307.800, 25.000],
  ["M7", 307.800, 45.000],
  ["M7", 307.800, 65.000],
  ["M7", 307.800, 85.000],
  ["M7", 307.800, 105.000],
  ["M7", 307.800, 125.000],
  ["M7", 307.800, 145.000],
  ["M7", 318.600, 5.000],
  ["M7", 318.600, 25.000],
  ["M7", 318.600, 45.000],
  ["M7", 318.600, 65.000],
  ["M7", 318.600, 85.000],
  ["M7", 318.600, 105.000],
  ["M7", 318.600, 125.000],
  ["M7", 318.600, 145.000],
  ["M7", 329.400, 5.000],
  ["M7", 329.400, 25.000],
  ["M7", 329.400, 45.000],
  ["M7", 329.400, 65.000],
  ["M7", 329.400, 85.000],
  ["M7", 329.400, 105.000],
  ["M7", 329.400, 125.000],
  ["M7", 329.400, 145.000],
  ["M7", 340.200, 5.000],
  ["M7", 340.200, 25.000],
  ["M7", 340.200, 45.000],
  ["M7", 340.200, 65.000],
  ["M7", 340.200, 85.000],
  ["M7", 340.200, 105.000],
  ["M7", 340.200, 125.000],
  ["M7", 340.200, 145.000],
  ["M7", 351.000, 5.000],
  ["M7", 351.000, 25.000],
  ["M7", 351.000, 45.000],
  ["M7", 351.000, 65.000],
  ["M7", 351.000, 85.000],
  ["M7", 351.000, 105.000],
  ["M7", 351.000, 125.000],
  ["M7", 351.000, 145.000],
  ["M7", 361.800, 5.000],
  ["M7", 361.800, 25.000],
  ["M7", 361.800, 45.000],
  ["M7", 361.800, 65.000],
  ["M7", 361.800, 85.000],
  ["M7", 361.800, 105.000],
  ["M7", 361.800, 125.000],
  ["M7", 361.800, 145.000],
  ["M7", 372.600, 5.000],
  ["M7", 372.600, 25.000],
  ["M7", 372.600, 45.000],
  ["M7", 372.600, 65.000],
  ["M7", 372.600, 85.000],
  ["M7", 372.600, 105.000],
  ["M7", 372.600, 125.000],
  ["M7", 372.600, 145.000],
  ["M7", 383.400, 5.000],
  ["M7", 383.400, 25.000],
  ["M7", 383.400, 45.000],
  ["M7", 383.400, 65.000],
  ["M7", 383.400, 85.000],
  ["M7", 383.400, 105.000],
  ["M7", 383.400, 125.000],
  ["M7", 383.400, 145.000],
  ["M7", 394.200, 5.000],
  ["M7", 394.200, 25.000],
  ["M7", 394.200, 45.000],
  ["M7", 394.200, 65.000],
  ["M7", 394.200, 85.000],
  ["M7", 394.200, 105.000],
  ["M7", 394.200, 125.000],
  ["M7", 394.200, 145.000],
  ["M7", 405.000, 5.000],
  ["M7", 405.000, 25.000],
  ["M7", 405.000, 45.000],
  ["M7", 405.000, 65.000],
  ["M7", 405.000, 85.000],
  ["M7", 405.000, 105.000],
  ["M7", 405.000, 125.000],
  ["M7", 405.000, 145.000],
  ["M7", 415.800, 5.000],
  ["M7", 415.800, 25.000],
  ["M7", 415.800, 45.000],
  ["M7", 415.800, 65.000],
  ["M7", 415.800, 85.000],
  ["M7", 415.800, 105.000],
  ["M7", 415.800, 125.000],
  ["M7", 415.800, 145.000],
  ["M7", 426.600, 5.000],
  ["M7", 426.600, 25.000],
  ["M7", 426.600, 45.000],
  ["M7", 426.600, 65.000],
  ["M7", 426.600, 85.000],
  ["M7", 426.600, 105.000],
  ["M7", 426.600, 125.000],
  ["M7", 426.600, 145.000],
  ["M7", 437.400, 5.000],
  ["M7", 437.400, 25.000],
  ["M7", 437.400, 45.000],
  ["M7", 437.400, 65.000],
  ["M7", 437.400, 85.000],
  ["M7", 437.400, 105.000],
  ["M7", 437.400, 125.000],
  ["M7", 437.400, 145.000],
  ["M7", 448.200, 5.000],
  ["M7", 448.200, 25.000],
  ["M7", 448.200, 45.000],
  ["M7", 448.200, 65.000],
  ["M7", 448.200, 85.000],
  ["M7", 448.200, 105.000],
  ["M7", 448.200, 125.000],
  ["M7", 448.200, 145.000],
  ["M7", 459.000, 5.000],
  ["M7", 459.000, 25.000],
  ["M7", 459.000, 45.000],
  ["M7", 459.000, 65.000],
  ["M7", 459.000, 85.000],
  ["M7", 459.000, 105.000],
  ["M7", 459.000, 125.000],
  ["M7", 459.000, 145.000],
  ["M7", 469.800, 5.000],
  ["M7", 469.800, 25.000],
  ["M7", 469.800, 45.000],
  ["M7", 469.800, 65.000],
  ["M7", 469.800, 85.000],
  ["M7", 469.800, 105.000],
  ["M7", 469.800, 125.000],
  ["M7", 469.800, 145.000],
  ["M7", 480.600, 5.000],
  ["M7", 480.600, 25.000],
  ["M7", 480.600, 45.000],
  ["M7", 480.600, 65.000],
  ["M7", 480.600, 85.000],
  ["M7", 480.600, 105.000],
  ["M7", 480.600, 125.000],
  ["M7", 480.600, 145.000],
  ["M7", 491.400, 5.000],
  ["M7", 491.400, 25.000],
  ["M7", 491.400, 45.000],
  ["M7", 491.400, 65.000],
  ["M7", 491.400, 85.000],
  ["M7", 491.400, 105.000],
  ["M7", 491.400, 125.000],
  ["M7", 491.400, 145.000],
  ["M7", 502.200, 5.000],
  ["M7", 502.200, 25.000],
  ["M7", 502.200, 45.000],
  ["M7", 502.200, 65.000],
  ["M7", 502.200, 85.000],
  ["M7", 502.200, 105.000],
  ["M7", 502.200, 125.000],
  ["M7", 502.200, 145.000],
  ["M7", 513.000, 5.000],
  ["M7", 513.000, 25.000],
  ["M7", 513.000, 45.000],
  ["M7", 513.000, 65.000],
  ["M7", 513.000, 85.000],
  ["M7", 513.000, 105.000],
  ["M7", 513.000, 125.000],
  ["M7", 513.000, 145.000],
  ["M7", 523.800, 5.000],
  ["M7", 523.800, 25.000],
  ["M7", 523.800, 45.000],
  ["M7", 523.800, 65.000],
  ["M7", 523.800, 85.000],
  ["M7", 523.800, 105.000],
  ["M7", 523.800, 125.000],
  ["M7", 523.800, 145.000],
  ["M7", 534.600, 5.000],
  ["M7", 534.600, 25.000],
  ["M7", 534.600, 45.000],
  ["M7", 534.600, 65.000],
  ["M7", 534.600, 85.000],
  ["M7", 534.600, 105.000],
  ["M7", 534.600, 125.000],
  ["M7", 534.600, 145.000],
  ["M7", 545.400, 5.000],
  ["M7", 545.400, 25.000],
  ["M7", 545.400, 45.000],
  ["M7", 545.400, 65.000],
  ["M7", 545.400, 85.000],
  ["M7", 545.400, 105.000],
  ["M7", 545.400, 125.000],
  ["M7", 545.400, 145.000],
  ["M7", 556.200, 5.000],
  ["M7", 556.200, 25.000],
  ["M7", 556.200, 45.000],
  ["M7", 556.200, 65.000],
  ["M7", 556.200, 85.000],
  ["M7", 556.200, 105.000],
  ["M7", 556.200, 125.000],
  ["M7", 556.200, 145.000],
  ["M7", 567.000, 5.000],
  ["M7", 567.000, 25.000],
  ["M7", 567.000, 45.000],
  ["M7", 567.000, 65.000],
  ["M7", 567.000, 85.000],
  ["M7", 567.000, 105.000],
  ["M7", 567.000, 125.000],
  ["M7", 567.000, 145.000],
  ["M7", 577.800, 5.000],
  ["M7", 577.800, 25.000],
  ["M7", 577.800, 45.000],
  ["M7", 577.800, 65.000],
  ["M7", 577.800, 85.000],
  ["M7", 577.800, 105.000],
  ["M7", 577.800, 125.000],
  ["M7", 577.800, 145.000],
  ["M7", 588.600, 5.000],
  ["M7", 588.600, 25.000],
  ["M7", 588.600, 45.000],
  ["M7", 588.600, 65.000],
  ["M7", 588.600, 85.000],
  ["M7", 588.600, 105.000],
  ["M7", 588.600, 125.000],
  ["M7", 588.600, 145.000],
  ["M7", 599.400, 5.000],
  ["M7", 599.400, 25.000],
  ["M7", 599.400, 45.000],
  ["M7", 599.400, 65.000],
  ["M7", 599.400, 85.000],
  ["M7", 599.400, 105.000],
  ["M7", 599.400, 125.000],
  ["M7", 599.400, 145.000],
  ["M7", 610.200, 5.000],
  ["M7", 610.200, 25.000],
  ["M7", 610.200, 45.000],
  ["M7", 610.200, 65.000],
  ["M7", 610.200, 85.000],
  ["M7", 610.200, 105.000],
  ["M7", 610.200, 125.000],
  ["M7", 610.200, 145.000],
  ["M7", 621.000, 5.000],
  ["M7", 621.000, 25.000],
  ["M7", 621.000, 45.000],
  ["M7", 621.000, 65.000],
  ["M7", 621.000, 85.000],
  ["M7", 621.000, 105.000],
  ["M7", 621.000, 125.000],
  ["M7", 621.000, 145.000],
  ["M7", 631.800, 5.000],
  ["M7", 631.800, 25.000],
  ["M7", 631.800, 45.000],
  ["M7", 631.800, 65.000],
  ["M7", 631.800, 85.000],
  ["M7", 631.800, 105.000],
  ["M7", 631.800, 125.000],
  ["M7", 631.800, 145.000],
  ["M7", 642.600, 5.000],
  ["M7", 642.600, 25.000],
  ["M7", 642.600, 45.000],
  ["M7", 642.600, 65.000],
  ["M7", 642.600, 85.000],
  ["M7", 642.600, 105.000],
  ["M7", 642.600, 125.000],
  ["M7", 642.600, 145.000],
  ["M7", 653.400, 5.000],
  ["M7", 653.400, 25.000],
  ["M7", 653.400, 45.000],
  ["M7", 653.400, 65.000],
  ["M7", 653.400, 85.000],
  ["M7", 653.400, 105.000],
  ["M7", 653.400, 125.000],
  ["M7", 653.400, 145.000],
  ["M7", 664.200, 5.000],
  ["M7", 664.200, 25.000],
  ["M7", 664.200, 45.000],
  ["M7", 664.200, 65.000],
  ["M7", 664.200, 85.000],
  ["M7", 664.200, 105.000],
  ["M7", 664.200, 125.000],
  ["M7", 664.200, 145.000],
  ["M7", 675.000, 5.000],
  ["M7", 675.000, 25.000],
  ["M7", 675.000, 45.000],
  ["M7", 675.000, 65.000],
  ["M7", 675.000, 85.000],
  ["M7", 675.000, 105.000],
  ["M7", 675.000, 125.000],
  ["M7", 675.000, 145.000],
  ["M7", 685.800, 5.000],
  ["M7", 685.800, 25.000],
  ["M7", 685.800, 45.000],
  ["M7", 685.800, 65.000],
  ["M7", 685.800, 85.000],
  ["M7", 685.800, 105.000],
  ["M7", 685.800, 125.000],
  ["M7", 685.800, 145.000],
  ["M7", 696.600, 5.000],
  ["M7", 696.600, 25.000],
  ["M7", 696.600, 45.000],
  ["M7", 696.600, 65.000],
  ["M7", 696.600, 85.000],
  ["M7", 696.600, 105.000],
  ["M7", 696.600, 125.000],
  ["M7", 696.600, 145.000],
  ["M7", 707.400, 5.000],
  ["M7", 707.400, 25.000],
  ["M7", 707.400, 45.000],
  ["M7", 707.400, 65.000],
  ["M7", 707.400, 85.000],
  ["M7", 707.400, 105.000],
  ["M7", 707.400, 125.000],
  ["M7", 707.400, 145.000],
  ["M7", 718.200, 5.000],
  ["M7", 718.200, 25.000],
  ["M7", 718.200, 45.000],
  ["M7", 718.200, 65.000],
  ["M7", 718.200, 85.000],
  ["M7", 718.200, 105.000],
  ["M7", 718.200, 125.000],
  ["M7", 718.200, 145.000],
  ["M7", 729.000, 5.000],
  ["M7", 729.000, 25.000],
  ["M7", 729.000, 45.000],
  ["M7", 729.000, 65.000],
  ["M7", 729.000, 85.000],
  ["M7", 729.000, 105.000],
  ["M7", 729.000, 125.000],
  ["M7", 729.000, 145.000],
  ["M7", 739.800, 5.000],
  ["M7", 739.800, 25.000],
  ["M7", 739.800, 45.000],
  ["M7", 739.800, 65.000],
  ["M7", 739.800, 85.000],
  ["M7", 739.800, 105.000],
  ["M7", 739.800, 125.000],
  ["M7", 739.800, 145.000]
]
sources.VSS = [
  ["M7", 6.072, 15.000],
  ["M7", 6.072, 35.000],
  ["M7", 6.072, 55.000],
  ["M7", 6.072, 75.000],
  ["M7", 6.072, 95.000],
  ["M7", 6.072, 115.000],
  ["M7", 6.072, 135.000],
  ["M7", 16.872, 15.000],
  ["M7", 16.872, 35.000],
  ["M7", 16.872, 55.000],
  ["M7", 16.872, 75.000],
  ["M7", 16.872, 95.000],
  ["M7", 16.872, 115.000],
  ["M7", 16.872, 135.000],
  ["M7", 27.672, 15.000],
  ["M7", 27.672, 35.000],
  ["M7", 27.672, 55.000],
  ["M7", 27.672, 75.000],
  ["M7", 27.672, 95.000],
  ["M7", 27.672, 115.000],
  ["M7", 27.672, 135.000],
  ["M7", 38.472, 15.000],
  ["M7", 38.472, 35.000],
  ["M7", 38.472, 55.000],
  ["M7", 38.472, 75.000],
  ["M7", 38.472, 95.000],
  ["M7", 38.472, 115.000],
  ["M7", 38.472, 135.000],
  ["M7", 49.272, 15.000],
  ["M7", 49.272, 35.000],
  ["M7", 49.272, 55.000],
  ["M7", 49.272, 75.000],
  ["M7", 49.272, 95.000],
  ["M7", 49.272, 115.000],
  ["M7", 49.272, 135.000],
  ["M7", 60.072, 15.000],
  ["M7", 60.072, 35.000],
  ["M7", 60.072, 55.000],
  ["M7", 60.072, 75.000],
  ["M7", 60.072, 95.000],
  ["M7", 60.072, 115.000],
  ["M7", 60.072, 135.000],
  ["M7", 70.872, 15.000],
  ["M7", 70.872, 35.000],
  ["M7", 70.872, 55.000],
  ["M7", 70.872, 75.000],
  ["M7", 70.872, 95.000],
  ["M7", 70.872, 115.000],
  ["M7", 70.872, 135.000],
  ["M7", 81.672, 15.000],
  ["M7", 81.672, 35.000],
  ["M7", 81.672, 55.000],
  ["M7", 81.672, 75.000],
  ["M7", 81.672, 95.000],
  ["M7", 81.672, 115.000],
  ["M7", 81.672, 135.000],
  ["M7", 92.472, 15.000],
  ["M7", 92.472, 35.000],
  ["M7", 92.472, 55.000],
  ["M7", 92.472, 75.000],
  ["M7", 92.472, 95.000],
  ["M7", 92.472, 115.000],
  ["M7", 92.472, 135.000],
  ["M7", 103.272, 15.000],
  ["M7", 103.272, 35.000],
  ["M7", 103.272, 55.000],
  ["M7", 103.272, 75.000],
  ["M7", 103.272, 95.000],
  ["M7", 103.272, 115.000],
  ["M7", 103.272, 135.000],
  ["M7", 114.072, 15.000],
  ["M7", 114.072, 35.000],
  ["M7", 114.072, 55.000],
  ["M7", 114.072, 75.000],
  ["M7", 114.072, 95.000],
  ["M7", 114.072, 115.000],
  ["M7", 114.072, 135.000],
  ["M7", 124.872, 15.000],
  ["M7", 124.872, 35.000],
  ["M7", 124.872, 55.000],
  ["M7", 124.872, 75.000],
  ["M7", 124.872, 95.000],
  ["M7", 124.872, 115.000],
  ["M7", 124.872, 135.000],
  ["M7", 135.672, 15.000],
  ["M7", 135.672, 35.000],
  ["M7", 135.672, 55.000],
  ["M7", 135.672, 75.000],
  ["M7", 135.672, 95.000],
  ["M7", 135.672, 115.000],
  ["M7", 135.672, 135.000],
  ["M7", 146.472, 15.000],
  ["M7", 146.472, 35.000],
  ["M7", 146.472, 55.000],
  ["M7", 146.472, 75.000],
  ["M7", 146.472, 95.000],
  ["M7", 146.472, 115.000],
  ["M7", 146.472, 135.000],
  ["M7", 157.272, 15.000],
  ["M7", 157.272, 35.000],
  ["M7", 157.272, 55.000],
  ["M7", 157.272, 75.000],
  ["M7", 157.272, 95.000],
  ["M7", 157.272, 115.000],
  ["M7", 157.272, 135.000],
  ["M7", 168.072, 15.000],
  ["M7", 168.072, 35.000],
  ["M7", 168.072, 55.000],
  ["M7", 168.072, 75.000],
  ["M7", 168.072, 95.000],
  ["M7", 168.072, 115.000],
  ["M7", 168.072, 135.000],
  ["M7", 178.872, 15.000],
  ["M7", 178.872, 35.000],
  ["M7", 178.872, 55.000],
  ["M7", 178.872, 75.000],
  ["M7", 178.872, 95.000],
  ["M7", 178.872, 115.000],
  ["M7", 178.872, 135.000],
  ["M7", 189.672, 15.000],
  ["M7", 189.672, 35.000],
  ["M7", 189.672, 55.000],
  ["M7", 189.672, 75.000],
  ["M7", 189.672, 95.000],
  ["M7", 189.672, 115.000],
  ["M7", 189.672, 135.000],
  ["M7", 200.472, 15.000],
  ["M7", 200.472, 35.000],
  ["M7", 200.472, 55.000],
  ["M7", 200.472, 75.000],
  ["M7", 200.472, 95.000],
  ["M7", 200.472, 115.000],
  ["M7", 200.472, 135.000],
  ["M7", 211.272, 15.000],
  ["M7", 211.272, 35.000],
  ["M7", 211.272, 55.000],
  ["M7", 211.272, 75.000],
  ["M7", 211.272, 95.000],
  ["M7", 211.272, 115.000],
  ["M7", 211.272, 135.000],
  ["M7", 222.072, 15.000],
  ["M7", 222.072, 35.000],
  ["M7", 222.072, 55.000],
  ["M7", 222.072, 75.000],
  ["M7", 222.072, 95.000],
  ["M7", 222.072, 115.000],
  ["M7", 222.072, 135.000],
  ["M7", 232.872, 15.000],
  ["M7", 232.872, 35.000],
  ["M7", 232.872, 55.000],
  ["M7", 232.872, 75.000],
  ["M7", 232.872, 95.000],
  ["M7", 232.872, 115.000],
  ["M7", 232.872, 135.000],
  ["M7", 243.672, 15.000],
  ["M7", 243.672, 35.000],
  ["M7", 243.672, 55.000],
  ["M7", 243.672, 75.000],
  ["M7", 243.672, 95.000],
  ["M7", 243.672, 115.000],
  ["M7", 243.672, 135.000],
  ["M7", 254.472, 15.000],
  ["M7", 254.472, 35.000],
  ["M7", 254.472, 55.000],
  ["M7", 254.472, 75.000],
  ["M7", 254.472, 95.000],
  ["M7", 254.472, 115.000],
  ["M7", 254.472, 135.000],
  ["M7", 265.272, 15.000],
  ["M7", 265.272, 35.000],
  ["M7", 265.272, 55.000],
  ["M7", 265.272, 75.000],
  ["M7", 265.272, 95.000],
  ["M7", 265.272, 115.000],
  ["M7", 265.272, 135.000],
  ["M7", 276.072, 15.000],
  ["M7", 276.072, 35.000],
  ["M7", 276.072, 55.000],
  ["M7", 276.072, 75.000],
  ["M7", 276.072, 95.000],
  ["M7", 276.072, 115.000],
  ["M7", 276.072, 135.000],
  ["M7", 286.872, 15.000],
  ["M7", 286.872, 35.000],
  ["M7", 286.872, 55.000],
  ["M7", 286.872, 75.000],
  ["M7", 286.872, 95.000],
  ["M7", 286.872, 115.000],
  ["M7", 286.872, 135.000],
  ["M7", 297.672, 15.000],
  ["M7", 297.672, 35.000],
  ["M7", 297.672, 55.000],
  ["M7", 297.672, 75.000],
  ["M7", 297.672, 95.000],
  ["M7", 297.672, 115.000],
  ["M7", 297.672, 135.000],
  ["M7", 308.472, 15.000],
  ["M7", 308.472, 35.000],
  ["M7", 308.472, 55.000],
  ["M7", 308.472, 75.000],
  ["M7", 308.472, 95.000],
  ["M7", 308.472, 115.000],
  ["M7", 308.472, 135.000],
  ["M7", 319.272, 15.000],
  ["M7", 319.272, 35.000],
  ["M7", 319.272, 55.000],
  ["M7", 319.272, 75.000],
  ["M7", 319.272, 95.000],
  ["M7", 319.272, 115.000],
  ["M7", 319.272, 135.000],
  ["M7", 330.072, 15.000],
  ["M7", 330.072, 35.000],
  ["M7", 330.072, 55.000],
  ["M7", 330.072, 75.000],
  ["M7", 330.072, 95.000],
  ["M7", 330.072, 115.000],
  ["M7", 330.072, 135.000],
  ["M7", 340.872, 15.000],
  ["M7", 340.872, 35.000],
  ["M7", 340.872, 55.000],
  ["M7", 340.872, 75.000],
  ["M7", 340.872, 95.000],
  ["M7", 340.872, 115.000],
  ["M7", 340.872, 135.000],
  ["M7", 351.672, 15.000],
  ["M7", 351.672, 35.000],
  ["M7", 351.672, 55.000],
  ["M7", 351.672, 75.000],
  ["M7", 351.672, 95.000],
  ["M7", 351.672, 115.000],
  ["M7", 351.672, 135.000],
  ["M7", 362.472, 15.000],
  ["M7", 362.472, 35.000],
  ["M7", 362.472, 55.000],
  ["M7", 362.472, 75.000],
  ["M7", 362.472, 95.000],
  ["M7", 362.472, 115.000],
  ["M7", 362.472, 135.000],
  ["M7", 373.272, 15.000],
  ["M7", 373.272, 35.000],
  ["M7", 373.272, 55.000],
  ["M7", 373.272, 75.000],
  ["M7", 373.272, 95.000],
  ["M7", 373.272, 115.000],
  ["M7", 373.272, 135.000],
  ["M7", 384.072, 15.000],
  ["M7", 384.072, 35.000],
  ["M7", 384.072, 55.000],
  ["M7", 384.072, 75.000],
  ["M7", 384.072, 95.000],
  ["M7", 384.072, 115.000],
  ["M7", 384.072, 135.000],
  ["M7", 394.872, 15.000],
  ["M7", 394.872, 35.000],
  ["M7", 394.872, 55.000],
  ["M7", 394.872, 75.000],
  ["M7", 394.872, 95.000],
  ["M7", 394.872, 115.000],
  ["M7", 394.872, 135.000],
  ["M7", 405.672, 15.000],
  ["M7", 405.672, 35.000],
  ["M7", 405.672, 55.000],
  ["M7", 405.672, 75.000],
  ["M7", 405.672, 95.000],
  ["M7", 405.672, 115.000],
  ["M7", 405.672, 135.000],
  ["M7", 416.472, 15.000],
  ["M7", 416.472, 35.000],
  ["M7", 416.472, 55.000],
  ["M7", 416.472, 75.000],
  ["M7", 416.472, 95.000],
  ["M7", 416.472, 115.000],
  ["M7", 416.472, 135.000],
  ["M7", 427.272, 15.000],
  ["M7", 427.272, 35.000],
  ["M7", 427.272, 55.000],
  ["M7", 427.272, 75.000],
  ["M7", 427.272, 95.000],
  ["M7", 427.272, 115.000],
  ["M7", 427.272, 135.000],
  ["M7", 438.072, 15.000],
  ["M7", 438.072, 35.000],
  ["M7", 438.072, 55.000],
  ["M7", 438.072, 75.000],
  ["M7", 438.072, 95.000],
  ["M7", 438.072, 115.000],
  ["M7", 438.072, 135.000],
  ["M7", 448.872, 15.000],
  ["M7", 448.872, 35.000],
  ["M7", 448.872, 55.000],
  ["M7", 448.872, 75.000],
  ["M7", 448.872, 95.000],
  ["M7", 448.872, 115.000],
  ["M7", 448.872, 135.000],
  ["M7", 459.672, 15.000],
  ["M7", 459.672, 35.000],
  ["M7", 459.672, 55.000],
  ["M7", 459.672, 75.000],
  ["M7", 459.672, 95.000],
  ["M7", 459.672, 115.000],
  ["M7", 459.672, 135.000],
  ["M7", 470.472, 15.000],
  ["M7", 470.472, 35.000],
  ["M7", 470.472, 55.000],
  ["M7", 470.472, 75.000],
  ["M7", 470.472, 95.000],
  ["M7", 470.472, 115.000],
  ["M7", 470.472, 135.000],
  ["M7", 481.272, 15.000],
  ["M7", 481.272, 35.000],
  ["M7", 481.272, 55.000],
  ["M7", 481.272, 75.000],
  ["M7", 481.272, 95.000],
  ["M7", 481.272, 115.000],
  ["M7", 481.272, 135.000],
  ["M7", 492.072, 15.000],
  ["M7", 492.072, 35.000],
  ["M7", 492.072, 55.000],
  ["M7", 492.072, 75.000],
  ["M7", 492.072, 95.000],
  ["M7", 492.072, 115.000],
  ["M7", 492.072, 135.000],
  ["M7", 502.872, 15.000],
  ["M7", 502.872, 35.000],
  ["M7", 502.872, 55.000],
  ["M7", 502.872, 75.000],
  ["M7", 502.872, 95.000],
  ["M7", 502.872, 115.000],
  ["M7", 502.872, 135.000],
  ["M7", 513.672, 15.000],
  ["M7", 513.672, 35.000],
  ["M7", 513.672, 55.000],
  ["M7", 513.672, 75.000],
  ["M7", 513.672, 95.000],
  ["M7", 513.672, 115.000],
  ["M7", 513.672, 135.000],
  ["M7", 524.472, 15.000],
  ["M7", 524.472, 35.000],
  ["M7", 524.472, 55.000],
  ["M7", 524.472, 75.000],
  ["M7", 524.472, 95.000],
  ["M7", 524.472, 115.000],
  ["M7", 524.472, 135.000],
  ["M7", 535.272, 15.000],
  ["M7", 535.272, 35.000],
  ["M7", 535.272, 55.000],
  ["M7", 535.272, 75.000],
  ["M7", 535.272, 95.000],
  ["M7", 535.272, 115.000],
  ["M7", 535.272, 135.000],
  ["M7", 546.072, 15.000],
  ["M7", 546.072, 35.000],
  ["M7", 546.072, 55.000],
  ["M7", 546.072, 75.000],
  ["M7", 546.072, 95.000],
  ["M7", 546.072, 115.000],
  ["M7", 546.072, 135.000],
  ["M7", 556.872, 15.000],
  ["M7", 556.872, 35.000],
  ["M7", 556.872, 55.000],
  ["M7", 556.872, 75.000],
  ["M7", 556.872, 95.000],
  ["M7", 556.872, 115.000],
  ["M7", 556.872, 135.000],
  ["M7", 567.672, 15.000],
  ["M7", 567.672, 35.000],
  ["M7", 567.672, 55.000],
  ["M7", 567.672, 75.000],
  ["M7", 567.672, 95.000],
  ["M7", 567.672, 115.000],
  ["M7", 567.672, 135.000],
  ["M7", 578.472, 15.000],
  ["M7", 578.472, 35.000],
  ["M7", 578.472, 55.000],
  ["M7", 578.472, 75.000],
  ["M7", 578.472, 95.000],
  ["M7", 578.472, 115.000],
  ["M7", 578.472, 135.000],
  ["M7", 589.272, 15.000],
  ["M7", 589.272, 35.000],
  ["M7", 589.272, 55.000],
  ["M7", 589.272, 75.000],
  ["M7", 589.272, 95.000],
  ["M7", 589.272, 115.000],
  ["M7", 589.272, 135.000],
  ["M7", 600.072, 15.000],
  ["M7", 600.072, 35.000],
  ["M7", 600.072, 55.000],
  ["M7", 600.072, 75.000],
  ["M7", 600.072, 95.000],
  ["M7", 600.072, 115.000],
  ["M7", 600.072, 135.000],
  ["M7", 610.872, 15.000],
  ["M7", 610.872, 35.000],
  ["M7", 610.872, 55.000],
  ["M7", 610.872, 75.000],
  ["M7", 610.872, 95.000],
  ["M7", 610.872, 115.000],
  ["M7", 610.872, 135.000],
  ["M7", 621.672, 15.000],
  ["M7", 621.672, 35.000],
  ["M7", 621.672, 55.000],
  ["M7", 621.672, 75.000],
  ["M7", 621.672, 95.000],
  ["M7", 621.672, 115.000],
  ["M7", 621.672, 135.000],
  ["M7", 632.472, 15.000],
  ["M7", 632.472, 35.000],
  ["M7", 632.472, 55.000],
  ["M7", 632.472, 75.000],
  ["M7", 632.472, 95.000],
  ["M7", 632.472, 115.000],
  ["M7", 632.472, 135.000],
  ["M7", 643.272, 15.000],
  ["M7", 643.272, 35.000],
  ["M7", 643.272, 55.000],
  ["M7", 643.272, 75.000],
  ["M7", 643.272, 95.000],
  ["M7", 643.272, 115.000],
  ["M7", 643.272, 135.000],
  ["M7", 654.072, 15.000],
  ["M7", 654.072, 35.000],
  ["M7", 654.072, 55.000],
  ["M7", 654.072, 75.000],
  ["M7", 654.072, 95.000],
  ["M7", 654.072, 115.000],
  ["M7", 654.072, 135.000],
  ["M7", 664.872, 15.000],
  ["M7", 664.872, 35.000],
  ["M7", 664.872, 55.000],
  ["M7", 664.872, 75.000],
  ["M7", 664.872, 95.000],
  ["M7", 664.872, 115.000],
  ["M7", 664.872, 135.000],
  ["M7", 675.672, 15.000],
  ["M7", 675.672, 35.000],
  ["M7", 675.672, 55.000],
  ["M7", 675.672, 75.000],
  ["M7", 675.672, 95.000],
  ["M7", 675.672, 115.000],
  ["M7", 675.672, 135.000],
  ["M7", 686.472, 15.000],
  ["M7", 686.472, 35.000],
  ["M7", 686.472, 55.000],
  ["M7", 686.472, 75.000],
  ["M7", 686.472, 95.000],
  ["M7", 686.472, 115.000],
  ["M7", 686.472, 135.000],
  ["M7", 697.272, 15.000],
  ["M7", 697.272, 35.000],
  ["M7", 697.272, 55.000],
  ["M7", 697.272, 75.000],
  ["M7", 697.272, 95.000],
  ["M7", 697.272, 115.000],
  ["M7", 697.272, 135.000],
  ["M7", 708.072, 15.000],
  ["M7", 708.072, 35.000],
  ["M7", 708.072, 55.000],
  ["M7", 708.072, 75.000],
  ["M7", 708.072, 95.000],
  ["M7", 708.072, 115.000],
  ["M7", 708.072, 135.000],
  ["M7", 718.872, 15.000],
  ["M7", 718.872, 35.000],
  ["M7", 718.872, 55.000],
  ["M7", 718.872, 75.000],
  ["M7", 718.872, 95.000],
  ["M7", 718.872, 115.000],
  ["M7", 718.872, 135.000],
  ["M7", 729.672, 15.000],
  ["M7", 729.672, 35.000],
  ["M7", 729.672, 55.000],
  ["M7", 729.672, 75.000],
  ["M7", 729.672, 95.000],
  ["M7", 729.672, 115.000],
  ["M7", 729.672, 135.000],
  ["M7", 740.472, 15.000],
  ["M7", 740.472, 35.000],
  ["M7", 740.472, 55.000],
  ["M7", 740.472, 75.000],
  ["M7", 740.472, 95.000],
  ["M7", 740.472, 115.000],
  ["M7", 740.472, 135.000]
]
