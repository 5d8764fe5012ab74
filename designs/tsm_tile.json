{
  "top": "tsm_tile",
  "files": [
    "rtl/lib/tsm_pkg.sv",
    "rtl/tile/tile_schedule_pkg.sv",
    "rtl/lib/tsm_icg.sv",
    "rtl/tile/tile_adder.sv",
    "rtl/tile/tile_booth.sv",
    "rtl/tile/tile_csa_tree.sv",
    "rtl/tile/tile_in.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_mul_tree.sv",
    "rtl/tile/tile_out.sv",
    "rtl/tile/tile_recip.sv",
    "rtl/tile/tile_rf.sv",
    "rtl/tile/tile_seq.sv",
    "rtl/tile/tsm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tsm_tile_tb",
    "files": ["model/tsm_model_pkg.sv", "tb/tile/tsm_tile_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=6",
      "+test=corner +seed=1",
      "+test=gate +seed=2",
      "+test=random +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tsm_tile/config.mk", "sdc": ["constraints/tsm_tile/func.sdc"]},
  "goal": {"figure": "bench_pair_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
