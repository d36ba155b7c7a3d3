Design checks
=============

The design checks hold the finished layout of both levels to the parts of
the specification that ``signoff`` does not cover: the scan chains and the
test protocol, the state after reset, timing across the tile boundary, the
scripted slice, the threshold voltage mix and the floorplan. They read the
final databases, ``build/lane_tile/final.odb`` and
``build/estimator/final.odb``, and never start a flow stage. Each writes its
figures to a table under ``build/checks/`` and prints one line that begins
with PASS or FAIL.

Running
-------

``make checks`` runs every check in turn and fails if any of them fails.
``make checks-bad`` runs each check on a damaged copy of its input and
fails unless every check fails with its expected message. Other databases
can be given on the command line, for example a routed top::

    make checks CHECK_TILE_DB=$PWD/build/lane_tile/final.odb \
      CHECK_TOP_DB=$PWD/build/estimator/routed.odb

A database is named by its absolute path, so that make never mistakes it
for a target of the flow. The netlists and parasitics that the checks
share are written once from the databases into ``build/checks/`` and
written again when a database changes or another one is named. A routed
database is extracted with the kit's rules. A placed one has its wires
estimated from placement instead, and a top that is named by its
``placed.odb`` keeps ideal clocks in the flat timing
(``CHECK_TOP_CLOCKS``), so figures from such databases are not sign-off
figures.

Two kinds of net are renamed in memory before the netlist and the
parasitics are written, because Verilog would join them to something
else. Scan stitching can leave a dead tie buffer whose output net keeps
the name of a scan output port without reaching it, and the top's clock
tree names some buffers after the nets that they drive. The layout check
renames the same nets before it reads the parasitics.

The scan shift of the top is by far the longest check. The checks are
independent of one another, so ``make -j2 checks CHECK_JOBS=1`` runs the
scan shift beside the others on two processors.

.. list-table:: Checks
   :header-rows: 1
   :widths: 16 28 22 16 18

   * - Target
     - Work
     - Limit
     - Figures
     - Damaged input
   * - ``check-scan``
     - scan shift through every chain of the tile alone and of the top with
       the tile linked in, in Icarus Verilog
     - every bit out as shifted in, no protocol or clock gate finding
     - ``scan_shift.txt``
     - one scan input left open, one scan enable tied low, scan enable
       raised late or dropped early
   * - ``check-four-state``
     - the top's netlist from reset in four-state simulation, scan inputs
       unknown
     - no control output unknown, every scan enable low
     - ``four_state.txt``
     - reset never asserted, one scan enable tied high
   * - ``check-flat-timing``
     - OpenSTA on both netlists with the tile's parasitics below each tile,
       SS and FF, functional and shift constraints
     - no negative setup or hold slack between registers, no SDC or SPEF
       warning, no unclocked or unconstrained pin
     - ``flat_timing.txt``
     - a 600 ps ``clk_core``
   * - ``check-slice``
     - every flop of ``slice_sites.tsv`` against its scripted site in the
       routed tile
     - on its site column, within one row
     - ``slice.txt``
     - one sliced flop moved up two rows
   * - ``check-layout``
     - cell counts, utilization, clock insertion and skew at SS and FF,
       channels between tiles, pins of every edge
     - SLVT share at most 32% at each level and overall, channels above
       0 and at most 10 um, pins as in the pin order manual
     - ``layout.txt``
     - tile with 40% SLVT cells, top with the east tile moved 6 um east
       and two capture pins swapped

Scan shift
----------

``scripts/scan_shift/trace_chains.py`` follows each chain from
``scan_in[j]`` through buffers, inverters, scan flops and, at the top,
the tile's own chains, to ``scan_out[j]``, and traces the clock pin of
every flop on it back through buffers, inverters and clock gates to a
clock port. It fails on a chain that branches, ends elsewhere, loops or
takes flops of more than one clock, on a net with more than one driver,
on a scan flop that no chain reaches (spare flops aside) and on a flop
without scan other than the reset synchronizers' ``DFFASRHQN``. The testbench then shifts
random data through every chain for its length plus 100 cycles of the
10 ns test clock and compares every bit that comes out with the bit
shifted in, inverted once for each ``SDFH`` on the way. Both clock ports of the top are driven by the test
clock, and ``test_mode`` is held high.

The functional constraints bound ``scan_en`` by a 4 ns maximum delay
instead of a core period, and at the top ``test_mode`` as well. This holds
only if the test controls stay still for a test clock period on either
side of every rising test clock edge. ``scan_enable_check.sv`` reports
every change of either control that is made while a test clock is high,
less than 10 ns after a rising edge, or less than 10 ns before the next
one. It also reports a reset port asserted while ``scan_en`` is high,
because the shift constraints hold both reset ports released by case
analysis. A monitor on every clock gate checks that its gated clock follows
its clock while ``scan_en`` is high.

The kit ships behavioural models for RVT cells only. The check renames
them to the LVT and SLVT cells that the netlists use, which keeps their
function and leaves out every difference of timing. The simulation has no
delays.

Four-state run
--------------

The top's netlist, with the tile's netlist below every tile and the
memories' behavioural models, is held in reset for 16 cycles of
``clk_core`` with both clocks running, then left idle for 400 cycles in
functional mode. Every control output (``cap0_ready`` to ``cap7_ready``,
``ahb_hreadyout``, ``ahb_hresp``) is sampled at the middle of each cycle of
its own clock once its reset is released, and must never be unknown.
``ahb_hrdata`` is counted but not checked, because it carries no data
while idle.

The constraints of the top drop the setup checks from ``scan_in`` and to
``scan_out``, because scan data carries nothing in functional operation.
The run therefore leaves every ``scan_in`` bit unknown and checks, at every
core cycle, the ``SE`` pin of one scan flop or clock gate on each scan
enable net of both levels. A scan enable that is not low lets the unknown
into the registers and fails the check itself. What the outside world
does with ``scan_out`` is not simulated.

Flat timing
-----------

OpenSTA reads the kit's libraries of one corner, the memories' typical
views, the netlist of the top and the netlist of the tile, linked below
each of the eight tile instances. The top's own parasitics are read first
and the tile's extracted parasitics after them, for each instance by path.
Read the other way round, a boundary net keeps only the tile's side. The
session fails unless every file is read to its end, and on any driver whose
net is only partly annotated. Each of
the four sessions (functional and shift, SS and FF) checks setup and hold
and ``check_setup``, and writes the clock arrival at every register pin of
the top and of the tiles and the worst skew of each clock. The port
budgets of the top's constraints are taken against the mean clock arrival
of every register in the session, which in a flat session includes the
tiles' own flops. Paths from and to ports are therefore reported but left
to each level's sign-off, and only paths between registers decide the
check. A warning while
the constraints or the parasitics are read fails the session, since it
means a constraint or a wire that is not applied. Two sessions run at a
time (``CHECK_JOBS``).

In shift the case value of ``scan_en`` is moved from the port to the scan
flops' own ``SE`` pins, because OpenSTA passes no clock edge through a
clock gate whose ``SE`` is held at 1. The clock gates are then timed as
open, and the scan flops' ``D`` pins and the gates' ``SE`` pins are counted
apart as held by ``scan_en``.

The extraction rules of the kit have one corner, so both corners use the
same parasitics.

Slice and layout
----------------

The slice check takes every row of ``build/lane_tile/slice_sites.tsv``
and finds the flop in the tile's database. It must stand at exactly the
scripted x and within one row of the scripted y.

The layout check counts the cells of each level without fill, decap and
tap cells. The share of the whole block counts the top once and the tile
eight times. Utilization is the area of cells, taps and macros over the
core area, without fill. Utilization, clock insertion and skew are
recorded without a limit, because the specification sets none for the
finished layout. The clock figures come from each level in its own
session with its functional constraints, its extracted parasitics and
propagated clocks. At the top the tiles and memories are left out of the
insertion figures, which the flat timing gives across both levels. The
channels are the gaps between neighbouring tiles in x. The pins of each
die edge are ordered west to east or south to north and compared with the
tables of ``doc/pin_order.rst`` for that level.

GDS layers
----------

The GDS layer check compares two streams of one design, normally the
tile's ``final.gds`` before and after a metal-only ECO, and holds every
layer below M1 to the first one::

    make check-gds-layers GDS_BEFORE=$PWD/before.gds GDS_AFTER=$PWD/build/lane_tile/final.gds

It is not part of ``make checks``, because it needs two streams.
``scripts/gds_layers_diff.py`` reads both files in KLayout and takes the
top cell of each, or the largest one if a file has several. Every layer and datatype with shapes below either top
cell is compared by an XOR of its flattened polygons and of its labels.
The XOR runs on deep regions with two threads (``CHECK_GDS_THREADS``).
The layer names are read at run time from the KLayout layer properties
and technology files of the kit. The table, one line per layer, goes to
``build/checks/gds_layers.txt``.

.. list-table:: Columns of ``gds_layers.txt``
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - layer, gds
     - name in the kit's layer properties, GDS layer and datatype
   * - shapes, area um2
     - polygons and area of the XOR, merged
   * - texts
     - labels in one file only, by string and position
   * - result
     - ``unchanged``, ``changed``, ``changed, not allowed``, ``before only``
       or ``after only``

M1 to M9 and V1 to V9, with their pin and label datatypes, may change.
Any other layer that changes fails the check: well, fin, Gate, GCut,
Active, the implant selects, LIG, LISD, the V0 cut, the threshold voltage
layers and the cell boundary. The check also fails on a layer that has
shapes in one file only, on top cells of different names or different
database units, and on a file that cannot be read. ``GDS_LAYERS_ALLOW``
replaces the layers that may change by a list of names or numbers, for
example ``GDS_LAYERS_ALLOW=M3,V2,M4`` or ``GDS_LAYERS_ALLOW="M3,30/251"``.

Because the geometry is flattened before the XOR, a standard cell that
is moved or swapped shows in the device layers of the top cell although
the cell itself is unchanged. A cell swapped for one of identical
geometry is not seen.

``make eco-gds-layers`` runs the same script twice on release 1.1's
top and release 1.2's, both streamed with the tile's GDS merged: once on
the top cell with the layers above, and once on the ``lane_tile`` cell
(``--top lane_tile``) with ``--allow none``, so that any change in the
tile fails. Its tables go to ``build/eco/checks/gds_layers.txt`` and
``gds_layers_tile.txt``.

``make checks-eco`` runs ``make checks`` on release 1.2's top
(``CHECK_TOP_DB``) in ``build/eco/checks/``.

``make check-gds-layers-bad`` makes altered copies of
``build/lane_tile/final.gds`` (``CHECK_TILE_GDS``) with
``scripts/gds_layers_diff_cases.py`` and keeps them in
``build/checks/bad/gds_layers/``. The metal-only copy must pass and every
other copy must fail.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Name
     - Copy
     - Expected message
   * - ``gds_metal_eco``
     - an M3 wire of 0.072 by 1 um and a V2 cut of 0.072 um added at the
       middle of the tile
     - ``PASS gds layers:`` naming M3 and V2
   * - ``gds_cell_moved``
     - the logic cell nearest the middle of the tile moved one site
       (0.054 um) east
     - ``FAIL gds layers: changed below M1``
   * - ``gds_cell_swapped``
     - the same cell swapped for its other threshold voltage
     - ``FAIL gds layers: changed below M1``
   * - ``gds_truncated``
     - the first half of the stream
     - ``FAIL gds layers: cannot read``

Damaged inputs
--------------

``make checks-bad`` makes its inputs under ``build/checks/bad/`` from the
real ones and keeps them only there.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Name
     - Damage
     - Expected message
   * - ``scan_si_open``
     - ``SI`` of the 100th scan flop of the tile's netlist left open
     - ``FAIL chain j: broken`` or ``scan flops on no chain``
   * - ``scan_se_low``
     - ``SE`` of the 200th scan flop of the tile tied low
     - ``FAIL chain j after edge``
   * - ``scan_en_late``
     - ``scan_en`` raised 3 ns before the first shift edge
     - ``FAIL test clock 0 rises``
   * - ``scan_en_early``
     - ``scan_en`` dropped 6 ns after the last shift edge
     - ``FAIL scan_en or test_mode changed at``
   * - ``scan_reset_in_shift``
     - ``rst_core_n`` pulsed low for one test clock during the tile's shift
     - ``FAIL reset port asserted during shift``
   * - ``four_state_no_reset``
     - neither reset asserted
     - ``FAIL cap0_ready is``
   * - ``four_state_se_high``
     - ``SE`` of the 300th scan flop of the top's netlist tied high
     - ``FAIL scan enable pin``
   * - ``flat_timing_fast_clock``
     - ``clk_core`` at 600 ps in the functional constraints
     - ``FAIL flat func SS: setup wns -``
   * - ``slice_moved``
     - the 100th sliced flop two rows up
     - ``FAIL slice: 1 of``
   * - ``layout_tile_slvt``
     - LVT cells of the tile swapped to SLVT until 40% are SLVT
     - ``FAIL lane_tile SLVT share``
   * - ``layout_top_floorplan``
     - the east tile 6 um east, ``cap3_word[3]`` and ``cap3_word[4]``
       swapped
     - ``FAIL channel width um, widest`` and
       ``FAIL estimator south edge pin order``
