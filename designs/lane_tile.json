{
  "top": "lane_tile",
  "files": [
    "rtl/estimator_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_adder.sv",
    "rtl/tile_compressor.sv",
    "rtl/tile_csa_tree.sv",
    "rtl/tile_sum.sv",
    "rtl/tile_square.sv",
    "rtl/tile_tap.sv",
    "rtl/tile_update.sv",
    "rtl/lane_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lane_tile_tb",
    "files": [
      "tb/lane_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=passes",
      "+test=cursors",
      "+test=estport",
      "+test=reset",
      "+test=mixed",
      "+test=saturate"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_tile/config.mk",
    "sdc": [
      "constraints/lane_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Grangetto, Magli, Martina and Olmo, Optimization and Implementation of the Integer Wavelet Transform for Image Coding, IEEE Transactions on Image Processing, vol. 11, no. 6, 2002"
    ]
  }
}
