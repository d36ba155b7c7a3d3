A build with the held-wire route, stopped at the top's last repair
=================================================================

One ``make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`` from an empty
``build/`` on a clean clone of ``4b6b1ab`` (the held-wire route of
``runs/024`` without its check rounds, the clock pin split, the top's hold
margin of 10 ps and a spare flop in one group of four), 07:20 to 08:13 UTC
(3,207 s), beside trials of ``runs/024``. It stopped in the top's last
repair and is not a release build. What it showed changed the stage.

Tile
----

The tile's last repair routed 277 nets and kept 41,770 wires (42,097 nets
with those that have none) with no kept wire changed: round 0 left 3
violations, all with held nets, and round 1 went 6, 0. The tile's sign-off
then failed two checks:

.. code-block:: text

   FAIL  routing      4 of 13 items passed, 275 s
           fail rules/Corner_Spacing/M2: 11 ...
           fail rules/Corner_Spacing/M3: 67 ... _00314_ and net7278 at 47.259 18.601 um ...
           fail rules/Corner_Spacing/M4: 2 ...
           fail rules/Lef58EolKeepOut/M3: 3, rules/Lef58EolKeepOut/M5: 3,
                rules/Lef58SpacingEndOfLine/M3: 1, rules/Lef58SpacingEndOfLine/M5: 1,
                rules/Metal_Spacing/M5: 1 (_02213_ and _28221_)
           fail rules/Min_Area/M1: 1 ... clk_core at 77.625 39.735 um
   FAIL  drc          3 of 5 items passed, 404 s
           fail rule/M2.S.6: 2, rule/M3.S.6: 22 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   SIGNOFF FAIL lane_tile (not signed off): 24 passed; failed: routing, drc

Each of the 89 spacing findings lies between a kept net and a routed one
(``_00314_`` kept, ``net7278`` routed). The router does not count those
rules against a held net's special wires, so it ended clean. The router's
checker (``drt::check_drc``) on the tile's result found 255 findings: the
same 90, and 165 on one net or between two kept nets, of the kinds that it
also finds on the routed tile before the last repair (164) and that
sign-off's check, which reads the wires back from DEF, does not report.

The minimum area on ``clk_core`` was a stub: the routed tile's clock root
also drove ``clkbuf_0_clk_core`` at (77.598, 39.690) um, a buffer without
loads that the last repair removed as a dead cell before the change took
the nets' pins, so ``clk_core`` counted as unchanged and kept its wire to
the removed pin.

Other figures of the tile's sign-off: setup +3.331 ps, hold +8.183 ps,
power 23.722 mW at TT (23.9 mW in ``runs/023`` with a spare flop in each
group, 23.7 mW in release 1.0).

Top
---

The top's last repair added one clock buffer for bank 7's four registers
(95.3 ps at SS before it) and 321 hold buffers, with 70 from routing and
356 from the tree stage; its route routed 806 nets and kept 34,330 wires.
The flavor-swap session then stopped:

.. code-block:: text

   Error: eco_swaps.tcl, 10 1 nets are named like instances, and their parasitics would be lost

``insert_buffer`` appends one number to both the buffer's and the net's
name, and both were given as ``clock_split_1``, so buffer and net were both
``clock_split_115150``. The net is now named apart.

Proof
-----

``make tile-eco-proof THREADS=6`` on this tile, with the stage of this
build: a spare buffer ahead of ``gen_tap[13].u_tap.estimate_triple[14]``
(setup 160.4 ps, hold 60.3 ps), 3 nets routed, 42,371 kept, 0 changed,
0 violations, ``PASS gds layers: M1, M2, V1, V2, M3, V3, M4 changed``,
263 s. The router's checker was not run on it. A first start of the proof
at ``THREADS=3`` began to route the tile again, because the thread count is
part of the routing stages' checksum; it was stopped within a minute, and
it had overwritten the tile's route log (the route's reports stand) and
its checksum, which was restored with the build's content and date.

Changes after this run
----------------------

* A check round after each clean round: the router's checker with every
  wire ordinary; each finding between two nets of which one was routed
  takes the routed net's wire off, and its kept net and the kept nets
  within 0.3 um on its layer stay ordinary with their wires; a short or a
  minimum area on one net takes that net's wire off.
* Rounds in sessions started one after another by
  ``scripts/eco_route_sessions.sh``: each session had started the next one
  itself and stayed in memory beneath it; four sessions of the trials were
  killed for memory (about 15.7 GB each).
* The tile's dead cells removed after the change takes the nets' pins.
* The clock split's net named apart from its buffer.

On the tile of this run (its saved change, 10 threads, nothing else
running after 09:12 UTC), the check of round 1 found the 90, which took 37
routed nets' wires and the clock root's, and left 696 kept nets ordinary;
the check of round 2 found 13. Taking the wires off the neighbours instead
of leaving them ordinary gave 285 findings in the check of round 2. With
the neighbours ordinary, one pair came back in the checks of rounds 3, 4
and 5 (``net7989`` routed, ``_29675_`` kept and ordinary since round 3, the
same corner at 113.706, 49.709 um): the router takes a net with a wire as
fixed in its first passes and counts no corner spacing against it either.
A kept net that is found again now loses its wire. On the same saved change
(5 threads, beside the build of ``runs/026``), the checks then counted 90,
13, 3, 2 and 0 findings in rounds 1 to 5: 465 nets routed, 186 of them
kept nets left ordinary and taken up by the router, 41,909 wires kept, no
held wire changed, 09:35 to 10:17 UTC.
