Floorplan
=========

Estimator top
-------------

The top is a long strip with the eight lane tiles in a row along its north
edge, lane 0 at the west end, and a spine of standard cells and memories
below them. The lane DSPs lie side by side beyond the south edge, so each
lane's capture bus, capture memory, replay logic, table memory and tile sit
in one vertical slice, and only configuration, readout and analysis cross
the spine. The analysis unit, which serves every lane, the register file
and the AHB-Lite slave sit in the middle of the spine, where the fabric and
core clocks enter.

Outline
~~~~~~~

The outline follows from the tile's abstract. ``flow/estimator/floorplan.tcl``
reads the tile's width ``w`` and height ``h`` from its LEF and sets:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Size
     - Rule
     - With the 153.036 by 60.48 um tile
   * - tile pitch ``p``
     - ``w`` plus the 5 um channel, rounded up to 0.432 um
     - 158.112 um
   * - die width
     - ``7 p + w`` plus a 7.5 um strip at each end, rounded up to a site
     - 1274.832 um
   * - die height
     - ``h`` plus the 53 um spine, rounded up to a row
     - 113.67 um
   * - core
     - the die less 1.08 um (four rows, twenty sites) on each side
     -

Every macro is placed on a grid of 0.432 um in x and 2.16 um in y. The
first is the common multiple of the site width (0.054 um) and the M5 track
pitch (0.048 um), the second that of the row height (0.27 um) and the M4
track pitch, so the tiles and memories all land on the same rows and
tracks, and every tile's pins lie on the top's tracks. The channels between
tiles come to between 5.0 and 5.43 um, inside the 10 um allowed. The end
strips hold only the wiring of the scan ports.

The spine is 53 um tall. The 42 um capture memory stands in it 4.32 um
above the die's bottom with its 2 um halos, and leaves about 5 um below the
tiles for the wiring to the tile ports, which sit near the middle of each
tile's south edge.

Macros
~~~~~~

The script finds each macro by its master and takes the lane from the
index in its instance name, so a netlist that lacks a macro in some lane
stops the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Macro
     - Orientation
     - Place
   * - ``lane_tile``
     - R0
     - lane ``n`` at ``x = x0 + n p``, its top edge on the 2.16 um grid
       just below the core's top (1.35 um below the die's), ``x0`` chosen
       so the two end strips are equal to within one grid step (7.344 and
       7.668 um)
   * - ``fakeram7_256x32``
     - MY in lanes 0 to 3, R0 in lanes 4 to 7
     - at the outer edge of its slice, flush with its tile's west (lanes 0
       to 3) or east (lanes 4 to 7) edge to within one grid step, 4.32 um
       above the die's bottom
   * - ``fakeregfile_128x64``
     - as the capture memory
     - 20 um further towards the die centre, at the same height

Both memories have all their pins on one vertical M4 edge. The orientation
turns those edges towards the die centre, so each memory faces its own
lane logic and no memory stands in the middle of the spine, where the
common units are. The capture memory is the outer one because only its own lane
uses it, while the analysis unit also reads the table memory. The 20 um gap
between the two memories holds the capture port registers, the capture
memory's write path and its hold buffers (about five buffers on each of its
43 inputs), and leaves rows of 16 um between the halos, long enough to take
their own tap cells.

Every macro has a 2 um halo, in which no rows are left. Rows shorter than
14 um are removed as well, which clears the channels between tiles, the end
strips beside the tiles and the slivers beside the memories, so no cell can
be placed out of reach of a tap cell. Tap cells stand every 25 um.

Lane slices
~~~~~~~~~~~

Each lane's cells are kept in their slice by a placement region. Every cell
whose instance path starts with ``gen_lane[n]`` belongs to lane ``n``. The
region runs from the outer edge of the slice (half a channel beyond the
tile, or the core edge for lanes 0 and 7) past both memories to 20 um beyond
the tile's centre line, where its feed and variance ports are, and from the
core's bottom to 2 um below the tile.

A region is used rather than a soft blockage because it binds only the
lane's own cells. The global placer still keeps every other cell out of a
region, so the regions stop short of the slice's inner edge. The inner part
of each slice, and the space between the regions of lanes 3 and 4 (a tile
pitch less 40 um, about 95 um across the die centre), stay free for the
common units and for the buffers that repair adds. A buffer that
repair places inside a region joins that lane, so legalization keeps it
where it was put.

Pins
~~~~

The order of every edge is given in the pin order manual. The groups are
placed as follows, with one pin on every tenth M5 track (0.48 um) on the
south edge and every twentieth M4 track (0.96 um) on the side edges.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Layer
     - Place
   * - ``capN_word[0]`` to ``[31]``, ``capN_ready``
     - M5
     - centred on the gap between lane ``N``'s two memories, bit 0 at the
       west, so the port registers sit between the pins and the capture
       memory's write pins
   * - ``rst_fabric_n``, ``clk_fabric``, AHB-Lite inputs, then outputs
     - M5
     - ending three pitches west of the die centre, between the buses of
       lanes 3 and 4, beside the AHB-Lite slave
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - M5
     - ``clk_core`` at the die centre, the others east of it
   * - ``scan_in[32]`` to ``[36]``, then lanes 0 to 3 (``scan_in[4N+j]``,
       ``scan_out[4N+j]``)
     - M4
     - west edge, from 6.32 um up
   * - ``scan_out[32]`` to ``[36]``, then lanes 4 to 7
     - M4
     - east edge, from 6.32 um up

The scan data ports are split by lane so that each tile's chains are wired
from the nearer end of the die. They run at the 10 ns shift clock and are
timed in functional mode for hold only, so their length costs nothing.
Scan enable and test mode reach every flop and tile, so they enter at the
die centre with the core clock and reset, where their buffer trees are
shortest. On the west edge, the repaired scan enable ran as one chain of
buffers along the die and arrived 3.4 ns after the port.

Scan chains
~~~~~~~~~~~

The top's own flops are swapped to ``SDFH`` in the floorplan stage and
stitched after global placement by ``flow/common/scan_stitch.tcl``. The
flops of each domain are found by tracing the clock port through the clock
gates. The core domain's flops are ordered in a snake over 20 um stripes,
west to east, and cut into four equal chains on ``scan_in[32]`` to
``[35]``. The fabric domain's flops form one chain on ``scan_in[36]``. The
reset synchronizers' flops have no scan equivalent and stay out. Where a
chain would end on a synchronizer's first stage, that flop trades places
with the one before it. ``SDFH`` stores the inverse of ``SI`` in shift, so
the data inverts at every stage of a chain.

Power grid
~~~~~~~~~~

The grid is written by ``flow/estimator/pdn.tcl``. M8 and M9 carry power
only, and M9 holds the top's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - 0.12
     - 5.4
     - straps over the rows
   * - M5
     - 0.6
     - 2.7
     - straps over each memory, taking its M4 pins
   * - M6
     - 0.288
     - 5.4
     - straps over the spine
   * - M7
     - 0.544
     - 2.7
     - straps over the whole die, taking the tiles' M6 pins
   * - M8
     - 2.0
     - 8.0
     - mesh over the whole die
   * - M9
     - 2.0
     - 8.0
     - mesh over the whole die, supply pins

The M6 to M7 vias have a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because the generator's default arrays break the V6 spacing rule
and the GDS check. The static drop allowed at the top is 2.5% of the supply,
from the bumps to the tiles' M6 pins, and the tile holds the other 0.5%.

The IR analysis takes a tile's current in at the middle of each of its M6
pins and a memory's at the middle of each M4 pin, so the drop along those
pins to the nearest strap counts at the top. With M7 straps 10.8 um apart,
1.6 um M8 and M9 straps and only the core's M5 straps over the memories, the
routed top of runs/013 dropped 3.30% on VDD and 4.09% on VSS, worst at the
lane 0 table memory and at the tiles. The dense M7 straps cost little, since
top signals use under 1% of M7, and M8 and M9 straps are at their widest
(2 um).

The bumps of the switch are modelled as a 50 um array over the block, VDD
and VSS alternating along each row and from row to row, each with a 16 um
pad. A bump feeds its net at points 2 um apart along every M9 strap of that
net under its pad, rather than at one point, because the M9 straps spread
the current under a real pad. The power grid stage writes these points to
``build/estimator/power_sources.toml`` for the IR analysis. Sign-off adds
1.5 mW to each capture memory and 2.5 mW to each table memory, on top of the
power that their Liberty views give at the workload, so the analysis takes
4.66 mW and 8.69 mW for them (runs/013) where the requirements name 1.5 mW
and 2.5 mW.

Clocks
~~~~~~

``clk_core`` enters at the middle of the south edge and is carried along
the spine by a balanced trunk to one tap in each slice, below the tile's
clock pin. Each tap drives its tile, its two memories and its lane logic.
The tile's own tree delays its registers by its insertion delay, so the
tile's clock pin is driven early by that amount, taken from the routed
tile's views at each corner, and every register and memory in a lane then
shares one arrival. The memories' clock pins are taken off the tree builder's
macro tree and hung on the register tree of their lane, which keeps them
with the registers that drive and capture them.

The trunk is a binary tree of ``BUFx12f`` in SLVT, 3 um below the tiles'
clock pins, with a repeater every 100 um and each branch point midway
between the taps that it serves. Each tap feeds its tile's clock pin
through a buffer of its own, because a bare tile pin is a heavy load, and a
branch buffer for the lane's register trees. Each register and clock gate
of the common units hangs on the branch of the nearest tile. Every clock
gate has a root buffer of its own, since the tree builder does not balance
a gated branch against a free one.

The tree builder clusters a group's registers by count and leaves some of
its buffers at their branch points, so a leaf can drive registers far
apart. After the register trees are built, a leaf whose registers span
more than 50 um is split into stretches of at most 30 um, each with a copy
of the leaf buffer driven from the same net, and a leaf buffer more than
10 um from the centre of its registers is moved there. A clock gate that
the tree builder copies gets no tree below the copy, so each copy gets a
``BUFx12`` leaf buffer for each stretch of its registers, driven through a
``BUFx12`` beside the copy when there is more than one. The copies and
their nets are renamed without the gate's hierarchy at once, since a
parasitics reader cannot find them by that name. Then ``BUFx4``
delay stages go first on the lanes' branches and then on each group and
tile, until every group arrives within half a stage of the latest at SS.

The tree stage balances on a placement estimate with every clock wire on
M5, but the global router puts each 80 to 160 um stretch of the trunk on M4
or on M6, whose wire differs by a factor of about two, and more of them
went on M4 to the east: in the extracted top of ``runs/017`` the groups and
tiles of lanes 4 to 7 arrived 45 to 70 ps after those of lanes 0, 1 and 3
at SS, which the global route's own estimate did not show. Every net keeps
its global route's layers through detailed routing, so the last repair
finds the groups, tiles and branches again by name
(``flow/estimator/clock_balance.tcl``) and balances them once more on the
extraction of the routed top, with further delay stages ahead of the early
roots, before its own repairs.

The port budgets count from the register nearest the mean clock arrival,
which depends on the wire. Every timing session of the flow therefore reads
the constraints after the parasitics, in the order that sign-off reads them.

``clk_fabric`` enters beside the AHB-Lite pins and clocks only the slave
and its synchronizers, in the middle of the spine. The two clocks are
asynchronous, and the signals that cross between them are bounded in the
functional constraints.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for metal-layer ECOs. A group is
one row of abutted LVT cells with a tie cell of its own; the flop stands in
one group of four (below):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Kind
     - Master
     - Inputs
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - tied low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - tied low
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - tied low
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - tied low
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - tied low
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - tied low
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - ``D``, ``SI`` and ``SE`` tied low, ``CLK`` on ``clk_core``
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - drives every tied input of the group

Each output drives a net of its own with no load. The spare flop is a
clock sink like any other register, so the tree builder buffers it and an
ECO that uses it needs no clock wire. Being clocked, it draws clock power
while it waits: with a flop in every group, the 52 of a tile drew 73.4 uW
at TT on the workload (1.41 uW each), the tile's clock network rose by
0.09 mW, and with the top's 54 they put the top 0.5 mW over release 1.0's
power (``runs/024``). A flop therefore stands only in the groups on even
columns whose row has the parity of half the column, one group in four,
staggered two pitches apart. With its clock tied it would count
as an unclocked register in the flow's ``check_setup``. No kind has an
active-low control, so no input is tied high. The spare flops are on no
scan chain, and the scan checks leave them out by name.

The groups stand on a grid over the area where each level's own cells are
placed, the whole core in the tile and the spine below the tiles at the
top. They are placed after global placement and scan stitching by
``flow/common/spare_cells.tcl``, and the next detailed placement
legalizes them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Quantity
     - Tile
     - Top
   * - area
     - core, 150.34 x 59.40 um
     - spine, 1,272.67 x 48.60 um (core width, from the core's bottom to
       the highest row below the tiles)
   * - grid
     - 13 x 4, pitch 11.56 x 14.85 um
     - 27 x 2, pitch 47.14 x 24.30 um
   * - groups, cells
     - 52 (14 with the flop), 378
     - 54 (14 with the flop), 392
   * - share of the finished level's cells
     - 0.9% of 42,111 (``runs/014``)
     - 0.9% of 42,594 (``runs/018``)
   * - spare of each kind but the flop from any cell, within
     - 15 um
     - 38 um

The count is about 1% of each level's cells, one group for about 800
cells. The
tile's pitch is about as tall as it is wide. The spine is only 48.6 um
tall, so the top's grid has two rows and a wider pitch. A cell is at most
half a pitch from a grid point in each direction, 13.2 um in the tile and
35.7 um at the top in Manhattan distance, and the group's length of
3.51 um and its legalization add the rest. The last row of the table is
the worst case over every placed cell, measured in ``runs/021`` with a flop
in every group; a spare flop is now at most two pitches from a flop group's
grid point in x and one in y.

Each group is put on the free stretch of row nearest to its grid point,
within half a pitch. It covers no fixed cell and no place without rows, so
groups keep clear of the tile's slice columns, of the memories and of
their halos. The tile's grid rows miss the rows of the slice columns, and
every spare in the tile stands within 3.2 um of its grid point. At the top
a group that falls on a memory moves beside it, and every spare stands
within 8.7 um of its grid point. A group inside a lane's region joins that
lane's group, like the buffers that repair adds.

Cells are named ``spare_x<X>_y<Y>_<kind>``, where ``X`` and ``Y`` are the
grid point in whole um with four digits, the same at both levels
(``spare_x0077_y0023_nand2`` in the tile). The tie net is
``spare_x<X>_y<Y>_tie`` and each output net ``<cell>_out``. The grid
pitch and the name give the nearest group to a point. The proc
``nearest_spare KIND X Y`` in ``flow/common/spare_cells.tcl`` returns the
unused spare of that kind nearest to the point (X, Y) in um, by the cell's
own place after legalization. A spare counts as used once its output net
has a load.

The logic spares, the ties and the tie nets are dont_touch, so repair
neither sizes nor removes them, and odb refuses to connect or destroy them
(ODB-0362, ODB-0369, ODB-0370). An ECO clears the flag on the spare and on
its tie net before it rewires them. The flops are not dont_touch, because
a dont_touch flop stops the tree builder. ``remove_dead_cells`` skips
every spare by name. The final stage of each level stops unless every
group is whole, the groups that hold the flop are as many as placement
made, and every unused spare is still tied and dont_touch.

Flow
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Make target
     - Output under ``build/estimator/``
     - Work
   * - ``top-synth``, ``top-early``
     - ``synth.v``
     - ORFS synthesis at ``CORNER = WC`` with the tile as a black box, in
       about a minute and a half
   * - ``top-floorplan``
     - ``floorplan.odb``
     - scan swap, outline, macros, pins, rows, tap cells and lane regions
   * - ``top-pdn``
     - ``pdn.odb``, ``power_sources.toml``
     - power grid and bump feed points
   * - ``top-place``
     - ``placed.odb``, ``reports/``
     - global placement, scan stitching, spare cells, port buffers,
       electrical and setup repair, legalization and the timing reports
       at SS
   * - ``top-cts``
     - ``cts.odb``, ``reports/cts_*``
     - trunk, taps, register trees, memory clock buffers, delay stages,
       SDC read again with the tree built, setup and hold repair at SS
       and FF
   * - ``top-route``
     - ``grouted.odb``, ``routed.odb``, ``reports/route_*``
     - global route on M2 to M7 (stops on overflow), electrical, setup
       and hold repair on the global route, detailed route (stops on
       violations), filler cells
   * - ``top-eco``
     - ``eco_routed.odb``, ``eco_hold_routed.odb``, ``eco.odb``,
       ``reports/eco_*``
     - the last repair on the routed top's extraction: the clock groups
       balanced again, electrical, setup and hold repair, only the
       changed nets routed again and every other wire kept
       (``flow/common/eco_route.tcl``); then the routed result extracted
       again and hold repaired on it (``eco_hold.tcl``, margin 10 ps),
       its changed nets routed the same way; then flavor swaps on the
       extraction of the new wires
   * - ``top-final``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``
     - dead tie chains of the scan outputs removed and the tree's nets
       renamed apart from their buffers (``finish.tcl``), then the
       hand-off files, and the GDS with the tile's GDS merged in and both
       memories left as empty cells
   * - ``top-pin-order``
     - ``doc/pin_order.rst``
     - the pin order manual from the two flows' pin lists

The tile enters synthesis as its port list, written from its RTL by the
synthesis target. Read whole, the tile would be given its local parameters
on every black-box instance by yosys-slang, and the hierarchy check refuses
them. Module names are kept (``SYNTH_HIERARCHICAL``), so every cell of a
lane can be found by its instance path.
