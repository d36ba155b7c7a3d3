A build with the release-mode check rounds: tile signed off, top misses hold
==========================================================================

One ``make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`` from an empty
``build/`` on a clean clone of ``292d7e0`` (check rounds that release both
nets of a finding), started 14:46 UTC. The tile's sign-off ran first with
the pending row ``lane_tile:routing``, which sign-off asked to remove since
nothing failed under it; the clone was fast-forwarded to ``e0a5f1f``, which
removes the row and changes no file that a stage reads (the stages'
checksums read the files' content, and ``e0a5f1f`` puts the one comment
that ``88432ef`` had changed in ``flow/common/eco_route.tcl`` back), and
the tile's sign-off ran again on the same database. The top's sign-off
ran on ``e0a5f1f`` too. This run is not release 1.1: the top misses hold.
The tables in ``runs/027_release_mode_build/`` were written from its
databases by ``make top-baseline`` (``scripts/baseline.mk``).

Trials of the check round on the tile's saved change
----------------------------------------------------

Three trials ran the last repair's route (``scripts/eco_route_sessions.sh``
with ``flow/common/eco_route_finish.tcl``, 4 threads each, beside a build)
on the tile's saved change of ``runs/026`` (``build/lane_tile/eco_changed.odb``
and ``eco_kept.tcl`` of that build: 118 cells changed or added, 275 nets to
route), with commit ``04225d7``'s stage and the check modes of this commit
(``ECO_CHECK_MODE``). Round 0 and the check of round 1 are the same in all
three: 3 router violations on held nets in round 0, none in round 1, and
254 findings of the router's checker, 89 of them with a routed net.

Findings with a routed net after each clean round:

.. list-table::
   :header-rows: 1

   * - Mode
     - Checks 1 to 10
     - End
   * - unhold (``04225d7``): the kept net and its kept neighbours within 0.3 um stay ordinary with their wires
     - 89, 56, 77, 53, 52, 29, 15, 12, 5 (the build of this record's first clone, stopped after check 9)
     - did not converge in ten rounds; 696, then about 600 more kept nets left ordinary each round, which the router took up and routed beside held nets
   * - release: both nets of a finding lose their wires
     - 89, 54, 30, 13, 16, 3, 0
     - 460 nets routed, 41,914 kept their wires, 0 held nets changed, every signal net with two or more pins has a wire (42,047 nets); 57 minutes
   * - block: the kept net stays held, an obstruction 0.04 um larger than the finding's box on its layer
     - 89, then no check: rounds 2 to 7 ended with 13, then 6 router violations, shorts between an obstruction and a routed net's own path
     - stopped after round 7

``release`` is the default of the stage since this commit. The first
trial's rounds are those of the tile's last repair in a build of
``04225d7`` started for this record and stopped at its tenth round, since
the stage could not converge (the trial in a scratch folder gave the same
89, 56, 77 before it was stopped).

Tile
----

.. code-block:: text

   eco route: 118 cells changed or added, 275 nets to route (56 of them unchanged but routed again by the global router), 42099 nets keep their wires
   checks with a routed net: 89, 54, 30, 13, 16, 3, 0 (rounds 1 to 7)
   eco route: 460 nets routed (0 of them kept nets left ordinary and routed again by the router), 41914 kept their wires, 0 held nets changed
   setup swaps after routing: 16 cells to SLVT
   worst slack max 5.92     worst slack min 7.60

Sign-off on ``e0a5f1f``: SIGNOFF PASS ``lane_tile`` (26 checks; lock not
applicable in the clone), routing with no violation, DRC and LVS passing,
setup +5.917 ps at SS and hold +7.604 ps at FF, equal to the last repair's
own figures (+5.92, +7.60) to 0.01 ps; power 23.728 mW at TT. The layout
check counts 42,301 placed cells, 41,923 without the 378 spares (release
1.0: 42,111), SLVT 9.07%, utilization 63.40% without fill. The first
sign-off, on ``292d7e0``, failed only on the pending row.

The stage's proof (``make tile-eco-proof THREADS=6`` in the same clone, on
a copy of this tile, 445 s): ``spare_x0065_y0053_buf`` ahead of
``gen_tap[13].u_tap.estimate_triple[14]`` (setup 160.8 ps and hold 60.4 ps
to spare), 4 nets routed, 42,370 kept their wires, 0 held nets changed,
checks 1 and 0; ``PASS gds layers: M1, M2, V1, V2, M3, V3, M4, V4, M5
changed``, so no layer below M1 changed. The check's failing copy is that
of ``runs/022``.

Top
---

The tree stage inserted 356 hold buffers, routing 70 and the last repair
331 at its 10 ps margin (release 1.0: 4,753, 589 and 4,799). The last
repair's route kept its wires:

.. code-block:: text

   eco route: 412 cells changed or added, 815 nets to route (16 of them unchanged but routed again by the global router), 34332 nets keep their wires
   round 0: 12 violations on held nets; checks with a routed net: 81, 33, 11, 6, 2, 1, 0 (rounds 1 to 7)
   eco route: 934 nets routed (0 of them kept nets left ordinary and routed again by the router), 34213 kept their wires, 0 held nets changed
   hold swaps after routing: 4 cells to LVT
   worst slack max 9.16     worst slack min -4.86

The repair ended at +10.0 ps of hold on its own figures (``RSZ-0032``,
331 buffers) and the routed, extracted top read -4.86 ps. Two causes are
in the log and not yet traced to the failing paths: the repair timed its
new nets without parasitics (``EST-0027``, no estimated parasitics, wire
load models), and the legalizer then moved cells up to 52.1 um. Not fixed.

.. list-table:: Hold buffers of the top by class at FF (``hold_classes_eco.tsv``)
   :header-rows: 1

   * - Class
     - Tree
     - Route
     - Last repair
   * - capture port to capture register
     - 256
     - 45
     - 58
   * - tile pin to top register
     - 0
     - 0
     - 110
   * - inside the register file
     - 2
     - 0
     - 10
   * - scan paths
     - 58
     - 19
     - 122
   * - others
     - 40
     - 6
     - 31
   * - all
     - 356
     - 70
     - 331

Clock arrivals after the last repair (``clock_eco_*_summary.tsv``): top
registers 605.1 to 671.7 ps at SS and 403.5 to 461.4 ps at FF, memories
573.9 to 608.8 and 390.9 to 407.8 ps, tile clock pins 396.0 to 427.9 and
275.9 to 299.2 ps (tile views' insertion 234.8 and 140.1 ps). The top's own
cells (``cells_eco.tsv``): 33,296 without spares at the last repair,
33,290 after the finish stage (release 1.0: 42,594), 392 spares and ties,
757 hold buffers in all.

Sign-off (``e0a5f1f``): SIGNOFF FAIL ``estimator``, 27 passed, failed
slack and clocks:

.. code-block:: text

   fail hold/func/SS: -0.00565 ns (at least 0), cap0_word[3] to gen_lane[0].u_lane/u_capture/write_data[3]$_DFF_P_/D; 1 of 20165 endpoints miss
   fail hold/func/FF: -0.000905 ns (at least 0), cursor_estimate[5]$_DFF_P_/QN to u_analysis/table_bin[3]$_SDFF_PP0_/SI; 1 of 20165 endpoints miss
   fail pending/slew/*/TT: nothing fails under the pending row estimator:clocks:slew/*/TT: remove the row
   PASS  routing      5 of 5 items passed
   figures: ... power_mw=312.86 ... setup_slack_ns=0.009161 hold_slack_ns=-0.00565 ...

The shift mode fails on the same two endpoints. The clock slew row is
removed: clock slew 34.2 ps (the buffer on bank 7's leaf), clock skew
66.6 ps, port skew 25.7 ps, static drop 1.81% on VSS and 1.70% on VDD,
power 312.86 mW at TT (release 1.0: 313.9). Setup +9.161 ps and hold
-5.65 ps lie within 0.01 ps and 0.79 ps of the last repair's own figures
on the extracted database (+9.16, -4.86). Routing passes: the held-route
wires and the routed nets are clean at sign-off at both levels.

Own checks (``make checks``, beside the top's sign-off): scan (41 chains),
four-state (10 control outputs known, 813 scan enable nets low), slice and
layout pass; flat timing fails:

.. code-block:: text

   PASS flat func SS: setup wns 5.9 ps, tns 0.0 ps, hold wns 11.0 ps, tns 0.0 ps between registers
   FAIL flat func FF: setup wns 269.5 ps, tns 0.0 ps, hold wns -3.6 ps, tns -8.8 ps between registers: hold wns -3.6 ps

The flat hold miss is into ``gen_lane[1].u_lane/u_updater/sample_square[10]``,
a top register fed from tile 1. The layout check counts insertion of
``clk_core`` at 643.6 to 714.4 ps at SS and 428.6 to 490.7 ps at FF at the
top's registers, and 223.3 to 296.3 ps and 132.5 to 174.3 ps inside the
tile; SLVT 9.07% (tile), 20.91% (top), 10.14% (block).

The SS miss, read from sign-off's hold report: the path is the port's
buffer alone (``input12291``, no hold buffer), launched at the reference
register ``gen_lane[0].u_lane/u_updater/last_word[3]`` on
``clkbuf_leaf_40_clock_lane0_net`` (605.1 ps, early) and captured on
``clkbuf_leaf_44_clock_lane0_net`` (696.9 ps, late), 91.8 ps apart on two
leaves of one lane tree below a common ``clkbuf_2_0__f_clock_lane0_net``.
No clock net of lane 0 was released by the route (7 clock nets were,
in lanes 2, 3 and 5 and the register file). Why the repair saw this path
above its margin is not traced.

Handoff and release bars
------------------------

``make signoff`` ended with the top's verdict FAIL, so release 1.1 was not
made. ``make handoff THREADS=3`` and ``make release-lane-tile
SIGNOFF_JOBS=5`` ran on the database after it (below); the top's release
bar was not run.

.. code-block:: text

   make signoff:          11,058 s (14:46 to 17:54 UTC, beside the trials, a CI run and the proof), exit 2 on the top's verdict
   make handoff THREADS=3:  319 s, exit 0 (views in build/handoff)
   make release-lane-tile SIGNOFF_JOBS=5: 499 s, SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Open after this run: the top's hold at SS and FF (the last repair's
+10.0 ps became -4.86 ps on the routed, extracted top), flat hold at FF
(-3.6 ps), and the two testbench rows of release 1.0. ``signoff lock`` was
run in the project's checkout, not in the clone.
