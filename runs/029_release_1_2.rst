Release 1.2: STATUS bit 25 as a metal-only ECO on the top of release 1.1
=========================================================================

Release 1.2 adds the flagged bit (STATUS bit 25) to every lane, made on
the routed top of release 1.1 with its spare cells alone. The change is
logically right and metal-only, and it misses setup and the slew limit
on its own new paths, so the ECO's configuration is not signed off.

Runs
----

Trial builds ran in the project's build folder on the databases of
``runs/028`` (release 1.1, commit ``1cf4345``), with ``TOP_THREADS=4`` for
the ECO's route. The release build is one clone of the repository with an
empty ``build/``:

* ``make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9`` on ``b4af8d0``
  from an empty ``build/``, started 07:41 UTC, stopped at 08:38 after
  57 min: two make processes raced on the top's synthesis checksum
  (``rm: cannot remove 'build/estimator/synth.sum.new'``), and the tile's
  last repair route was killed by the kernel's out-of-memory killer
  (13.6 GB) while a trial route and a trial sign-off ran beside it.
* The fix (``41a49bd``: the ECO's cones in the same make process as the
  top's synthesis) was pulled into the clone and ``make signoff`` started
  again in the same ``build/`` at 08:39. It stopped at 09:40 in its third
  step, since make found no rule for the tile's copy that the top's stream
  writes; ``4eaf1c5`` and the 25 check rounds of ``a62071e`` were pulled
  and ``make signoff`` started again at 09:41. Each restart rebuilt only
  the stages whose checksums had not been reached, so every stage of the
  release build ran once, from an empty ``build/``, but not in one
  uninterrupted command.

Results of the release build
----------------------------

Wall times: 2,375 s for the first start, 2,626 s for the second and
7,998 s for the third, which ended with the two top sign-offs and both
``make checks`` runs; ``make release-lane-tile`` and
``make release-estimator-eco`` ran beside it (2,666 s for the second).

* ``lane_tile``: SIGNOFF PASS (26 checks), SIGNOFF PASS under
  ``--release`` (27).
* ``estimator`` (release 1.1's top, rebuilt with the same stage
  checksums): SIGNOFF PASS (29 checks). Its last repair's route logged the
  same 934 nets routed and 34,213 kept as ``runs/028``.
* ``estimator_eco`` under ``--release``: SIGNOFF FAIL, 28 passed, failed
  ``slack`` (setup -405.3 ps at SS, -64.1 ps at TT), ``electrical`` and
  ``record`` (no row of ``estimator_eco`` in ``runs/signoff.csv``, since
  no run of it has passed to record). ``frozen``, ``equiv``, ``routing``,
  ``drc``, ``lvs``, ``ir``, ``power``, ``goals`` and ``levels`` pass:
  cells added, removed, resized and moved 0, nets rerouted 363, power
  312.89 mW at TT (1.1: 312.88), IR 1.70% VDD and 1.81% VSS, hold +8.9 ps.
  The run of the same configuration without ``--release`` in
  ``make signoff`` did not write its verdict; its log stops after
  ``crossings``.
* ``make checks`` passed on release 1.1's top. ``make checks-eco`` on
  release 1.2's: scan (41 chains), four-state, slice and layout pass, and
  flat timing fails on the change's setup (``FAIL flat func SS: setup wns
  -405.3 ps``).
* ``make eco-gds-layers``: ``PASS gds layers: M1, M2, V1, V2, M3, V3, M4,
  V4, M5, V5, M6, V6, M7 changed`` at the top, and ``PASS gds layers: no
  layer changed`` in the tile's cell (``runs/029_release_1_2/``).
* The route of the change (``eco_route_lines.txt``): 232 nets to route,
  367 routed and 34,830 kept, 0 held nets changed, the same counts as the
  trial with 4 threads.

``make handoff`` (release 1.2's views) and ``make handoff-lef-compare``
were not run for this record; the session ended first.

``runs/estimator_eco.png`` shows the changed top from this build: the
used spares in green, their nets in blue, the free spares in light blue,
the tiles and memories in red.

Changed registers and patch
---------------------------

``flow/eco/cones.py`` on the two synthesized netlists (release 1.1's and
the patched RTL's, both with release 1.1's settings):

::

    outputs of the cut designs: 12345 proved equal, 8 changed, each refuted by SAT
      u_register_file.lane_read_word[121]$_SDFF_PN0_.D: 13 gates with strash;collapse;strash;dch -f;map -a;topo (tried [14, 13, 13, 15])
      u_register_file.lane_read_word[25]$_SDFF_PN0_.D: 13 gates with strash;collapse;strash;dc2;amap;topo (tried [14, 18, 13, 13])

The eight changed next states are bit 25 of each lane's read word, as
expected. Each lane's patch is 13 gates: the OR of the lane's seven FLAGS
bits (6 gates), the lane select, access and status decode and results
valid (4), an inverter on the old net and the final ``OAI21`` that adds the
new term to it. The leaves are the ``QN`` outputs of ``SDFH`` flops, so
several gates only restore polarity.

Cause of the timing miss
------------------------

Every leaf register and every changed register sits in the register bank
at x = 594 to 683 um of the spine. The spine holds spare groups in two
rows at a pitch of about 47 um, so the 10 groups within 100 um of the bank
hold 50 logic spares and 10 buffers, and the patch needs 104 gates. The
lanes whose gates must stand 150 to 250 um away cross that distance twice
(out from their leaves and back to their register) on x1 spares, whose
long nets take 200 to 400 ps each at SS and exceed the 320 ps slew limit.
The flag registers also launch about 85 ps after the read word registers
capture, behind the results clock gates and their balancing stages. The
nearest lanes pass with about +100 ps.

Three attempts, each a different placement of the patch:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Attempt
     - Setup at SS through the patch
     - Build
   * - 1: one mapping for all eight pins (98 gates, ``_280_`` and
       ``_281_`` shared by all lanes), each gate on the nearest free spare
       of its own kind to the registers it feeds (``a7a1dac``)
     - -1,048.1 ps routed (sign-off; TT -680 ps, FF -455 ps; 211 pins over
       the slew limit at SS)
     - trial, routed and signed off: every other check passed but
       ``record``
   * - 2: each pin mapped on its own (116 gates), a gate may take another
       kind with inputs joined or tied, placement annealed on squared net
       lengths
     - -425 ps on placement parasitics (``ECO_ESTIMATE``)
     - trial, placed only
   * - 3: the fewest-gate mapping of four ABC scripts (104 gates), the
       annealing on a net-delay model, no hold delay cell among the
       leaves' copies, 18 spare buffers repeating the long nets
       (``310e84f``)
     - -405.3 ps routed (own timing on the extraction; FF +93.7 ps; 137
       pins over the slew limit at SS, 16 at FF)
     - trial routed, and the release build

Attempt 3 on the trial top, setup endpoints at SS (``flow/eco/timing.tcl``):

::

    u_register_file/lane_read_word[57]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1479.57 1884.87 -405.30 (VIOLATED)
    u_register_file/lane_read_word[217]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1456.58 1792.05 -335.47 (VIOLATED)
    u_register_file/lane_read_word[25]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1472.79 1722.43 -249.64 (VIOLATED)
    u_register_file/lane_read_word[185]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1462.00 1642.02 -180.02 (VIOLATED)
    u_register_file/lane_read_word[89]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1478.67 1638.17 -159.51 (VIOLATED)
    u_register_file/lane_read_word[153]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1479.74 1546.04  -66.30 (VIOLATED)

The misses stand in ``signoff/pending`` (``estimator_eco:slack`` and
``estimator_eco:electrical``). A change that meets 888 ps at SS would
need spare groups near the register bank for about 100 gates, or a
register that holds the OR of each lane's flags, written with FLAGS, so
that each lane's patch shrinks to a few gates; the second needs a spare
flop near each bank and was not tried.

Route of the change
-------------------

The trial of attempt 1 reached the wire-keeping stage's tenth check round
with one finding left and would then have routed every net again, which
a metal-only change must not do; it was stopped. Attempt 3's trial ran
25 rounds at most (``ECO_ROUTE_ROUNDS``), and ended after its twelfth:

::

    eco route: 0 cells changed or added, 232 nets to route (0 of them unchanged but routed again by the global router), 34965 nets keep their wires
    eco route: check of round 9, 92 findings of the router's checker, 1 of them with a routed net, shorts or minimum areas: 1 routed and 1 kept nets lose their wires
    eco route: 135 kept nets released into the route by violations and findings
    eco route: 367 nets routed (0 of them kept nets left ordinary and routed again by the router), 34830 kept their wires, 0 held nets changed

What was not run
----------------

The patched bench has no STATUS read aimed at the exact cycle of the
results write: the rise is seen by back-to-back polls of the last busy
lane and by the rule that the first read showing results valid must show
flagged as FLAGS gives. The router's checker findings between two kept
wires (92 to 106 in the trial's rounds) are not counted by any check, as
in release 1.1.
