Tile clock tree and routing, first pass
=======================================

The placed tile (``runs/002``, run 3) was taken through the new stages
``flow/lane_tile/cts.tcl`` and ``flow/lane_tile/route.tcl``
(``make tile-cts tile-route THREADS=6``). Reports are written by
``flow/lane_tile/stage_reports.tcl``, one session a corner. This is the
start of the first full pass; sign-off itself was not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS setup TNS
     - FF hold WNS
     - Insertion at SS
     - Spread SS / FF
   * - placement (ideal clock)
     - -25.6 ps
     - -1.1 ns
     - not run
     -
     -
   * - clock tree, placement estimate
     - -52.5 ps
     - -11.4 ns
     - +5.2 ps
     - 234 to 272 ps
     - 38 / 22 ps
   * - global route, estimate
     - -111.2 ps
     - -37.5 ns
     - not run
     -
     -
   * - detailed route, extracted
     - -85.7 ps
     - -14.2 ns
     - +3.2 ps
     - 232 to 271 ps
     - 39 / 22 ps

Global routing had no overflow (M2 51%, M3 40%, M4 31%, M5 5%, M6 14%
used), and detailed routing reached 0 violations in 7 passes (9,523, 1,204,
688, 26, 2, 2, 0). Stage times were 364 s for the tree and repair and
1,343 s for routing, 941 s of it detailed routing. All 1,280 sliced flops
are on their scripted sites. There are no slew, capacitance or fanout
violations at SS.

Causes
------

The tree costs the accumulator paths about 34 ps. The tree builder splits
the clock gates' branch from the register branch right at the
``clk_core`` port, so paths from ungated registers into the accumulators
behind the four ``gen_group`` gates get no reconvergence credit, and 5% OCV
on about 250 ps of insertion on each side costs about 23 ps. The gated
accumulators are also clocked about 11 ps before the registers that feed
them. After the tree 644 of the 672 failing endpoints are accumulator D
pins.

After routing the worst endpoints are ``SE`` pins, on the two-cycle
``scan_en`` paths:

.. code-block:: text

   gen_tap[31].u_tap.estimate_triple[12]$_DFF_P_/SE  1885.31  1970.97  -85.66 (VIOLATED)
   gen_sum[0].u_sum.u_tree.gen_level[6].out_rows[83]$_DFF_P_/SE  1897.92  1971.22  -73.30 (VIOLATED)

The placement stage's ``repair_design`` built ``scan_en`` as a series
chain of 14 ``BUFx24`` buffers, about 1.2 ns from the port to the far
flops. It passed with the placement estimate and fails routed.

Fixes for the next pass: a buffer tree for ``scan_en`` at placement; a
common trunk ahead of the clock gates, or useful skew on the accumulator
gates' branches; timing repair after global routing.

Choices made in these stages: the tree is built with
``-dont_use_dummy_load``, because with the fast corner loaded the tree
builder stopped with CTS-0118 on its dummy cell; no non-default rule on
the tree; fill with ``FILLER`` and ``FILLERxp5`` of both flavours, since
the first routing run stopped at DPL-0050 for want of SLVT fillers; no
decap after routing.
