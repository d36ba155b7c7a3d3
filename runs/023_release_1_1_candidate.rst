Release 1.1 candidate: one build with spares, delay cells and the kept-wire repair
=================================================================================

One ``make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`` ran from an
empty ``build/`` on a clean clone of commit ``7c6007f``, started at 03:35
UTC. That commit had emptied ``flow/common/eco_route_finish.tcl`` by
mistake, and the clone was fast-forwarded to ``a67d31c``, which restores
the file and changes nothing else, 25 minutes in, while the tile was being
routed and before either level's last repair read it. So the run is not a
clean build of one commit, and it is not release 1.1. The tables of
``runs/023_release_1_1_candidate/`` were written from its databases by
``make top-baseline BASELINE_BUILD=... BASELINE_DIR=...`` (commit
``c33cde9``'s scripts, as in ``runs/020``).

What changed against release 1.0
--------------------------------

* Spare cells at both levels (``runs/021``).
* Hold repair at every stage may use the LVT delay cells (``HBnxp67``),
  which the platform's don't-use list bars with every ``*xp*`` cell.
* The memories' clock buffers hang two tree levels above their lane's
  leaf, so that a memory's clock leads the registers that feed it.
* The top's scan chains are stitched by clock net first, then by location.
* Both last repairs keep the wires that their repair does not touch
  (``runs/022``), with the top's hold margin left at 16 ps.

Tile
----

.. code-block:: text

   eco route: 116 cells changed or added, 265 nets to route (34 of them unchanged but routed again by the global router), 42139 nets keep their wires
   [INFO DRT-0199]   Number of violations = 496.        (first pass)
   [INFO DRT-0199]   Number of violations = 0.          (repair passes, fifth)
   eco route: 265 nets routed, 41609 kept their wires, 530 kept nets changed by the router's repair passes
   setup swaps after routing: 106 cells to SLVT
   worst slack max 5.87     worst slack min 7.77

The tile's last repair is the wire-keeping stage. Sign-off on its database
gave SIGNOFF PASS (26 checks, lock not applicable in the clone), with setup
+5.866 ps at SS and hold +7.772 ps at FF, equal to the last repair's own
figures to 0.01 ps. Placed cells are 42,331, of them 416 spares
(41,915 without them, 42,111 in release 1.0), utilization 63.6%, power
23.9 mW at TT, static drop 0.39%, clock slew 18.2 ps.

Top
---

The tree stage inserted 391 hold buffers (4,753 in release 1.0) and routing
60 (589). The last repair inserted 1,507 at its 16 ps margin (4,799), and
its route did not keep the wires:

.. code-block:: text

   eco route: 1580 cells changed or added, 3122 nets to route (17 of them unchanged but routed again by the global router), 33255 nets keep their wires
   [INFO DRT-0199]   Number of violations = 3114.       (first pass)
   [ERROR DRT-1231] Pin gen_lane\[2\].u_lane/u_updater/sample_square\[5\]$_DFF_P_/D does not have access point
   eco route: attempt 1, 4 nets at cells without access routed again
   [ERROR DRT-1231] Pin gen_lane\[3\].u_lane/u_updater/last_word\[10\]$_DFF_P_/SE does not have access point
   eco route: attempt 2, the wire-keeping route failed, every signal net routed again along its guide
   [INFO DRT-0199]   Number of violations = 0.
   hold swaps after routing: 2 cells to LVT
   setup swaps after routing: 8 cells to SLVT
   worst slack max 3.44     worst slack min -1.35

Routing every net again took hold from the repair's +16 ps to -1.35 ps,
as in release 1.0, where the same margin left +3.25 ps.

.. list-table:: Hold buffers of the top by class at FF (``hold_classes_eco.tsv``)
   :header-rows: 1

   * - Class
     - Tree
     - Route
     - Last repair
     - Release 1.0, all stages
   * - capture port to capture register
     - 246
     - 12
     - 127
     - 1,317
   * - tile pin to top register
     - 0
     - 0
     - 130
     - 336
   * - inside the register file
     - 0
     - 2
     - 11
     - 25
   * - into the memories
     - 0
     - 0
     - 31
     - 3,136
   * - scan paths
     - 84
     - 35
     - 1,173
     - 5,178
   * - others
     - 61
     - 11
     - 35
     - 149
   * - all
     - 391
     - 60
     - 1,507
     - 10,141

The memories' clocks now lead: 590.5 to 619.7 ps at SS against 613.5 to
716.8 ps at the registers (``clock_eco_ss_summary.tsv``), and the memory
inputs took 31 buffers. The scan paths still took 1,173 in the last
repair, most of them inside the register file.

.. list-table:: The top's own cells (``cells_eco.tsv``, the layout check's count)
   :header-rows: 1

   * - Kind
     - Release 1.0
     - This run
   * - hold buffers
     - 10,141
     - 1,958
   * - repair buffers
     - 5,819
     - 5,808
   * - clock tree, trunk, balance stages
     - 1,147
     - 1,227
   * - cells without spares
     - 42,600 (42,594 after the finish stage)
     - 34,486 (34,480)
   * - spare cells and their ties
     - none
     - 432

Sign-off and checks
-------------------

Own checks on the final databases (``make checks``, beside the top's
sign-off):

.. code-block:: text

   PASS slice: 1280 sliced flops, 1280 exactly on site, 0 within one row
   PASS four-state: 10 control outputs known after reset, 1153 scan enable nets low, 79 s
   PASS check-layout: 165 s
   FAIL flat func SS: setup wns -35.3 ps, tns -70.4 ps, hold wns 3.6 ps, tns 0.0 ps between registers: setup wns -35.3 ps
   FAIL flat func FF: setup wns 244.3 ps, tns 0.0 ps, hold wns -5.8 ps, tns -7.9 ps between registers: hold wns -5.8 ps
   PASS check-scan: 41 chains, 1222 s

The flat setup miss ends at ``gen_lane[7].u_tile/reset``, and the tiles'
clock pins arrive over 400.6 to 438.2 ps at SS; neither flat miss was
analysed.

The whole run took 8,592 s (03:35 to 05:58 UTC). The top's sign-off:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1661 s
           fail slew/func/TT: 108.43 ps (at most 60), u_register_file/gen_bank[7].stats_first[0]$_DFF_P_/CLK; 4 of 6077 pins over
   FAIL  slack        37 of 39 items passed, 1214 s
           fail hold/func/FF: -0.001351 ns (at least 0), gen_lane[1].u_tile/var_square[15] to gen_lane[1].u_lane/u_updater/sample_square[15]$_DFF_P_/D; 1 of 20165 endpoints miss, by 0.001351 ns in all
   PASS  ir           2 of 2 items passed, 2330 s
   PASS  routing      5 of 5 items passed, 2494 s
   SIGNOFF FAIL estimator (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, faults, record

Setup is +3.441 ps at SS and hold -1.351 ps at FF, equal to the last
repair's own +3.44 and -1.35 ps. Power is 314.4 mW at TT on the workload
run (313.9 mW in release 1.0), static drop 1.82%, port skew 20.3 ps, and
the layout check counts 34,912 placed cells with the spares. The clock
slew miss is on the leaf of bank 7's gated registers, the pin of
``runs/017``, and was not analysed.

Open
----

* The top's last repair fell back to routing every net: the wire-keeping
  route stopped twice on register pins without access (DRT-1231). A trial
  on the tile in which every kept net was made a special net for the
  repair passes took the first pass's 565 violations to 0 in one pass, but
  the router's writer then removed the special nets' wires (41,940 of
  41,941) and, unless every preferred access point was cleared first, it
  crashed writing the access points. Holding the kept nets as special wires
  and splicing the routed nets back, as the sign-off command's help
  describes for metal-only ECOs, is the next attempt.
* Top hold buffers of routing and the last repair: 1,567 against the
  target of 1,500, at the 16 ps margin kept for the fallback.
* The handoff, the release bars and a clean build of one commit were not
  run on this database.
