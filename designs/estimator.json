{
  "top": "estimator",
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
    "rtl/lane_tile.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/capture_memory.sv",
    "rtl/table_memory.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_replay.sv",
    "rtl/table_updater.sv",
    "rtl/lane_unit.sv",
    "rtl/analysis_unit.sv",
    "rtl/register_file.sv",
    "rtl/core_access.sv",
    "rtl/ahb_slave.sv",
    "rtl/estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "estimator_tb",
    "files": [
      "tb/estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb_errors",
      "+test=burst_edges",
      "+test=analysis_flags",
      "+test=all_lanes"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/estimator/config.mk",
    "sdc": [
      "constraints/estimator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pass",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Grangetto, Magli, Martina and Olmo, Optimization and Implementation of the Integer Wavelet Transform for Image Coding, IEEE Transactions on Image Processing, vol. 11, no. 6, 2002"
    ]
  }
}
