Tile first synthesis and the tap count
======================================

The first synthesis of ``lane_tile`` at the planned 40 taps, with the
flow's settings (``make tile-synth``: LVT and SLVT, flops mapped to
``DFFHQN``, empty adder map, ``-noabc``), gave 43,708 cells and
5,604 um2, of which 3,541 were flip-flops and about 2,600 buffers. The plan
estimated 26,000 cells.

.. code-block:: text

   43708  5603.94 cells
   Chip area for module '\lane_tile': 5603.939640
     of which used for sequential elements: 1032.555600 (18.43%)

With the hierarchy kept, the cells divide as 40 taps of about 557 cells
(term select, the three products, the accumulator and its adder), three
reconstruction sums of about 2,340, the end-of-pass update units of about
830 each, the square of 370 and about 2,260 for the rest. The count falls
slowly with fewer taps, because the update rule leaves fewer cycles for the
end-of-pass step at fewer taps, so more update units are needed (11 at 32
taps against 7 at 40).

``TAPS`` was set to 32, the allowed count nearest 26,000 cells. At 32 taps
the same flow gives 38,590 cells (36,381 without buffers) and 4,953 um2
with 3,411 flip-flops and 36 clock gates. Reaching 26,000 cells would need
about 15 taps, outside the range of 32 to 48 that the requirements allow,
so the tile stays about 48% over the estimate. The locked ceiling of
52,000 cells is met.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Without buffers
     - Cell area
     - Flip-flops
   * - 40 (first RTL)
     - 43,708
     - about 41,100
     - 5,604 um2
     - 3,541
   * - 40 (RTL with the prefix adder)
     - 44,097
     - 41,445
     - 5,663 um2
     - 3,696
   * - 32 (settled)
     - 38,590
     - 36,381
     - 4,953 um2
     - 3,411

Not tried: the stock full-adder map, which gave 14% fewer cells on an
earlier RTL but whose timing was not measured.
