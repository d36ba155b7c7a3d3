Own checks on bad input
=======================

Each of the project's own checks was run once on a damaged input, made by
a throwaway script in the build folder, to show that it fails. None of
these inputs is kept. The checks passed on the real databases of the same
runs (``runs/002`` and ``runs/003``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Bad input
     - Lines printed
   * - ``scripts/check_floorplan.tcl`` (tile)
     - the floorplan database, before slicing and stitching
     - ``FAIL sliced flop gen_tap\[0\].u_tap.accumulator\[0\]$_SDFF_PP0_ at
       0.000 0.000, scripted 3.024 24.840`` (1,289 failures, chains
       missing too)
   * - same
     - a copy expecting M7 as the top signal layer
     - ``FAIL signal layers M2 to M6, expected M2 to M7``
   * - same
     - two pin groups swapped in the written order
     - ``FAIL port scan_in[0] lies west of scan_en``
   * - ``flow/common/ci_checks.tcl``
     - an SDC with a constraint that matches nothing
     - ``FAIL sdc bad_nothing.sdc: [WARNING STA-0366] port 'no_such_port'
       not found.``
   * - same
     - an SDC without the variance output delays
     - ``FAIL check_setup: Warning: There are 20 output ports missing
       set_output_delay.``
   * - same
     - a database with one supply pin open and an unplaced memory
     - ``FAIL macro stray_ram: not placed``, ``FAIL supply: _37425_/VDD
       unconnected``
   * - ``scripts/check_top_floorplan.tcl``
     - the capture memory of lane 2 turned to R0
     - ``FAIL memory gen_lane\[2\].u_lane/u_capture_memory/u_ram is R0,
       expected MY``
   * - same
     - ``cap5_word[3]`` moved 4.8 um east
     - ``FAIL port cap5_word[4] on the south edge lies before
       cap5_word[3]``
   * - same
     - the tiles of lanes 1 and 2 swapped, top routing layer M8
     - 16 failures, among them ``FAIL channel between lanes 1 and 2 is
       -311.148 um, expected above 0 and at most 10``
