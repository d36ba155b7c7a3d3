Clock groups balanced again on the routed top's extraction
===========================================================

The top of ``runs/017`` missed hold at FF by 22.2 ps on a capture input of
lane 7, port skew at SS by 2.1 ps on three capture registers of lane 4, and
setup and slew behind the tree builder's copy of one clock gate, whose net
the last repair could not read back. Commit ``45aa900`` fixed the last of
these in the tree stage. This pass found the cause of the first two, added
a second balancing of the clock tree to the top's last repair, and built
the top again from its tree stage on the flow of commit ``7fb2f0b``, on
the same placement and the tile of ``runs/014``. The stages ran with
``make top-cts top-route``, then ``make top-eco top-final``, each with
``THREADS=6 TOP_THREADS=12``.

Cause: the trunk's layers
-------------------------

The tree stage balances its groups (one root a clock gate, a common
register group or a tile pin) on the placement estimate, with every clock
wire on M5. The route stage's global router puts each stretch of the
trunk, 80 to 160 um long, on M4 or on M6, whose resistances in the
platform's figures are 20.3 and 11.9 ohm/um, and more stretches on M4 to
the east. A probe read the layers of each clock net on the routed and
final databases of ``runs/017`` and of its global route guides: every net
kept the layers of its guide through detailed routing. On the extracted
top of ``runs/017`` the groups and tiles of lanes 4 to 7 arrived 45 to
70 ps after those of lanes 0, 1 and 3 at SS. Lane 7's capture registers
were clocked about 80 ps after the port budgets' reference at FF, which
gave 3,621 hold misses ahead of the last repair (-111.6 ps) and left
-22.2 ps after it, and lane 4's capture registers missed the port skew
limit. A balancing in the route stage, on its estimate from the global
route, was tried first and stopped: that estimate did not show the east
lanes late (it showed the west later), and the change was taken out.

Fix: balance on the extraction in the last repair
-------------------------------------------------

The tree stage's balancing procedures moved to
``flow/estimator/clock_balance.tcl``, with one that finds the groups,
tiles and branches again by their names in a routed database. The tree
stage gives the same tree as before (-1.70 ps setup, +1.42 ps hold after
its repair, as a rebuild of the tree stage showed). The last repair now
extracts the routed top, reports every root's mean arrival, puts delay
stages ahead of each lane's branch and then of each group that arrives
early, up to the latest group at SS, and reports the arrivals again before
it repairs. The stages' own short nets carry no wire until the repair's
routing, and the repair's extraction after routing times them.

A probe of the procedure on the routed top of ``runs/017`` took the spread
of group arrivals at SS from 561 to 632 ps to 619 to 643 ps, and hold at
FF ahead of the repair from -111.6 ps (TNS -3,845 ps) to -18.2 ps (TNS
-1,077 ps).

On the rebuilt top (``build/estimator/logs/eco.log``), mean arrival of
each lane's branch and of each tile's pin, in ps:

.. list-table::
   :header-rows: 1

   * - Root
     - SS before
     - SS after
     - FF before
     - FF after
   * - branch 0 / tile 0
     - 582.1 / 572.2
     - 629.5 / 619.8
     - 382.9 / 375.8
     - 410.3 / 403.4
   * - branch 1 / tile 1
     - 585.5 / 573.6
     - 633.3 / 621.3
     - 385.6 / 377.2
     - 413.3 / 404.9
   * - branch 2 / tile 2
     - 605.0 / 580.3
     - 628.5 / 628.0
     - 397.5 / 380.8
     - 411.1 / 408.4
   * - branch 3 / tile 3
     - 609.6 / 582.7
     - 636.0 / 628.8
     - 417.6 / 382.7
     - 432.4 / 409.2
   * - branch 4 / tile 4
     - 622.9 / 603.9
     - 622.9 / 627.6
     - 410.0 / 397.8
     - 410.0 / 411.6
   * - branch 5 / tile 5
     - 627.8 / 615.4
     - 627.8 / 615.4
     - 415.9 / 408.5
     - 415.9 / 408.5
   * - branch 6 / tile 6
     - 608.8 / 599.6
     - 632.7 / 623.5
     - 400.6 / 394.9
     - 414.4 / 408.7
   * - branch 7 / tile 7
     - 607.5 / 600.9
     - 631.2 / 624.7
     - 401.0 / 396.2
     - 414.8 / 409.9
   * - every root
     - 572.2 to 627.8
     - 615.4 to 636.0
     - 375.8 to 417.6
     - 402.0 to 432.4

Balancing took two rounds, 8 stages on 6 branches and 17 stages on 13
groups. Branch 3 at FF stays 16 ps after the others: its root drives lane
3's common registers directly, and the target is set at SS.

Rebuilt top
-----------

.. code-block:: text

   cts:   gate copies and their nets renamed: 2
          spread leaves split: 12, with 15 copies of their buffers and 3 leaf buffers behind gates
          leaf buffers moved to their registers: 33
          worst slack max -1.70    worst slack min 1.42
   route: worst slack max -94.17   worst slack min -14.90    (global route, before repair)
          [INFO RSZ-0032] Inserted 589 hold buffers.
          worst slack max -23.31   worst slack min 3.06      (global route, after repair)
          route detailed route: 0 violations
   eco:   worst slack max -23.26   worst slack min -27.32    (extracted, before balancing)
          balance round 0: 6 roots, 8 stages
          balance round 1: 0 roots, 0 stages
          balance round 0: 13 roots, 17 stages
          balance round 1: 0 roots, 0 stages
          worst slack max -24.30   worst slack min -13.98    (extracted, after balancing)
          [INFO RSZ-0038] Inserted 16 buffers in 12 nets.
          [INFO RSZ-0032] Inserted 4799 hold buffers.
          eco: 4847 cells changed or added, 35104 nets routed again along their guides
          [INFO DRT-0199]   Number of violations = 0.
          worst slack max -17.50   worst slack min 3.25      (extracted, after routing every net)
          hold swaps after routing: 0 cells to LVT
          setup swaps after routing: 11 cells to SLVT
          worst slack max 8.79     worst slack min 3.25

Hold before the last repair's own repair fell from -27.3 ps (TNS -1,185 ps)
to -14.0 ps (TNS -957 ps) with the balancing, and the repair needed 4,799
hold buffers against 5,687 in ``runs/017``. After routing every net again,
hold stayed at +3.25 ps, where ``runs/017`` lost 38 ps (-22.2 ps). The
last repair's stage reports (in sign-off's order, one corner a session)
give +2.89 ps of hold at FF (``gen_lane[7].u_lane/u_capture/write_data[12]``),
no slew or capacitance violator at SS, and no DRC marker. The gate copy's
net is read back from every extraction: no stage's log shows an unread
parasitics line.

Sign-off
--------

Before the run, the pending rows of the top's setup, hold, slew, port skew
and flat timing were taken out of ``signoff/pending``, on the last repair's
own figures above. ``make -k -j4 signoff-estimator checks THREADS=6
TOP_THREADS=12 SIGNOFF_JOBS=9`` ran the top's sign-off beside the own
checks, with ``make handoff THREADS=3`` beside them and CI on a clean clone
of ``8ec98b3`` after the hand-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2964 s
   PASS  electrical   13 of 13 items passed, 2960 s
   PASS  clocks       16 of 16 items passed, 4290 s
   PASS  ir           2 of 2 items passed, 5252 s
   PASS  routing      5 of 5 items passed, 5810 s
   SIGNOFF PASS estimator: 30 passed; not applicable: frozen, antenna, faults, record

Its figures (``build/signoff/estimator/report.json``):

.. code-block:: text

   setup/func/SS   0.008786 ns, u_analysis/lane[1]$_SDFFE_PP1P_/QN to u_analysis/bin_word[5]$_DFF_P_/D
   setup/func/TT   0.17297 ns;  setup/func/FF 0.24564 ns
   hold/func/SS    0.00803 ns, cap7_word[12] to gen_lane[7].u_lane/u_capture/write_data[12]$_DFF_P_/D
   hold/func/TT    0.006553 ns; hold/func/FF 0.002884 ns, the same path
   slew/func/SS    0 pins over; worst gen_lane[4].u_lane/u_updater/_0933_/A 0.3036 ns (at most 0.32)
   port_skew/func/SS/clk_core  0.012078 ns (at most 0.0444), gen_lane[3].u_lane/u_capture/write_data[4]$_DFF_P_/CLK at 0.6531, mean 0.641
   slew/func/TT    26.898 ps (at most 60), u_analysis/dividend[16]$_SDFF_PP0_/CLK
   drop/VDD        1.7016 % (at most 2.5);  drop/VSS 1.8077 % (at most 2.5)
   total           313.9 mW on the run test=workload, mode func, corner TT
   size cells      25483 cells (at most 48000), buffers and ties aside

Port skew fell from 46.5 ps to 12.1 ps at SS, and hold at FF from
-22.2 ps to +2.9 ps. Every own check passed (``build/signoff`` logs of the
run):

.. code-block:: text

   PASS check-slice: 3 s            (1280 sliced flops, 1280 exactly on site)
   PASS check-four-state: 164 s
   PASS check-layout: 413 s
   PASS flat func SS: setup wns 3.7 ps, tns 0.0 ps, hold wns 15.6 ps, tns 0.0 ps between registers
   PASS flat func FF: setup wns 245.6 ps, tns 0.0 ps, hold wns 5.6 ps, tns 0.0 ps between registers
   PASS check-flat-timing: 1130 s
   PASS check-scan: 41 chains, 2747 s

The flat and hierarchical figures of the same paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Top's sign-off, tiles as views
     - Flat timing check
   * - hold at FF, ``cap7_word[12]`` to lane 7's ``write_data[12]``
     - +2.9 ps
     - +1.4 ps (port paths included)
   * - hold at FF, ``u_register_file/gen_bank[0].margin_value[13]`` ``SI``
     - +5.58 ps (last repair's report in sign-off's order)
     - +5.6 ps
   * - setup at FF, ``gen_lane[5].reset_n`` to ``gen_lane[0].u_lane/clear_count[1]``
     - +245.6 ps
     - +245.6 ps
   * - setup at SS, inside tile 3 (``gen_sum[1]`` adder tree)
     - not timed at the top (tile's own: +3.7 ps, ``runs/014``)
     - +3.7 ps

The worst flat setup at SS lies inside a tile, and it equals the tile's
own sign-off figure. The top's ``clk_core`` insertion in the layout check
is 605.0 to 708.1 ps at SS and 396.1 to 482.9 ps at FF (top registers,
late arrival), and 634.1 to 719.5 ps and 414.3 to 469.3 ps at the tiles'
registers in the flat check.

``make handoff`` built every view in about 820 s beside the sign-off, and
all 104 model figures agree with the routed top without drivers to the
tenth of a ps (the comparison's precision). CI gave 5 passed, 0 failed, on
``8ec98b3`` in 978 s, beside the sign-off.

Own check on damaged inputs
---------------------------

``make checks-bad`` ran on the final databases of this pass (1,694 s,
beside the release run below). Every own check failed on its damaged
input, 12 of 12, among them:

.. code-block:: text

   PASS flat_timing_fast_clock: failed as expected: FAIL flat func SS: setup wns -284.3 ps, ...
   PASS layout_top_floorplan: failed as expected: FAIL channel width um, widest 11.076, limit 10
   PASS layout_pin_order: failed as expected: FAIL estimator south edge pin order position 103: cap3_word[4], expected cap3_word[3], limit as written
   PASS checks-bad: every check failed on its damaged input

Release bars
------------

``make release-estimator SIGNOFF_JOBS=14`` (``signoff run --release`` in
``build/signoff/estimator_release``) ran alone on the same database after
the sign-off, in about 5,340 s:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS estimator: 31 passed; not applicable: frozen, antenna, faults

The tile's release run is that of ``runs/016`` (SIGNOFF PASS, 28 checks),
on the tile database of ``runs/014``, which was not rebuilt.

Open
----

* One uninterrupted ``make signoff`` and ``make handoff`` from a clean
  checkout with an empty ``build/`` was not run. The top of this pass was
  built from its tree stage by its own targets, on the placement of
  ``runs/017``.
* The last repair still routes every net again after its repairs. Hold
  kept +3.25 ps through it in this build, and nothing in the flow holds it
  there.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree and repair
     - 297 s
   * - routing
     - 3,040 s
   * - last repair with balancing and routing, flavor swaps
     - 2,465 s
   * - finish, final, GDS
     - 217 s
   * - stage reports, SS and FF, after the tree, routing and last repair
     - 549 s

The synthesis, floorplan, power grid and placement of ``runs/017`` were
not rebuilt, since none of their inputs changed.
