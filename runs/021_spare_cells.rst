Spare cells at both levels
==========================

Both levels now get groups of spare cells after global placement
(``flow/common/spare_cells.tcl``, floorplan manual, Spare cells). The tile
was built from synthesis to its GDS with the flow scripts of commit
``c3ec74e`` and signed off. The top was built through placement and its
clock tree only, on early views of the placed tile, as CI's top floorplan
does:

.. code-block:: text

   make tile-final THREADS=3                                   3,826 s
   make ci-top-floorplan THREADS=3
   make top-place top-cts TILE_EARLY_STAGE=placed THREADS=3
   signoff run signoff/lane_tile.toml --only structure,equiv,placement,design -j 3 --out build/signoff/spare_check
   signoff run signoff/lane_tile.toml -j 3 --out build/signoff/spare_full

The tile's stages took 196 s (global placement), 89 s (placement),
151 s (tree), 1,952 s (routing) and 1,418 s (last repair) at three threads.

Placement
---------

.. code-block:: text

   lane_tile  spare cells: 52 groups of 8, 416 cells, pitch 11.564 x 14.850 um
   estimator  spare cells: 54 groups of 8, 432 cells, pitch 47.136 x 24.300 um
   lane_tile  final: spare cells: 52 groups of 8 whole, 0 spares in use

Every spare of the tile stands within 3.2 um of its grid point after
routing, and every spare of the top within 8.7 um after placement. At the
top 232 of the 378 logic spares lie in a lane's region and joined its
group. The distance from every other cell to the nearest spare of each kind
was measured on the finished tile and the placed top:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst, um
     - 99%, um
     - Median, um
   * - tile, ``final.odb``
     - 14.4 (``inv``)
     - 12.3
     - 6.6
   * - top, ``placed.odb``
     - 37.6 (``buf``)
     - 33.8
     - 18.4

What stopped and how it was fixed
---------------------------------

With the spare flop's clock tied low, ``check_setup`` after global
placement gave ``Warning: There are 52 unclocked register/latch pins``,
which fails ``ci-flow`` and the flat timing check. The spare flop's ``CLK``
now joins ``clk_core``, and the tree builder buffers it like any other
register. ``global_connect`` skips a dont_touch cell (ODB-0383), so the
supplies are connected before the flag is set.

The tile's tree stage stopped at its first run with ``Error: cts.tcl, 113
invalid command name "NULL"``: its loop over the buffers took the output
net of the spare ``BUFx2``, which had none. The top's tree stage has
loops of the same kind. Every spare output now drives a net of its own
(``<cell>_out``) with no load.

Three checks counted the spare flops as scan flops off the chains, on the
databases of this run with the scripts of ``ae0fa2d``:

.. code-block:: text

   check_floorplan.tcl, global.odb    FAIL 3411 of 3463 scan flops in chains
   trace_chains.py, tile netlist      FAIL 52 scan flops on no chain, first spare_x0007_y0008_sdfh
   trace_chains.py, top netlist       FAIL 54 scan flops on no chain, first spare_x0025_y0013_sdfh

Both scripts, and ``break_netlist.py``, which picks the flop it damages by
its place in the netlist, now leave out flops named ``spare_x*``. The
changed scripts still fail on a damaged input. With ``SI`` of
``est_select_q[1]`` left open in the placed tile, ``check_floorplan.tcl``
gave ``FAIL 3321 of 3411 scan flops in chains``, and on the netlist from
``break_netlist.py ... si 100`` ``trace_chains.py`` gave ``FAIL chain 0:
broken after 762 flops``.

The final stage's spare check was run in a scratch session on the placed
tile. Every cell and tie net was left dont_touch except the ones damaged,
since odb refuses to destroy or rewire them otherwise (ODB-0362, ODB-0370):

.. code-block:: text

   nor2 of one group removed      spare_x0030_y0023 holds aoi21 buf inv nand2 oai21 sdfh tielo, expected ...
   aoi21 B moved to another tie   spare_x0077_y0038_aoi21/B is on spare_x0088_y0038_tie, not spare_x0077_y0038_tie
   database of runs/019           no spare cells recorded in lane_tile
   nand2 output given a load      spare cells: 52 groups of 8 whole, 1 spares in use

In the last case ``nearest_spare nand2 75 30`` gave
``spare_x0077_y0023_nand2`` before and ``spare_x0077_y0038_nand2`` after.

Sign-off of the tile
--------------------

No ``[[allow]]`` entry was needed. The spares' outputs are no ports, and
``equiv`` compares only the registers and outputs of the synthesized
netlist, so it ignores the spare flops:

.. code-block:: text

   PASS  structure    7 of 7 items passed
           pass constant_output: 0 unlisted constant outputs
           pass undriven: 0 unlisted undriven nets and pins
   PASS  equiv        5 of 5 items passed
           pass registers: 3411 of 3411 registers' next states proved equal to the synthesised netlist
   PASS  placement    4 of 4 items passed
           pass legal: check_placement: clean
   PASS  design       14 of 14 items passed
   SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``make check-slice`` gave ``PASS slice: 1280 sliced flops, 1280 exactly on
site, 0 within one row``, and the tile's scan shift (``run.sh lane_tile``)
``PASS scan shift lane_tile: 4 chains``. ``ci-flow``, ``check-floorplan``,
``ci-top-floorplan`` and the tile's early sign-off on ``global.odb``
passed.

.. list-table:: The finished tile, sign-off figures
   :header-rows: 1

   * - Figure
     - ``runs/019``
     - This run
   * - cells
     - 42,111
     - 42,502 (416 spares)
   * - utilization
     - 63.0%
     - 63.6%
   * - setup at SS
     - +3.7 ps
     - +4.9 ps
   * - hold at FF, TT
     - +6.4 ps, +13.9 ps
     - +6.8 ps, +12.5 ps
   * - clock slew at TT
     - 17.8 ps
     - 17.2 ps (3,463 clock pins)
   * - static drop, VSS
     - 0.41%
     - 0.39%
   * - power at TT
     - 23.7 mW (clock 2.92 mW)
     - 23.9 mW (clock 3.01 mW)

The last repair swapped 78 cells to SLVT, where ``runs/019`` swapped 431,
because routing every net again left the tile at -1.3 ps of setup
instead of -43.2 ps.

Top
---

.. code-block:: text

   placed.odb  31,780 own cells, 432 of them spares
   cts.odb     clk_core: 8 tiles, 16 memories, 43 groups of flops and gates
               worst slack max 1.22, worst slack min 2.30 (ps, SS and FF, on the placed tile's views)

The spare flops outside the lanes' names hang on the branch of the nearest
tile like the common units' registers, and made five groups more than the
38 of ``runs/019``, each with a root buffer of its own. Every spare flop
of both levels is clocked from a ``BUFx12`` leaf after the tree. Flat timing
of the placed top with the finished tile found no unclocked or
unconstrained pin in either mode. Its functional run at SS failed setup by
26.5 ps, as a placed top without its tree's repair does, on no spare.

Not checked
-----------

The top was not routed, repaired or signed off, so its structure, equiv
and placement checks, its scan shift simulation, its four-state run and
``make checks-bad`` did not run with spares. The top's chains were traced
(``trace_chains.py``, 37 chains, no failure). No ECO was made with the
spares.
