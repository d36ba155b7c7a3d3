Top placement at the slow corner
================================

The top was synthesized with ``lane_tile`` as a black box and placed with
the tile's views written from its placed database (153.036 by 60.48 um).
Timing is at SS with 5% derates, 27 ps of setup uncertainty, ideal clocks,
the tiles by their SS Liberty and the memories by their typical Liberty
with 10% derates.

Synthesis gave 27,406 cells (1,764 buffers and ties, 5,801 flops), 1.7
times the plan's estimate of 16,000 and under the ceiling of 32,000. The
register file is about 6,000 of them.

The die is 1274.832 by 113.67 um, derived from the tile's abstract: eight
tiles at a pitch of 158.112 um with channels of 5.076 um, and a spine of
53 um. Each lane's memories stand upright below its tile with their pins
towards the die's centre.

First placements
----------------

With an earlier tile view (162.5 um wide) and ``scan_en`` and
``test_mode`` on the west edge, placement ended at -60 ps. Repair had built
one chain of buffers along the die for ``scan_en``, which arrived 3.4 ns
after its port. The two test controls moved to the middle of the south
edge beside ``clk_core``, and the functional SDC bounds them at the shift
budget of 4 ns, because they change only between shift and capture.

Global placement at a target density of 0.6 diverged with the lane
regions. It runs at 0.3.

Run on the settled RTL
----------------------

.. code-block:: text

   worst slack max -18.71
   tns max -60.70
   flavor L: 24056 of 30437 cells (79.0%)
   flavor SL: 6381 of 30437 cells (21.0%)

The failing endpoints are the register file's read path and one analysis
register:

.. code-block:: text

   u_register_file/local_rdata[14]$_DFF_P_/D        -18.71 (VIOLATED)
   u_register_file/response_rdata[18]$_SDFF_PP0_/D  -17.85 (VIOLATED)
   u_analysis/bin_word[12]$_DFF_P_/D                 -8.64 (VIOLATED)

The register file's read word is selected from eight lanes spread over the
1.27 mm die in one cycle. The slack is inside the 44 ps that this stage
allows. The fix, if routing makes it worse, is to register each lane's read
word beside its lane before the eight-way select, since the core's access
may take up to 16 cycles and takes 8.

Before this run the tile's ``var_square[1]`` output, which is a constant
because bit 1 of an integer square is always 0, left each lane's copy of
that bit unconstrained. The table updater no longer registers it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - WNS
     - TNS
   * - earlier tile view, test controls on the west edge
     - not recorded
     - -60 ps
     - not recorded
   * - settled RTL
     - 30,437
     - -18.7 ps
     - -60.7 ps

Not run at this stage: clock tree, hold, routing, extraction and IR drop.

.. image:: estimator_placed.png

Tiles and memories are red, flip-flops green, logic blue.
