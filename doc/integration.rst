Integration notes
=================

``estimator`` is handed to chip integration as one hard macro. It is a long
strip with the eight ``lane_tile`` macros in a row along its north edge and
a spine of standard cells and 16 memories below them, so that each lane's
capture bus, memories and tile lie in one vertical slice (floorplan manual).
The capture buses, the AHB-Lite port, both clocks, both resets and the test
controls enter on the south edge, which faces the eight lane DSPs and the
fabric bridge. Only the scan data enters at the two ends. Signals are routed
on M2 to M7 inside the macro, and the supply pins are on M9.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - outline
     - 1274.832 x 113.67 um, fixed at RTL freeze
   * - core
     - 1.08 um inside the outline on each side, 141,915.7 um2
   * - tiles
     - eight ``lane_tile`` of 153.036 x 60.48 um, R0, lane 0 at the west
       end, each top edge 1.35 um below the outline
   * - memories
     - eight ``fakeram7_256x32`` and eight ``fakeregfile_128x64``, 4.32 um
       above the south edge
   * - signal layers
     - M2 to M7
   * - supply layers
     - M8 and M9 over the whole core, carrying power only, with the
       supply pins on M9

The macro is placed in R0, with its south edge towards the lane DSPs. The
south edge follows the DSPs' pin order, lane 0 at the west end and bit 0
first, and a mirror or rotation would reverse it. The origin should lie on
the grid of 0.432 um in x and 2.16 um in y on which the top places its
macros, so that the pins fall on the chip's M5 and M4 tracks and the rows
line up (floorplan manual, Macros).

The abstract blocks M1 to M7 over the whole outline, and M8 over each strap
of the top's M8 mesh. M9 is left open apart from the supply pins. No chip
signal may cross the macro, and the chip's M8 and M9 over it carry power
only. The abstract has no halo. The top's rows stop 1.08 um inside the
outline and the pins lie on the outline itself, so the chip's halo follows
the chip's placement rules and must leave the pins reachable.

Pins
----

Each port has one pin. South pins are M5 rectangles of 0.024 by 0.192 um
on every tenth M5 track (0.48 um), and side pins are M4 rectangles of 0.192
by 0.024 um on every twentieth M4 track (0.96 um), all on the outline. The
macro has 434 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Group
     - Pins
     - Edge, layer
     - Place
   * - ``capN_word[0]`` to ``[31]``, then ``capN_ready``, for N = 0 to 7
     - 264
     - south, M5
     - centred on the gap between lane N's two memories, bit 0 at the west
   * - ``rst_fabric_n``, ``clk_fabric``, AHB-Lite inputs, then outputs
     - 92
     - south, M5
     - ending three pitches west of the die centre, between lanes 3 and 4
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - 4
     - south, M5
     - ``clk_core`` at the die centre, the others east of it
   * - ``scan_in[32]`` to ``[36]``, then the tile chains of lanes 0 to 3
     - 37
     - west, M4
     - from 6.32 um above the south edge
   * - ``scan_out[32]`` to ``[36]``, then the tile chains of lanes 4 to 7
     - 37
     - east, M4
     - from 6.32 um above the south edge

The order of each edge is listed in the pin order manual
(``doc/pin_order.rst``). That manual is written by
``flow/estimator/pin_order_doc.tcl`` (``make top-pin-order``) from the pin
lists in ``flow/estimator/pins.tcl``, which the floorplan stage also uses to
place the pins. A change of order is made in those lists and the manual is
then written again. The layout check compares the pins of each edge of the
finished top with the manual, and found them as written on all three edges
(``runs/016``). Exact coordinates are in the abstract.

The port budgets, the driving cell and the output load are those of the
specification (Timing budgets). They count from the mean clock arrival at
the top's registers, as explained under Clocks.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Pin
     - Layer
     - Shape
   * - ``VDD``
     - M9
     - straps 2.0 um wide running north to south across the core, 8.0 um
       apart
   * - ``VSS``
     - M9
     - the same, each 4.0 um from its ``VDD`` neighbours

The M9 straps of the top's mesh are its supply pins. Below them an M8
mesh of the same width and pitch runs east to west. The tiles take the
mesh on their M6 supply pins through M7 straps, and the memories on their
M4 pins through M5 straps (floorplan manual, Power grid), so no tile or
memory supply reaches the macro's boundary.

The chip's supply must land on the M9 straps of both nets. The top's IR
analysis models the switch's bumps as a 50 um array centred on the outline,
``VDD`` and ``VSS`` alternating along each row and from row to row, each
with a 16 um pad. A bump feeds its net at points 2 um apart along each M9
strap of that net under its pad. The power grid stage writes these points,
and ``signoff/estimator_power_sources.toml`` is the committed copy that
sign-off compares with the rebuilt one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Feed model
     - Value
   * - bump rows
     - 2, centred at y = 31.835 and 81.835 um
   * - bump columns
     - 25, 50 um apart
   * - bumps of each net
     - 25
   * - feed points of each net
     - 450, nine along each of the two straps under each bump
   * - memory power for IR analysis
     - 1.5 mW for each ``fakeram7_256x32``, 2.5 mW for each
       ``fakeregfile_128x64``

A chip whose bumps fall elsewhere over the macro must write its own feed
points and run the top's IR analysis again.

The static drop limit is 3% of the supply on each rail, from the feed points
to each cell. The specification shares it as 2.5% in the top's grid, from
the feed points to the tiles' M6 pins, and 0.5% in the tile, because the
drops of the two levels add. Nothing of the 3% is left for the chip, so the
feed points must be held at the full supply and any drop above them is the
chip's to budget. In release 1.1 the tile measured 0.39% on ``VSS`` and
0.35% on ``VDD``, and the top 1.81% on ``VSS`` and 1.70% on ``VDD``, within
their shares (``runs/028``). The tile drew 23.73 mW at TT in the workload
run, and the top 312.88 mW with the tiles counted: 8.51 mW in its own clock
network, 6.31 mW in its registers, 1.45 mW in its logic, 2.21 mW of
leakage, and 296.62 mW in the tiles and memories (``runs/028``; release
1.0: 313.9 mW).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Pin
     - Functional
     - Clocks
     - Shift
   * - ``clk_core``
     - 1.125 GHz
     - tiles, memories, lane logic, register file, analysis unit
     - 10 ns test clock
   * - ``clk_fabric``
     - 500 MHz
     - AHB-Lite slave and its synchronizers
     - 10 ns test clock

The two clocks are asynchronous. Only the request, the acknowledge and the
core's ready flag cross between them, each through a two-stage synchronizer
inside the macro, so the chip needs no phase relation between the two pins.
The handshake rules hold while the ``clk_core`` period is no longer than
the ``clk_fabric`` period, as at the rated clocks.
Each input, the clock pins included, is timed as driven by
``BUFx4_ASAP7_75t_L``. The chip's clock jitter at the pins must fit within
the uncertainty with which the top was timed, 27 ps for setup and 8 ps for
hold.

The port budgets count from the mean clock arrival at the top's registers,
not from the clock pin. The lane DSPs' registers must therefore be clocked
together with the macro's registers. The chip's tree reaches the
``clk_core`` pin earlier than the DSPs' registers by the macro's insertion
delay, and the ``clk_fabric`` pin earlier than the fabric bridge's registers
by the insertion delay of that clock. The chip's clock tree tool cannot see
into the abstract and must be given these delays for each pin and corner.
A chip-level timing run with propagated clocks finds them in the arcs of
the Liberty models.

Inside the macro, each tile's clock pin is driven early by the tile's own
insertion delay, so the tiles' registers, the memories and the lane logic
share one arrival (floorplan manual, Clocks). The chip sees one insertion
delay for each clock.

.. list-table:: Insertion delay of ``clk_core``
   :header-rows: 1
   :widths: 30 20 20 30

   * - Sinks
     - SS
     - FF
     - Run
   * - top registers, late arrival
     - 643.6 to 714.4 ps
     - 428.6 to 490.7 ps
     - layout check on the final top of ``runs/028``
   * - tile registers, late arrival, flat
     - 636.0 to 742.9 ps
     - 421.9 to 488.2 ps
     - flat timing check, ``runs/028``
   * - tile registers from the tile's clock pin
     - 223.3 to 296.3 ps
     - 132.5 to 174.3 ps
     - layout check on the finished tile of ``runs/028``

The layout check times each level in a session of its own with the
functional constraints, extracted parasitics and propagated clocks, and
gives the late arrival of each register. It leaves the tiles and memories
out of the top's figures; the flat timing check gives the tiles' registers
through both netlists. ``clk_fabric`` reaches the top's fabric registers at
98.8 to 104.9 ps at SS and 58.7 to 63.4 ps at FF, late arrival (layout
check, ``runs/028``). Sign-off puts the mean arrival at the top's port
registers at 646.0 ps at SS, 507.6 ps at TT and 430.7 ps at FF for
``clk_core``, and 94.4, 70.4 and 56.6 ps for ``clk_fabric`` (``runs/028``).
The spread of ``clk_core`` at the top's registers is 70.8 ps at SS and
62.1 ps at FF in release 1.1 (``runs/028``); in release 1.0 it was 103.1
and 86.8 ps, from the register file's gated banks, whose registers stand
beside their lanes (``runs/016`` to ``runs/018``).

In shift both pins take 10 ns test clocks. These need not be aligned with
each other, because no chain crosses between the domains and the shift
constraints check no hold between the two test clocks.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Behaviour
   * - ``rst_core_n``
     - ``clk_core``
     - active low, asserted asynchronously, released through the two-stage
       synchronizer ``u_core_reset``, timed as reaching it within 888 ps of
       the pin
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - likewise through ``u_fabric_reset``, within 2.0 ns of the pin

Both resets may be driven asynchronously to the clocks, and neither has a
hold check at the pin. Their release is counted in the clock of each
domain, so that clock must run for the release to take effect. The
four-state check holds both resets for 16 ``clk_core`` cycles with both
clocks running. It found all ten control outputs known on the final top of
``runs/016``.

No order between the two resets is required, because each is defined alone
(interface manual, Resets):

* A core reset aborts all lanes and clears the estimates, results and
  tables. The tables are cleared in the 128 cycles after release, and the
  core's ready flag stays low for a further 8 cycles and until the core sees
  the fabric side's request low. Until the flag has crossed, AHB-Lite
  transfers end in ERROR, except one under way whose acknowledge the core
  raised before the reset, which can end OKAY.
* A fabric reset returns the fabric side of the handshake to idle and
  leaves the lanes running. Transfers while ``rst_fabric_n`` is low and
  until 32 fabric cycles after the fabric synchronizer releases, two fabric
  cycles after the pin, end in ERROR.

Software can therefore retry an access that ends in ERROR after either
reset until it ends OKAY. In functional operation ``test_mode`` must be
low, which selects the synchronized resets. With ``test_mode`` high each
reset pin bypasses its synchronizer and reaches the registers' synchronous
resets directly (``rtl/reset_synchronizer.sv``).

Test
----

All flip-flops are scan flip-flops except the four of the two reset
synchronizers, which ASAP7 offers with no scan equivalent. The clock gates
are ``ICGx1`` cells whose test enable is ``scan_en``, so all gates are open
during shift. The memories are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 20 26

   * - Ports
     - Chain
     - Clock
     - Flops
     - Run
   * - ``scan_in[4N+j]``, ``scan_out[4N+j]``
     - chain ``j`` of lane N's tile
     - ``clk_core``
     - 852 to 853
     - ``runs/002``
   * - ``scan_in[32]`` to ``[35]``, ``scan_out[32]`` to ``[35]``
     - the top's core domain
     - ``clk_core``
     - 1,469
     - ``runs/028``
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top's fabric domain
     - ``clk_fabric``
     - 143
     - ``runs/028``

Each chain stays in one clock domain. A full load takes 1,469 shift
cycles, the length of the longest chain. ``SDFH`` stores the inverse of its
scan input, so the data inverts at every stage, and a chain of odd length
delivers its data inverted. The chains of the top's logic are stitched
after placement, by clock net first and then by location (release 1.1), so
their order must be taken from the hand-off netlist. The spare flops are on
no chain.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets and clocks
   * - functional
     - 0
     - 0
     - resets through their synchronizers
   * - shift
     - 1
     - 1
     - both reset pins held released, 10 ns test clocks on both clock pins
   * - capture
     - 0
     - 1
     - reset pins reach the registers directly

The shift protocol is the one that the scan shift check
(``scripts/scan_shift/``) simulates and that the shift constraints
(``constraints/estimator_shift.sdc``) time:

* ``scan_en`` and ``test_mode`` change only while both test clocks are low,
  and stay still for one test clock period (10 ns) on either side of each
  rising test clock edge. The functional constraints bound both controls by
  a 4.0 ns path instead of a core period, which holds only under this rule.
* Both reset pins stay released for the whole of shift. The shift
  constraints rest on it, and the check fails on a reset pin asserted while
  ``scan_en`` is high.
* All ports have 4.0 ns in and out against the 10 ns test clock.

The check shifted random data through all 41 chains (the tile's four alone,
then the 37 of the top with the tile linked in) for their length plus 100
cycles, compared each bit that came out, found all clock gates clocked with
``scan_en`` high, no change of a test control near a test clock edge and
no reset port asserted while ``scan_en`` was high (``runs/028``). It runs on the netlists without delays, with one test clock
on both clock pins, and simulates one capture cycle. No constraint mode
times capture.

In functional mode ``scan_in`` has hold checks only and ``scan_out`` is not
timed for setup, because scan data carries nothing there.

Spare cells
-----------

The top and each tile hold groups of spare cells for metal-layer ECOs:
an inverter, a buffer, ``NAND2``, ``NOR2``, ``AOI21`` and ``OAI21`` in
every group and a scan flop in one group of four, all LVT, with their
inputs on the group's own ``TIELOx1`` and their outputs free (the tile 378
cells in 52 groups, 14 of them with the flop; the top 392 in 54, 14 with
the flop). The spare flops are clocked by ``clk_core`` and are on no scan
chain. Their kinds, count, spacing and names are given in the
floorplan manual (Spare cells). The hand-off netlists hold them under
names of the form ``spare_x0077_y0023_nand2``, the grid point in um and
the kind, so that a spare near a point is found by name. In the tile
every spare stands in all eight copies, and a change in the tile is made
in all of them.

An ECO on the databases finds the nearest unused spare of a kind with
``nearest_spare`` (``flow/common/spare_cells.tcl``), clears dont_touch on
the spare and on its tie net, moves its inputs from the tie to the new
drivers and connects its output net to the new loads, and routes the
change with the last repair's stage (``flow/common/eco_route.tcl``), which
holds every other wire as a fixed special wire while the router runs and
puts it back unchanged (``make tile-eco-proof``). The final stage of each
level checks that every spare that is not in use is still whole and tied.

Release 1.2 uses top spares for its change (STATUS bit 25): 104 logic
gates and 18 buffers, all in the spine around the register bank. The
spares used and left, by kind and lane region, are in ``runs/029``
(``build/eco/reports/spares.tsv``), and the tile's spares are all left.
A gate of an ECO may take a spare of another kind with inputs joined or
left on the tie (flow manual, Metal-only ECO). The spares near the
register bank are used up: a later change there must reach spares more
than 150 um away.

Release 1.0 has no spare cells; release 1.1 has them at both levels
(``runs/028``). The last repair of both levels, and the top's second hold
pass, are routed by the same wire-keeping stage: in ``runs/028`` the tile's
last repair routed 460 nets and kept 41,914 wires, the top's 934 and
34,213, and its second hold pass 127 and 35,076, with no held wire
changed. The proof on a scratch copy of the tile routed one spare buffer
(4 nets routed, 42,370 kept), and no layer below M1 of its GDS changed.

Registers
---------

The AHB-Lite slave decodes a 16-bit byte address and accepts only aligned
32-bit transfers (``ahb_hsize`` of 2). It decodes a transfer from
``ahb_htrans[1]`` alone, so ``ahb_htrans[0]`` is unread. It inserts wait
states while each access crosses to the core domain and back, as many as
the interface manual gives (AHB-Lite slave).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``haddr[15:12]``
     - Registers
   * - 0
     - global registers
   * - 1 to 8
     - lanes 0 to 7, each with its configuration, command, status, results,
       estimates and table
   * - 9 to 15
     - none, all accesses end in ERROR

The registers, their fields and reset values, the ERROR cases and the
outcome of requests that meet are given in the interface manual (Registers,
AHB-Lite slave and Requests that meet).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
top of ``build/estimator/`` and the tile of ``build/lane_tile/``, and reads
each one back before it is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Read back
   * - ``estimator.gds``
     - the top's layout with the eight tiles merged in, both memories left
       as empty cells because the kit has no layout for them
     - one top cell, eight tile placements, no empty cell but the
       memories and the kit's
   * - ``estimator.lef``
     - abstract with the outline, the pins, ``VDD`` and ``VSS`` on M9 and
       the obstructions described above
     - a pin for each port of the netlist, supplies on M9, M1 to M7
       blocked
   * - ``estimator.v``, ``lane_tile.v``
     - final netlists of both levels, without physical cells
     - complete hierarchy
   * - ``memories.v``
     - black boxes of both memories, from their Liberty views
     - complete hierarchy
   * - ``estimator_ss.lib``, ``estimator_ff.lib``
     - late timing models of the routed top in functional mode, made with
       the tile's views of the same corner
     - a pin for each port, port timing compared with the top
   * - ``estimator_ss_early.lib``, ``estimator_ff_early.lib``
     - early timing models, the same but for the clock-to-output tables
     - read back with the late model of the same corner
   * - ``estimator_all_corners.spef``, ``lane_tile_all_corners.spef``
     - extracted parasitics of each level, one file for all corners,
       since the kit has one extraction corner
     -
   * - ``estimator_func.sdc``, ``estimator_shift.sdc``
     - constraints written out by the timing tool from the routed top
     - read on the final netlist and parasitics, no object unmatched
   * - ``model_compare.tsv``
     - port timing of each model beside that of the routed top, with and
       without the derates and the driving cell
     -

The memories have only typical timing views, which the constraints derate
by 10% either way. The figures of the models therefore rest on
typical-only memory views and are estimates.

.. list-table:: Views by analysis
   :header-rows: 1
   :widths: 30 70

   * - Analysis
     - Views
   * - functional setup and hold at SS
     - ``estimator_ss.lib`` and ``estimator_ss_early.lib``, with
       propagated clocks at the chip
   * - functional hold at FF
     - ``estimator_ff.lib`` and ``estimator_ff_early.lib``, with
       propagated clocks at the chip
   * - shift at SS and FF
     - the three netlists, both SPEF files, the kit's libraries, the
       memories' Liberty views and ``estimator_shift.sdc``
   * - flat timing across the macro
     - the same netlists and parasitics with ``estimator_func.sdc`` or
       ``estimator_shift.sdc``
   * - placement, routing, DRC and LVS
     - ``estimator.lef``, ``estimator.gds`` with the memories' layouts
       added, and the netlists

Some of these need care:

* The models hold the clock tree in their arcs. Read with ideal clocks, the
  tree is taken off each check and output, so the chip must propagate its
  clocks.
* The models were made without the constraints' driving cell, because the
  model writer folds it into every arc. The chip's drivers apply.
* The models hold the derates of the constraints (5%, 10% on the
  memories). The chip's derates must not be applied to the model's arcs
  again, so the model's cell takes a derate of 1.0.
* There is no model for shift mode, which is timed on the netlists.
* The written constraints hold the port delays resolved against the top's
  mean register arrival at SS, so they are exact at SS only.
* In a flat session the top's SPEF is read first and the tile's SPEF after
  it for each tile instance by path. Read the other way round, 904 nets at
  the tile boundary keep only the tile's side (``runs/010``).
* OpenSTA passes no clock edge through an ``ICGx1`` whose test enable is
  held at 1 by case analysis. Flat shift timing therefore moves the case
  value of ``scan_en`` from the port to the ``SE`` pins of the scan flops
  (design checks manual, Flat timing).

Timing models
~~~~~~~~~~~~~

OpenROAD's ``write_timing_model`` writes the model of each corner from the
routed and extracted top. Its Liberty is not handed over as written, for
three reasons:

* The writer sets every derate aside before it times the top. Its setup
  and hold values on ``cap*_word`` come out 25 to 42 ps optimistic at SS.
* The writer sets the port loads aside as well, but its output arrivals
  still include them, and it writes the port net's wire as the pin
  capacitance. The chip's load is then counted twice, which puts
  clock-to-output on ``cap*_ready`` 25 to 30 ps late at SS.
* The writer makes one table for each clock-to-output arc, from the
  latest arrival, so the minimum clock-to-output comes out 36 to 63 ps
  late.

The model is therefore written from the constraints without their
driving cell and without their loads. ``model_arcs.tcl`` then times every
arc of it on the routed top, with and without the derates, once at the
constraints' 10 fF output load and once more for the outputs at 30 fF.
``model_correct.py`` moves each setup and hold value by the derates' share
of its slack. It puts each clock-to-output table through the top's derated
latest arrivals at both loads for the late model and through its derated
earliest arrivals for the early model, keeping the written table's shape
between and beyond them. The early model differs from the late one in
those tables only.

A tool reads both, the late model for maximum paths and the early model
for minimum paths (``read_liberty -max`` and ``-min`` in OpenSTA). The
late model alone is right for setup at the chip but optimistic for hold
on the outputs.

``make handoff`` compares each corrected model with the routed top at the
points it was fitted at (``build/handoff/model_compare.tsv``). On the
database of release 1.1 (``runs/028``) all 104 figures agreed with the top
timed without driving cells to the tenth of a ps, the comparison's
precision, as they did on release 1.0's (``runs/018``).
Elsewhere the models are estimates:

* Clock-to-output is fitted at 10 and 30 fF and interpolated between and
  beyond them along the written table's shape. Other loads were not
  compared in the run of this release.
* All arcs were made for ideal edges at the data and clock ports. With
  the constraints' ``BUFx4_ASAP7_75t_L`` on every input, the top's own
  timing differs from the models (model less top) by -12.0 to +7.6 ps on
  setup and hold and by -17.9 to -10.6 ps on clock-to-output at SS (-4.4
  to +3.0 ps and -7.5 to -4.8 ps at FF), the latter through the driver of
  ``clk_core`` (``top_ps`` in the comparison, ``runs/028``).
* The 37 ``scan_out`` outputs have no late path in functional mode and
  keep the writer's late table.

Open items
----------

Both levels give SIGNOFF PASS, and SIGNOFF PASS under
``signoff run --release``, on release 1.1: one ``make signoff`` from an
empty ``build/`` on commit ``1cf4345``, and ``make handoff-1.1`` builds
its views (``runs/028``). Release 1.2 (``runs/029``) is not signed off:
its change on spare cells misses setup at SS and the slew limit on its
new paths, as the first two rows give, and ``make handoff`` builds its
views with those misses in them. Release 1.0 (commit ``0b3819c``,
``runs/019``) stays buildable. What the sign-off leaves as estimates, and
what integration should know:

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Figure
     - Run
   * - release 1.2: setup of the flagged bit's paths
     - up to -405.3 ps at SS into bit 25 of six lanes' read word registers
       (trial build), passing at FF; since every word read from those
       lanes passes bit 25 through the patch, bit 25 of any lane register
       read may be wrong on a slow part at 1.125 GHz
     - ``runs/029``
   * - release 1.2: slew on the change's nets
     - 137 pins over the 320 ps limit at SS (worst 638 ps), 16 at FF, some
       of them on existing flop outputs that the change loads
     - ``runs/029``
   * - top hold at the capture inputs
     - +9.4 ps at FF (``cap5_word[10]``), +16.1 ps at TT (``cap0_word[19]``)
       and +9.0 ps at SS (``cap0_word[20]``), each into its lane's capture
       register, with the ports driven by ``BUFx4_ASAP7_75t_L``; the chip's
       drivers on the capture inputs must not be faster than that
     - ``runs/028``
   * - memories' timing and power
     - the memories' views are typical only, with 10% derates, so every path
       through a memory, the macro's power and its IR drop are estimates
     - every run
   * - DRC of the top
     - passed on the 308 of 1,536 windows drawn
     - ``runs/028``
   * - findings of the router's checker between two kept wires
     - 91 at the top and 172 in the tile after the last route, none with a
       routed net (end-of-line keep-out, metal, corner and end-of-line
       spacing, minimum width); the routed databases before the last repair
       of ``runs/027`` had 93 and 164 (``runs/028``); sign-off's routing check passes and
       no check of this project counts them
     - ``runs/028``
   * - hand-off timing models
     - agree with the routed top without drivers at their fitted points,
       but made for ideal edges at the ports, where a driver on
       ``clk_core`` moves clock-to-output by up to 17.9 ps at SS (Timing
       models)
     - ``make handoff`` on ``runs/028``
