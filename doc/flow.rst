Lane tile flow
==============

The lane tile is synthesized by OpenROAD-flow-scripts (ORFS) and then built
by the project's own OpenROAD stages. Each stage reads the database of the
one before and saves its own under ``build/lane_tile/``. A stage is run
again only when the checksum of one of its inputs (scripts, constraints,
the previous database and the make variables that it reads) has changed.
The thread count of every tool is the make variable ``THREADS`` (4 unless
given). The top's stages take ``TOP_THREADS`` (``THREADS`` unless given),
so that the top can take more threads once the tile is routed. Routing and
the last repair keep the thread count in their checksums, since the
router's result depends on it.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Stage
     - Scripts
     - Output
     - Work
   * - synthesis
     - ``flow/lane_tile/config.mk``
     - ``synth.v``
     - Yosys at the slow corner with LVT and SLVT cells, flops mapped to
       LVT ``DFFHQN``, the explicit ``ICGx1`` instances kept
   * - floorplan
     - ``floorplan.tcl``, ``scan_swap.tcl``, ``pin_order.tcl``
     - ``floorplan.odb``
     - ``DFFHQN`` replaced by ``SDFH`` of the same drive, outline, rows,
       tracks, tie cells, tap cells, pins, signal layers M2 to M6
   * - power grid
     - ``pdn.tcl``
     - ``pdn.odb``
     - rails, straps and supply pins
   * - slice
     - ``slice.tcl``
     - ``sliced.odb``, ``slice_sites.tsv``
     - estimate and accumulator flops placed and fixed in columns
   * - global placement
     - ``global_place.tcl``, ``flow/common/scan_stitch.tcl``,
       ``flow/common/spare_cells.tcl``
     - ``global.odb``
     - timing- and routability-driven placement, scan chains stitched by
       location, spare cells on a grid (floorplan manual, Spare cells)
   * - placement
     - ``place.tcl``
     - ``placed.odb``, ``reports/``
     - port buffers, electrical repair, legalization, setup repair,
       reports at SS
   * - clock tree
     - ``cts.tcl``, ``stage_reports.tcl``
     - ``cts.odb``, ``reports/cts_*``
     - clock tree for ``clk_core``, each clock gate moved onto the
       register tree, buffers ahead of early clock gates, SDC read again
       with the tree built,
       setup and hold repair at SS and FF, detailed placement, slice sites
       checked
   * - routing
     - ``route.tcl``, ``stage_reports.tcl``
     - ``grouted.odb``, ``routed.odb``, ``reports/route_*``
     - global route on M2 to M6 (stops on overflow), setup and hold
       repair on the global route's parasitics, antenna check, detailed
       route (stops on violations), filler cells
   * - last repair
     - ``eco.tcl``, ``eco_swaps.tcl``, ``flow/common/extract.tcl``,
       ``flow/common/eco_route.tcl``, ``flow/common/eco_route_finish.tcl``
     - ``routed.spef``, ``eco_changed.odb``, ``eco_kept.tcl``,
       ``eco_routed.odb``, ``eco.odb``, ``reports/eco_*``
     - routed tile extracted in a session of its own, dead cells other
       than spares removed, input port buffers restored, setup and hold
       repaired on the extracted parasitics (margins 8 and 8 ps, hold with
       the LVT delay cells), new and resized cells legalized, only the nets
       that the repair touched routed again, filler cells, extracted again,
       setup repaired by LVT to SLVT swaps that keep every wire
   * - final
     - ``flow/common/final.tcl``, ``flow/common/gds.mk``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``
     - supplies connected, spare cells checked, netlist without physical
       cells, extracted parasitics, GDS streamed by KLayout with the kit's
       cell layouts
   * - views
     - ``views.tcl``
     - ``views/lane_tile.lef``, ``lane_tile_ss.lib``, ``lane_tile_ff.lib``,
       ``lane_tile_tt.lib``
     - abstract and timing models for the top from the final database and
       its parasitics, with the built clock tree, one corner a session

Synthesis runs at ``CORNER = WC`` with ``ASAP7_USE_VT = LVT SLVT``. The
flops come from the LVT library. ``DFFHQx4`` has no scan equivalent, and
Yosys maps every flop to it unless it is excluded. It is excluded on make's
command line, because the platform's configuration overwrites
``DONT_USE_CELLS``. The stock full-adder map is off (``ADDER_MAP_FILE``
empty and ``SYNTH_ARGS = -noabc``), so the flow's own ABC pass maps the
adders.

The tree builder splits the branch of the clock gates from that of the
ungated registers at the clock port, and leaves the gated registers about
11 ps early at SS. Paths from ungated registers into the accumulators then
get no reconvergence credit for about 240 ps of clock, which 5% OCV makes
worth about 23 ps. The clock tree stage therefore moves each gate's
``CLK`` onto the register tree: from the leaf buffer of the register
nearest the gate, it walks up the tree towards the port and takes the
deepest net whose driver's arrival leaves the gated registers no later
than 15 ps after the mean of the ungated ones, counting the gate and its
own branch. The gate tree's buffers that then drive nothing are removed.
It then measures the mean clock arrival behind every clock gate and puts a
``BUFx4`` ahead of each gate whose registers arrive less than 15 ps after
the mean of the ungated registers, until none does (``runs/014``).

The last repair stage works on the extracted parasitics of the routed
tile and keeps every wire that its repair does not touch
(``flow/common/eco_route.tcl``, shared with the top and with metal-only
changes). A net whose pins changed, moved or are new loses its wire and is
routed along the guide of the incremental global route. The repair's
session saves the change (``eco_changed.odb``) with a signature of every
kept wire (``eco_kept.tcl``), and the route runs in a session of its own
(``eco_route_finish.tcl``). There every kept net is held: it is made a
special net whose shapes, read from its wire, are special wires, which the
detailed router takes as fixed shapes of that net and neither rips up nor
reroutes. This is the metal-only method that sign-off's help describes.
The held nets' guides are taken off, since a special net's guide stops the
router (``DRT-0218``), and each held wire is copied first, since the
router's writer deletes a special net's ordinary wire. After the router's
passes every held net gets its wire and guide back and is an ordinary net
again. A violation that a held net takes part in (a new cell's pin under a
kept wire) cannot be repaired while it is held, so the held nets named in
the router's violations lose their wires and a next round, in a new
session on that result, routes them. The router does not count every rule
against a held net's shapes: on the tile of ``runs/025`` it ended with
none, and sign-off's routing check found 80 corner spacings, 8 end-of-line
rules and a metal spacing between kept and routed nets. So once a round
ends clean, the router's checker (``drt::check_drc``) looks at the result
in a session of its own, with every wire ordinary. Each finding between
two nets of which one was routed takes the wires off both, so that the
next round routes the two together and the router sees every rule between
them; the net of a short or a minimum area on one net loses its wire. On
the saved change of the tile of ``runs/026`` the findings with a routed
net went 89, 54, 30, 13, 16, 3 and 0 in seven checks (``runs/027``). Two other
ways were tried there and did not converge: leaving the kept net and its
neighbours within 0.3 um ordinary with their wires (``runs/026``; the
router took them up and counted no corner spacing against the held nets
beside them, and five findings were left after ten rounds), and keeping
the kept net held with an obstruction over the finding (the router's
rounds ended with violations against the obstructions). Up to ten rounds of eight passes run, each session started by
``scripts/eco_route_sessions.sh`` after the one before has ended (a
session that started the next itself stayed in memory beneath it, and the
chain ran the machine out of memory). A pin without access in a round
(``DRT-1231``) takes the wires off its cell's nets and runs the round
again. The log counts the nets routed, the nets released, the kept nets
left ordinary and routed again, and the nets that kept their wires; the
stage stops if a held wire differs from its signature. If findings remain
after the last round, every signal net loses its wire and is routed along
its guide in a new session, as release 1.0 did, and the log says so. In the tile, dead cells are removed
after the change has taken every net's pins, so that a net that loses a
pin with them is routed again; removed before, the tile's clock root kept
its stub to a removed clock buffer's pin, which broke the minimum area of
M1 (``runs/025``).

Four hazards shaped the stage (``runs/022``, ``runs/024``). Extraction
rewrites every wire of the database that it runs on, in its own order and
without the router's patches, so the parasitics of the routed tile come
from a session of their own (``flow/common/extract.tcl``). Run after an
extraction in the same session, the detailed router read every kept net as
new shapes and counted 466,289 violations at 30% of its first pass, the
failure that stopped the attempts of ``runs/012``, ``runs/014`` and
``runs/017``. With the kept nets left as ordinary nets with wires, the
router's repair passes took kept nets up beside a violation and stopped on
their pins (``DRT-1231``), twice at the top in ``runs/023``. With only the
special flag set, the router did not see the kept nets' ordinary wires and
routed over them (2,201 shorts on the tile, ``runs/024``). The flavor
swaps then run in a session of their own (``eco_swaps.tcl``): the routed
tile is extracted once more and the LVT cells of the worst paths are
swapped to their SLVT twins, which have the same footprint and pins, so
that no wire changes (``flow/common/flavor_swap.tcl``). A swap that takes
hold below the lower of its value before and 2 ps is undone.

The timing views are written from a copy of the functional SDC without
``set_driving_cell``, because ``write_timing_model`` folds the port's driver
into every arc. Each corner is written in its own session, since with two
corners loaded both views get the slow clock-to-output.

Early views (``tile-early-views``, into ``build/lane_tile/early_views/``)
are written the same way from the tile after its clock tree, with the
built tree propagated and placement parasitics. They give the top its
outline, pins and the tile's insertion delay, so that the top is placed,
clocked and routed while the tile is routed. The top's last repair, its
reports and its sign-off take the routed views, and the last repair stops
unless the two abstracts are the same file. The top's last repair times
its new nets without wire and every other net with the extraction from
before its route, and its route moves the wires beside the nets that it
changes: in ``runs/027`` it ended at +10.0 ps of hold and the routed top
read -4.86 ps at SS, on a capture port whose neighbour took a hold buffer
and a new route (``runs/028``). So the routed result is extracted again
and hold is repaired on it once more with a margin of 10 ps
(``flow/estimator/eco_hold.tcl``), the nets that it changes routed by the
same wire-keeping stage, before the flavor swaps. The abstract writer obstructs
each occupied layer over the box of its shapes, which grew by 0.108 um with
the tile's last wires in ``runs/015`` (sign-off's macro check failed on
it), so ``views.tcl`` writes every obstruction over the whole outline; the
abstracts of the tile after its tree and of the finished tile of
``runs/014`` were then the same file, and the top of ``runs/016``, placed
on them, passed the macro check. CI's top floorplan, which
needs only the outline and the pins, takes the early views from the placed
tile with an ideal clock (``TILE_EARLY_STAGE=placed``).

.. list-table:: Make targets
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``tile-synth``
     - ``build/lane_tile/synth.v`` and its cell count and area
   * - ``tile-place``
     - ``placed.odb``
   * - ``ci-flow``
     - the tile through global placement, then the constraint, supply and
       floorplan checks below
   * - ``check-floorplan``
     - the floorplan check on ``placed.odb``
   * - ``tile-cts``, ``tile-route``
     - the clock tree and the routed database, with reports at SS, FF and
       TT
   * - ``tile-early-views``
     - the early views for the top's placement, tree and routing
   * - ``tile-final``, ``tile-views``
     - the hand-off files and GDS, and the views for the top

Outline
-------

The outline is sized from the netlist after the scan swap, at 58%
utilization and 2.5:1. With ``A`` the cell area after the swap, the core
area is ``A / 0.58`` and the core width ``sqrt(2.5 A / 0.58)``. The width is
then rounded to ``TAPS`` columns of a whole number of placement sites
(0.054 um), and the height to an even number of rows (0.27 um), a whole
number of rail pitches. The core sits inside the die with margins of
1.35 um at the sides and 0.54 um at the top and bottom, in the same 2.5:1
ratio, so the die keeps the shape of the core.

.. list-table:: Outline at 32 taps
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area after the scan swap
     - 5,201 um2 (3,411 flops, 0.073 um2 more each)
   * - core
     - 150.34 by 59.40 um (87 sites a column, 220 rows)
   * - die
     - 153.04 by 60.48 um, 2.53:1
   * - utilization at the floorplan
     - 58.25% (tap cells excluded)

Slice columns and taps
----------------------

Each tap's 16 estimate bits stand above its 24 accumulator bits in one
column of 40 rows, accumulator bit 0 at the bottom. The 40 rows are centred
in the core. Column ``k`` starts at ``k`` times the column pitch, which is
the core width over ``TAPS`` (4.698 um at 32 taps), plus one offset for all
columns. The offset centres the widest sliced flop in the longest run of
sites that no tap cell covers within those rows. Sliced flops are ``SDFHx1``
or ``SDFHx2``. ``SDF*`` cells are on the don't-use list, so repair never
resizes them. The scripted sites are written to ``slice_sites.tsv``, which
the floorplan check reads.

Tap cells (``TAPCELL_ASAP7_75t_L``, also the end caps) are placed by
``tapcell`` at a distance of a whole number of column pitches, at most 26 um
(5 pitches, 23.49 um at 32 taps). Every tap then lies at the same place
within a column, so one offset clears them all. ``tapcell`` staggers
alternate rows by that distance, so a cell is never further than that
distance from a tap in its own row, or half of it from one in a
neighbouring row, inside the kit's 30 um.

Pins
----

Every signal port is on the south edge on M5, 0.024 by 0.192 um, at one
pitch (a whole number of M5 tracks, 1.104 um at 32 taps) about the middle
of the edge. The groups below run from west to east, each bus from bit 0,
and are listed in ``flow/lane_tile/pin_order.tcl``. The feed port, the clock
and the variance port take the middle. Each side holds 30 pins.

.. list-table::
   :header-rows: 1

   * - Position
     - Ports
   * - west
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``est_write``, ``est_select``, ``est_wdata``
   * - middle
     - ``feed_valid``, ``feed_first``, ``feed_last``, ``feed_symbols``,
       ``clk_core``, ``var_valid``, ``var_sign``, ``var_square``
   * - east
     - ``pass_done``, ``est_rdata``, ``cfg_update``, ``cfg_cursor``,
       ``cfg_shift``, ``scan_out``

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - rails on every row boundary, 0.018 um
   * - M5
     - vertical straps, 0.12 um, VDD and VSS 0.192 um apart, pairs every
       5.4 um
   * - M6
     - horizontal straps, 0.288 um, pairs every 5.4 um, block pins for the
       top

The tile's share of the static drop is 0.5% of the supply, because the
top's grid takes 2.5% of the 3% between the feed points and each cell.

Port budgets
------------

Every tile port is registered inside the tile, and the registers of the
top's lane logic sit below the south edge. The period is shared as 500 ps
outside the tile and 361 ps inside (888 ps less 27 ps of uncertainty less
500 ps). The top's share is the larger one. It holds the launching
register's clock-to-output (about 70 ps for ``SDFHx1`` at SS), the top's
port buffer and its wire from the lane logic, which also has to reach the
memories' pins. Inside, an input needs its port buffer, the wire to the
port register and that register's setup time (about 40 ps), and an output
the clock-to-output of its register and the port buffer.

.. list-table:: Functional mode, ``clk_core`` at 888 ps
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - feed
     - ``feed_*``
     - 500 ps max, 0 min
     -
   * - estimate access and configuration
     - ``est_select``, ``est_write``, ``est_wdata``, ``cfg_*``;
       ``est_rdata``, ``pass_done``
     - 500 ps max, 0 min
     - 500 ps max, 0 min
   * - variance
     - ``var_*``
     -
     - 500 ps max, 0 min
   * - reset
     - ``rst_core_n``
     - 500 ps max, 0 min
     -
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``; ``scan_out``
     - 500 ps max, 0 min
     - 500 ps max, 0 min

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, and
its delay counts from the mean clock arrival at the registers. ``scan_en``
changes only under the 10 ns test clock, never in functional operation, so
its paths are bounded to 4.0 ns, the shift mode's port budget. In
``shift`` mode every port has 4.0 ns against the 10 ns test clock, with
``scan_en`` and ``test_mode`` held at 1.

Scan
----

Every flop is replaced by the ``SDFH`` of the same drive at the floorplan,
with the instance name kept. After global placement the flops are ordered
along a snake over 40 vertical stripes of the core, west to east, and the
order is cut into four chains of equal length (within one flop), chain
``j`` from ``scan_in[j]`` to ``scan_out[j]``. ``SDFH`` has only an inverted
output, so each chain inverts at every stage. The tile has one clock, so
every chain is in the ``clk_core`` domain.

Checks
------

``ci-flow`` fails on any of the following, each printed:

* an STA warning while either mode's SDC is read (a name that matches
  nothing),
* any finding of ``check_setup`` in functional mode after global placement
  (unconstrained endpoints, unclocked registers, missing port delays),
* a macro that is unplaced, outside the core or overlapping another,
* a supply pin that is not on a supply net of its kind, or a supply net
  that fails ``check_power_grid``,
* any finding of the floorplan check.

``check_setup`` is not run in ``shift`` mode, because OpenSTA passes no
clock edge through an ``ICGx1`` whose SE is held at 1.

The floorplan check (``scripts/check_floorplan.tcl``) holds a database to
these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - utilization at the floorplan
     - 58% within 1 point, tap cells excluded
   * - outline
     - 2.5:1 within 2%
   * - signal layers
     - M2 to M6 in the database, every pin on M2 to M6, supply pins on M6
   * - pins
     - every signal port on the south edge, in the written order
   * - slice
     - every flop of ``slice_sites.tsv`` on its site column and within one
       row of its site, at ``SDFHx1`` or ``SDFHx2``
   * - scan
     - no plain flop left, four chains from ``scan_in[j]`` to
       ``scan_out[j]`` through every scan flop but the spares, lengths
       within one, one clock root in each chain

Metal-only ECO
==============

A functional change after release is made on the routed top of the last
release with its spare cells alone, so that only metal and via masks
change. Release 1.2 adds STATUS bit 25 this way. The frozen release's RTL,
benches, vectors and stage scripts stay as they are, and ``make signoff``
still builds that release with the same stage checksums before the change
(``make signoff-1.1`` builds release 1.1 alone).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Stage
     - Scripts
     - Output
     - Work
   * - source
     - ``eco/*.patch``
     - ``build/eco/source/``
     - copy of ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``macros/``
       with the patches applied in name order, and the vectors written
       again by the patched generator
   * - synthesis
     - ``flow/estimator/config.mk``
     - ``build/eco/synth.v``
     - the patched RTL with the release's synthesis settings, in a folder
       of its own; sign-off's reference for the change (``files.synth``)
   * - cones
     - ``flow/eco/cones.py``
     - ``build/eco/patch.tsv``, ``build/eco/cones/``
     - both synthesized netlists cut at every register, clock gate,
       memory and tile; the changed next states found and each mapped
       onto the spare kinds
   * - apply and route
     - ``flow/eco/apply.tcl``, ``flow/eco/place_patch.py``,
       ``flow/common/eco_route.tcl``
     - ``build/eco/eco_routed.odb``, ``build/eco/reports/``
     - the patch's gates put on free spares of the routed top, long nets
       repeated by spare buffers, the changed nets routed by the
       wire-keeping stage with every other wire held
   * - final
     - ``flow/common/final.tcl``, ``flow/common/gds.mk``
     - ``build/eco/final.*``
     - supplies, spare check, netlist, extraction and the GDS with the
       tile's GDS merged, as for the release
   * - reports and checks
     - ``flow/eco/timing.tcl``, ``flow/eco/spares.tcl``,
       ``scripts/gds_layers_diff.py``
     - ``build/eco/reports/``, ``build/eco/checks/``
     - setup and hold at SS and FF in both modes, the spares by kind and
       lane region, the project's own checks, and the layer comparison of
       both releases' GDS at the top and in the tile's cell

Changed registers
-----------------

Both netlists are flattened and every sequential cell, memory and tile is
cut out (``expose -evert``): its outputs become inputs and its inputs
outputs, so that each design is one combinational block whose outputs are
the next states of the registers and the memories' and tile's inputs.
Yosys builds the miter of the two blocks, and ABC's SAT sweep merges the
two sides of every output that it proves equal. Each output left apart is
refuted by a SAT counterexample of its own, so every output is either
proved equal or shown to differ. For STATUS bit 25, 12,345 outputs are
proved equal and 8 differ: the D inputs of bit 25 of each lane's read word
(``lane_read_word[32n+25]``).

Patch
-----

Each changed pin is driven by

    new = (old & ~(old_fn & ~new_fn)) | (new_fn & ~old_fn)

where ``old`` is the net on the pin in the routed database and ``old_fn``
and ``new_fn`` are its functions in the two netlists over the cut's
inputs. Every existing gate is kept, and the patch only adds what the new
function needs. ABC collapses the function to BDDs, which drops every
input it does not depend on, and maps it onto the spare kinds (a Liberty
file cut out of the kit's LVT library at run time). Each pin is mapped on
its own, so that no gate is shared between lanes, with four ABC scripts,
and the mapping with the fewest gates is kept: 13 gates a lane, 104 in all.
The leaves are register outputs (``QN`` of the ``SDFH`` flops) and the old
nets.

A gate may take a spare of another kind, with inputs joined or left on the
group's tie (low):

.. list-table::
   :header-rows: 1

   * - Gate
     - Spares that serve
   * - inverter
     - ``inv``; ``nand2``, ``nor2``, ``aoi21`` or ``oai21`` with all
       inputs joined
   * - ``nand2``
     - ``nand2``; ``aoi21`` with ``B`` low; ``oai21`` with ``A2`` low
   * - ``nor2``
     - ``nor2``; ``aoi21`` with ``A1`` and ``A2`` joined
   * - ``aoi21``, ``oai21``
     - their own kind

The placer (``place_patch.py``) assigns the gates to free spares by
simulated annealing from a greedy start, with a fixed seed. It lowers the
latest arrival at the changed pins under a net delay model fitted to the
placed top (a gate delay, plus terms linear and quadratic in the net's
half-perimeter), and a little of the sum of the net delays. A leaf is taken
from the copy of its net behind buffers nearest to the gate, never behind
a hold delay cell. Where the patch's loads on a net lie more than 80 um
from its driver, the free spare buffer nearest to the middle of the way
takes them, if it shortens both pieces.

Rerouted nets
-------------

The nets that the patch changes are the gates' and buffers' outputs, the
tie nets of the groups whose inputs change, the leaves' nets, which gain
loads, and the old nets of the changed pins, which lose the pin. The
wire-keeping stage routes exactly these (``eco route: ... nets to route``
in ``build/eco/logs/apply.log``), and its check rounds release the kept
neighbours of each finding with a routed net, which are routed again as
well. The bound of the sign-off goal ``nets_rerouted`` is twice the nets
that the patch changes. For release 1.2 the patch changes 232 nets, so the
bound is 464. The stage runs at most 25 check rounds here
(``ECO_ROUTE_ROUNDS``, 10 in the last repairs): after its last round it
routes every net again, which a metal-only change must not do, and the
trial of ``runs/029`` ended its tenth round with one finding left.

Procedure for the next change
-----------------------------

#. Write the RTL change, the bench's checks of it and any model change as
   patches in ``eco/`` (``diff -u --label a/PATH --label b/PATH``), with
   every check of the bench kept.
#. Run ``make eco-source`` and ``signoff run signoff/estimator_eco.toml
   --only design,bench,mutants``, and see the patched bench fail on the
   released RTL.
#. Run ``make eco-patch`` and read ``build/eco/logs/cones.log``: the
   changed next states must be the registers the change is meant to touch.
#. Run ``make eco-final``. ``ECO_ESTIMATE=1`` on ``flow/eco/apply.tcl``
   times the placed patch at SS on placement parasitics before any route.
#. Set the goal ``nets_rerouted`` from the route's count, and run
   ``make signoff-estimator-eco checks-eco eco-gds-layers eco-reports``.
#. Release with ``make release-estimator-eco`` and ``make handoff``.
