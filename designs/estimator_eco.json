{
  "top": "estimator",
  "files": [
    "build/eco/source/rtl/estimator_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/tile_adder.sv",
    "build/eco/source/rtl/tile_compressor.sv",
    "build/eco/source/rtl/tile_csa_tree.sv",
    "build/eco/source/rtl/tile_sum.sv",
    "build/eco/source/rtl/tile_square.sv",
    "build/eco/source/rtl/tile_tap.sv",
    "build/eco/source/rtl/tile_update.sv",
    "build/eco/source/rtl/lane_tile.sv",
    "build/eco/source/rtl/bit_synchronizer.sv",
    "build/eco/source/rtl/reset_synchronizer.sv",
    "build/eco/source/rtl/capture_memory.sv",
    "build/eco/source/rtl/table_memory.sv",
    "build/eco/source/rtl/lane_capture.sv",
    "build/eco/source/rtl/lane_replay.sv",
    "build/eco/source/rtl/table_updater.sv",
    "build/eco/source/rtl/lane_unit.sv",
    "build/eco/source/rtl/analysis_unit.sv",
    "build/eco/source/rtl/register_file.sv",
    "build/eco/source/rtl/core_access.sv",
    "build/eco/source/rtl/ahb_slave.sv",
    "build/eco/source/rtl/estimator.sv"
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
      "build/eco/source/tb/estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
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
  "model": "build/eco/source/model/lane.py",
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
