A build with the check rounds, stopped at the top's route
========================================================

One ``make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`` from an empty
``build/`` on a clean clone of ``01178e5`` (the held-wire route with check
rounds, ten rounds, sessions started one after another, the tile's dead
cells removed after the change), started 09:35 UTC. It is not a release
build: the tile's sign-off failed, and the top's last repair stopped.

Tile
----

The last repair changed or added 118 cells and routed 275 nets. Its checks
counted 89, 13, 3, 2 and 0 findings with a routed net after rounds 1 to 5,
and the stage ended with 465 nets routed (186 of them kept nets left
ordinary and taken up by the router), 41,909 wires kept and no held wire
changed. Sign-off:

.. code-block:: text

   FAIL  parasitics   4 of 42047 loaded nets have no or partial parasitics: _02991_, _29675_, net8173, clknet_leaf_131_clk_core_regs
   FAIL  lvs          opens: 4 of 42376 nets open (the same four)
   FAIL  routing      opens: the same four; rules/Corner_Spacing/M3: 39, rules/Corner_Spacing/M4: 2
   FAIL  drc          rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   SIGNOFF FAIL lane_tile (not signed off): 22 passed; failed: routing, drc, lvs, parasitics

Setup +4.513 ps, hold +8.033 ps, power 23.72 mW at TT.

Two faults of the stage, both found in its logs and databases:

* The four open nets are the nets released by violations and findings.
  Each session's start took the wires off every released net again, so a
  net released in round 0 and routed in round 1 lost its wire in round 2
  and was never routed again. The same four nets had no wire in the trial
  of ``runs/025`` too. A session now strips only the nets that the session
  before named to strip.
* The check counted a finding only with a net outside the kept set. The
  186 kept nets that the router took up while ordinary stayed in the kept
  set, so findings between two of them, or between one of them and a held
  net, were not counted; sign-off found 41 corner spacings of that kind.
  The check now counts a kept net whose wire differs from its signature as
  routed.

Top
---

The top's last repair stopped at its route:

.. code-block:: text

   scripts/eco_route_sessions.sh: line 11: THREADS=12: command not found

The top's command begins with its thread setting, which the wrapper ran as
a command. It now runs the command through ``env``.

Neither fix was run before this record: no build, trial or proof has run
on the stage as it now stands.
