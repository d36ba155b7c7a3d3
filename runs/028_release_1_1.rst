Release 1.1: hold repaired again on the routed top, both levels signed off
=========================================================================

One ``make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`` from an empty
``build/`` on a clean clone of ``1cf4345``, started 02:36 UTC, then
``make handoff`` and the release bars of both levels in the same clone.
``1cf4345`` is ``0615727`` (the second hold pass of the top) with two
changes to ``signoff/pending`` only. The tables in
``runs/028_release_1_1/`` were written from its databases by
``make top-baseline`` (``scripts/baseline.mk``).

A first build of ``0615727`` on another machine (``make signoff`` with the
same arguments, 14,644 s beside a trial, a CI run and the proof, from
18:40 UTC the day before) gave SIGNOFF PASS at both levels with the same
slacks, power and counts as below; its hand-off and release bars were
stopped with the session, and its build folder did not survive the
machine. This record's figures are those of the build of ``1cf4345``.

Cause of the top's hold miss in ``runs/027``
--------------------------------------------

``runs/027``'s last repair ended at +10.0 ps of hold on its own figures,
and the routed, extracted top read -4.86 ps at SS (sign-off -5.65 ps) on
the capture port ``cap0_word[3]``. Read on the databases of ``runs/027``
before and after the last repair's route:

* The port's path is the same wire before and after the route: the port
  buffer alone, no hold buffer. Its neighbour ``cap0_word[11]`` took a
  hold buffer and a new route, and the port's net read 14.13 fF extracted
  before the route and 8.82 fF after; the port's delay fell from 26.48 to
  17.76 ps and its buffer's from 51.29 to 45.92 ps.
* The capture register's leaf arrived 4.7 ps later after the route, over
  lane 0's branch with its balancing stage ``clock_lane0_delay1``, whose
  new nets the repair timed without wire (``EST-0027``).

The repair cannot see either: it times its own new nets without wire and
every other net with the extraction from before the route. At FF the
repair's +9.3 to +10.9 ps on the scan and tile paths read +0.9 and
-0.9 ps the same way. ``flow/estimator/eco_hold.tcl`` (``0615727``)
therefore extracts the routed result again and repairs hold on it with a
margin of 10 ps, and the wire-keeping stage routes only the nets that it
changes; its few buffers move few neighbours.

A trial of that pass on the routed top of ``runs/027`` (a scratch folder,
1,440 s): 56 endpoints under the margin, 56 buffers, 112 nets to route,
checks with a routed net 11, 5, 2, 1 and 0, 127 nets routed, 35,076 kept
their wires, 0 held nets changed; after it, hold +11.56 ps at SS and
+9.11 ps at FF, and ``cap0_word[3]`` +149.2 ps at SS behind an
``HB4xp67`` delay cell (129.3 ps at SS).

Findings of the router's checker between two kept nets stand in the
databases before any last repair and are not counted by sign-off's routing
check, which passes. Run on ``runs/027``'s routed databases for this
record: 93 on the top's ``routed.odb`` (56 end-of-line keep-out, 16 metal
spacing, 13 corner spacing, 5 end-of-line spacing, 3 minimum width) and
164 on the tile's (96, 28, 23, 14 and 3 of the same kinds). The last
check round of this build counts 91 at the top after the second hold
pass and 172 in the tile after its last repair, none with a routed net;
the tile's 8 more are not traced. They are listed here as a
weakness; no check of this project counts them.

Tile
----

Stage times of the tile (``build/lane_tile/logs``): synthesis 25 s,
global placement 123 s, placement 50 s, tree 62 s, routing 875 s, last
repair 71 s and its route 1,515 s, flavor swaps 30 s. The last repair's
route kept its wires:

.. code-block:: text

   eco route: round 0, 41772 kept nets held as special wires (738113 shapes), 0 ordinary with their wires, 275 nets to route or routed, 0 of them released by earlier rounds
   eco route: round 0, 3 violations, 3 held nets among them
   checks with a routed net: 89, 54, 30, 13, 16, 3, 0 (rounds 1 to 7; 254 to 172 findings in all)
   eco route: 460 nets routed (0 of them kept nets left ordinary and routed again by the router), 41914 kept their wires, 0 held nets changed
   setup swaps after routing: 16 cells to SLVT
   worst slack max 5.92     worst slack min 7.60

Sign-off: SIGNOFF PASS ``lane_tile`` (26 checks; lock, frozen, macros,
antenna, rebuilt, levels, faults and record not applicable), setup +5.917 ps at SS and hold +7.604 ps at FF,
equal to the last repair's own figures (+5.92, +7.60) to 0.01 ps; power
23.728 mW at TT, static drop 0.389% (``VSS``) and 0.353% (``VDD``), clock
slew 16.9 ps, port skew 33.1 ps, DRC on 36 of 112 windows and LVS
passing. The layout check counts 42,301 placed cells, 41,923 without the
378 spares (release 1.0: 42,111), SLVT 9.07%, utilization 63.40% without
fill. Every figure equals that of ``runs/027``'s tile.

The stage's proof (``make tile-eco-proof THREADS=6`` in the same clone,
beside the top's last repair, 324 s):

.. code-block:: text

   eco proof: spare_x0065_y0053_buf ahead of gen_tap\[13\].u_tap.estimate_triple\[14\]$_DFF_P_/D, 0.27 um apart, setup 160.8 ps, hold 60.4 ps
   eco route: 0 cells changed or added, 3 nets to route (0 of them unchanged but routed again by the global router), 42371 nets keep their wires
   eco route: 4 nets routed (0 of them kept nets left ordinary and routed again by the router), 42370 kept their wires, 0 held nets changed
   spare cells: 52 groups whole, 14 of them with the flop, 1 spares in use
   PASS gds layers: M1, M2, V1, V2, M3, V3, M4, V4, M5 changed, 98 s

No layer below M1 changed. The check's failing copy, with one cell moved,
is that of ``runs/022``.

Top
---

Stage times of the top (``build/estimator/logs``): synthesis 62 s, power
grid 138 s, placement 163 s, tree 109 s, routing 825 s, then the last
repair: extraction 17 s, repair 107 s, its route 1,796 s, extraction
19 s, second hold pass 98 s and its route 647 s, flavor swap choice 70 s.

.. code-block:: text

   eco route: 412 cells changed or added, 815 nets to route (16 of them unchanged but routed again by the global router), 34332 nets keep their wires
   round 0: 12 violations on held nets; checks with a routed net: 81, 33, 11, 6, 2, 1, 0 (rounds 1 to 7)
   eco route: 934 nets routed (0 of them kept nets left ordinary and routed again by the router), 34213 kept their wires, 0 held nets changed
   worst slack max 9.16     worst slack min -4.86          (eco_hold.log, the routed result extracted again)
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco route: 56 cells changed or added, 112 nets to route (0 of them unchanged but routed again by the global router), 35091 nets keep their wires
   checks with a routed net: 11, 5, 2, 1, 0 (rounds 1 to 5; 102 to 91 findings in all)
   eco route: 127 nets routed (0 of them kept nets left ordinary and routed again by the router), 35076 kept their wires, 0 held nets changed
   worst slack max 9.17     worst slack min 9.11          (eco_swap_choice.log)
   hold swaps after routing: 0 cells to LVT
   setup swaps after routing: 0 cells to SLVT

The repair inserted 331 hold buffers at its 10 ps margin (``RSZ-0032``),
and the second pass 56 more, each on a path under 10 ps on the routed,
extracted top. The first route is the same as ``runs/027``'s, the second
the same as the trial's.

Sign-off: SIGNOFF PASS ``estimator`` (29 checks; lock, frozen, antenna,
faults and record not applicable in the clone):

.. code-block:: text

   setup/func/SS 0.009173 ns, gen_lane[6].u_lane/state[1]$_SDFFE_PP0P_/QN to u_register_file/access_select[3]$_SDFF_PP0_/D
   hold/func/SS  0.009031 ns, cap0_word[20] to gen_lane[0].u_lane/u_capture/write_data[20]$_DFF_P_/D
   hold/func/TT  0.01611 ns,  cap0_word[19] to gen_lane[0].u_lane/u_capture/write_data[19]$_DFF_P_/D
   hold/func/FF  0.009387 ns, cap5_word[10] to gen_lane[5].u_lane/u_capture/write_data[10]$_DFF_P_/D
   figures: cell_area_um2=5172.8 wire_length_um=7.5947e+05 power_mw=312.88 setup_slack_ns=0.009173 hold_slack_ns=0.009031 timed_endpoints=34366

Setup +9.173 ps lies within 0.01 ps of the last repair's own +9.17 ps,
and hold +9.031 ps at SS and +9.387 ps at FF within 0.08 and 0.28 ps of
its +9.11 ps. Shift mode has the same hold figures. Clock slew 34.2 ps
(bank 1's ``variance[117]``), clock skew 66.6 ps, port skew 25.7 ps on
``clk_core`` and 2.3 ps on ``clk_fabric``, static drop 1.81% on ``VSS``
and 1.70% on ``VDD``, DRC on 308 of 1,536 windows and LVS passing,
routing with no violation. Power at TT on the workload run 312.88 mW:
the top's own clock network 8.51 mW, registers 6.31 mW, logic 1.45 mW,
leakage 2.21 mW, tiles and memories 296.62 mW (release 1.0: 8.3, 6.2,
2.6, 2.2 and 296.8 mW, 313.9 mW in all).

Own checks
----------

``make checks`` ran beside the top's sign-off, inside ``make signoff``:

.. code-block:: text

   PASS slice: 1280 sliced flops, 1280 exactly on site, 0 within one row
   PASS scan shift lane_tile: 4 chains, 38 s
   PASS four-state: 10 control outputs known after reset, 813 scan enable nets low, 73 s
   PASS layout lane_tile SS / FF, PASS layout estimator SS / FF (check-layout, 144 s)
   PASS flat func SS: setup wns 5.9 ps, tns 0.0 ps, hold wns 21.3 ps, tns 0.0 ps between registers
   PASS flat func FF: setup wns 269.5 ps, tns 0.0 ps, hold wns 5.4 ps, tns 0.0 ps between registers
   PASS flat shift SS: setup wns 516.7 ps, tns 0.0 ps, hold wns 21.3 ps, tns 0.0 ps between registers
   PASS flat shift FF: setup wns 681.7 ps, tns 0.0 ps, hold wns 5.4 ps, tns 0.0 ps between registers
   PASS scan shift estimator: 37 chains, 1268 s
   PASS check-scan: 41 chains, 1306 s

The flat hold at FF that failed in ``runs/027`` (-3.6 ps into lane 1's
updater) reads +5.4 ps, with port paths too; its worst endpoint is now
``gen_lane[6].u_lane/u_updater/sample_square[13]``. The layout check
counts 33,738 placed cells at the top, SLVT 20.88% (top) and 10.14%
(block), utilization 59.55% without fill, insertion of ``clk_core`` at the
top's registers 643.6 to 714.4 ps at SS and 428.6 to 490.7 ps at FF, and
inside the tile 223.3 to 296.3 ps and 132.5 to 174.3 ps. Flat timing puts
the tiles' registers at 636.0 to 742.9 ps at SS and 421.9 to 488.2 ps at
FF.

With port paths included, which the check leaves to each level's own
sign-off (its port budgets count from the mean arrival of every register
of the flat session, which the tiles' registers pull early), flat timing
reads hold +12.2 ps in functional mode at SS and -1.8 ps in shift mode at
SS (+1.8 ps at FF), the latter on ``cap0_word[20]`` into lane 0's capture
register. Sign-off, with the top's own registers, reads +9.0 ps on that
path in both modes. Listed here as a figure that no check judges.

Hand-off and release bars
-------------------------

After ``make signoff`` ended (exit 0), four targets ran side by side in
the same clone from 04:54 UTC:

.. code-block:: text

   make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9:  7,947 s (02:36 to 04:48 UTC, beside one CI run and the proof), exit 0
   make handoff THREADS=3:                  330 s, exit 0; model_compare.tsv: 104 figures, each equal to the top timed without driving cells to 0.1 ps
   make release-lane-tile SIGNOFF_JOBS=4:   568 s, SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   make release-estimator SIGNOFF_JOBS=8:   2,174 s, SIGNOFF PASS estimator: 30 passed; not applicable: lock, frozen, antenna, faults
   make top-baseline:                       558 s, exit 0

With ideal edges at the ports the models differ from the top timed with
the constraints' input drivers (model less top) by -12.0 to +7.6 ps on
setup and hold and -17.9 to -10.6 ps on clock-to-output at SS, and -4.4 to
+3.0 ps and -7.5 to -4.8 ps at FF. ``signoff lock`` gave LOCK PASS in the
project's checkout on ``1cf4345`` (18 locked files, no pending row off the
locked list); the lock is not applicable in the clone.

Open after this run: the two testbench rows of ``signoff/pending``
(``accumulator_saturation``, ``estimate_gate_clock``), both from release
1.0; the findings of the router's checker between kept wires and the
flat shift hold on a capture port, listed above, which no check judges.

Baseline of 1.1 against 1.0
---------------------------

``make top-baseline`` (``scripts/baseline.mk``, 558 s, beside the release
bars) wrote the tables of ``runs/028_release_1_1/`` from this build's
databases: ``cts.odb`` and ``routed.odb`` with the tile's early views, and
``eco.odb`` (after the second hold pass and the flavor swaps) with its
routed views, as the stage reports read them.

.. list-table:: Hold buffers of the top by class at FF (``hold_classes_*.tsv``), release 1.1 against 1.0
   :header-rows: 1

   * - Class
     - Tree
     - Route
     - Last repair
     - Worst endpoint at FF: slack, launch and capture clock
   * - capture port to capture register
     - 256
     - 45
     - 85
     - ``cap5_word[10]``: 9.4 ps, 404.2 and 454.7 ps
   * - tile pin to top register
     - 0
     - 0
     - 121
     - ``gen_lane[0].u_lane/u_updater/sample_square[9]``: 23.5 ps, 259.1 and 457.6 ps
   * - inside the register file
     - 2
     - 0
     - 17
     - ``u_register_file/lane_read_word[228]``: 24.0 ps, 403.6 and 466.1 ps
   * - scan paths
     - 58
     - 19
     - 129
     - ``u_analysis/partial[8]`` ``SI``: 12.1 ps, 402.2 and 466.9 ps
   * - others
     - 40
     - 6
     - 35
     - ``gen_bank[0].variance[57]`` ``SE`` from ``scan_en``: 25.8 ps
   * - top register to tile pin, into and out of the memories
     - 0
     - 0
     - 0
     -
   * - all, release 1.1
     - 356
     - 70
     - 387 (331 by the repair, 56 by the second pass)
     -
   * - all, release 1.0 (``runs/020``)
     - 4,753
     - 589
     - 4,799
     - scan 5,178, memories 3,136, capture ports 1,317 of 10,141

Routing and last repair together took 457 hold buffers (target of 1.1: at
most 1,500). The capture ports are the largest class, 386 of the 813
buffers: their budgets count from the register nearest the mean arrival
(404.2 ps at FF), with a minimum input delay of 0, and their capture
registers are clocked 50 to 55 ps later (454.7 ps at the worst, 459.5 ps
on average), which each capture input makes up with delay cells. The port
budgets are the requirements' and stay as they are.

The top's own cells (``cells_eco.tsv``): 33,352 at the last repair without
the 392 spares and their ties, 33,346 after the finish stage removes its
dead cells (target: at most 39,000; release 1.0: 42,594): registers
6,023, logic 14,899, the netlist's buffers and inverters 4,544, clock tree
815 buffers, 102 trunk, root and leaf cells and 261 balance stages, repair
buffers 5,867, hold buffers 813, ties 3. The layout check counts 33,738
with the spares.

Clock arrivals (``clock_*_summary.tsv``, ``clock_*_histogram.tsv``,
``clock_*_groups.tsv``):

.. list-table::
   :header-rows: 1

   * - Pins
     - After the tree, SS
     - After the tree, FF
     - After the last repair, SS
     - After the last repair, FF
   * - top registers (5,892)
     - 564.9 to 679.3 ps
     - 375.1 to 479.4 ps
     - 605.1 to 671.7 ps (mean 646.0)
     - 403.5 to 461.4 ps (mean 430.7)
   * - memories (16)
     - 540.3 to 563.1 ps
     - 360.8 to 370.8 ps
     - 573.9 to 608.8 ps
     - 390.9 to 407.8 ps
   * - tile clock pins (8)
     - 366.7 to 372.9 ps
     - 253.4 to 259.0 ps
     - 396.0 to 427.9 ps
     - 275.9 to 299.2 ps
   * - tile insertion in the views
     - 250.3 ps
     - 155.9 ps
     - 234.8 ps
     - 140.1 ps

After the last repair 5,459 of the 5,892 registers arrive between 620
and 660 ps at SS and 5,593 between 420 and 440 ps at FF. The tables of
the tree and routing stages are the same files as ``runs/027``'s; after
the last repair the arrival summaries are the same, and one register lies
in the next 10 ps bin of each histogram.
