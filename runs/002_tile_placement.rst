Tile placement at the slow corner
=================================

The tile was taken through the project's floorplan, power grid, slice,
global placement and placement stages three times while the RTL settled.
Timing is reported at SS with 5% derates, 27 ps of setup uncertainty and
ideal clocks.

First run, 40 taps, first RTL
-----------------------------

The die was 169.02 by 66.96 um. Placement ended at 53,156 cells, 62%
utilization, with a worst slack of -102 ps. The worst path ran from a
residual copy through the product select, two carry-save levels and a
ripple of ``AO21``, ``OA211`` and ``MAJ`` cells into the 24-bit
accumulator, 27 levels in all:

.. code-block:: text

   Startpoint: triple_residual_copy[49]$_DFF_P_
   Endpoint: gen_tap[1].u_tap.accumulator[19]$_SDFF_PP0_
   worst slack max -101.95
   tns max -184787.31

The accumulator's carry-propagate add was rebuilt as a prefix adder
(``tile_adder``), with the saturation decided from the carries.

Second run, 40 taps, prefix adder
---------------------------------

The same path was -48 ps. A second limit showed: setup repair had put
buffers in front of scan inputs until one chain link was the worst path
(-68 ps at ``gen_tap[11].product_levels[1]/SI``). ``place.tcl`` now removes
those buffers after repair and repairs slew once more.

Third run, 32 taps
------------------

.. code-block:: text

   worst slack max -25.61
   tns max -1113.87
   Design area 5467 um^2 61% utilization.

The die is 153.04 by 60.48 um, with 40,913 cells, 9.0% of them SLVT, and
four scan chains of 852 to 853 flops. The limit is still the accumulator
loop, from the decision levels of a tap through the product select, two
carry-save levels and the prefix adder into ``accumulator[22]``. The slack
is inside the 44 ps (5% of the period) that this stage allows.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS
     - Cells placed
     - WNS
     - TNS
   * - 1
     - 40
     - 53,156
     - -102 ps
     - -184.8 ns
   * - 2
     - 40
     - not recorded
     - -48 ps
     - not recorded
   * - 3
     - 32
     - 40,913
     - -25.6 ps
     - -1.1 ns

Not run at this stage: clock tree, hold, routing and extraction.

.. image:: lane_tile_placed.png

The picture shows logic in blue, buffers in light blue, flip-flops in
green, and the 32 slice columns (estimate over accumulator) in orange.
