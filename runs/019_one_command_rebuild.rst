One ``make signoff`` and ``make handoff`` from an empty build folder
=====================================================================

The machine of the earlier passes was replaced, and nothing of their
``build/`` folder was left. Commit ``0b3819c`` (main) was cloned into a
folder of its own, with ``build/`` a link to an empty folder, and built
by one command, with nothing else running beside it but one CI run in its
first phase (below):

.. code-block:: text

   make signoff THREADS=6 TOP_THREADS=12 SIGNOFF_JOBS=9
   start 2026-12-22T19:16:54Z, end 2026-12-22T20:59:17Z, exit status 0, 6,143 s

then by ``make handoff THREADS=3`` (exit status 0, 308 s), beside the
release runs below. No stage was stopped, started again or run by hand.
CI (``.ci/run``) ran on a clean clone of the same commit with an empty
HOME during the first phase, from 19:17 to about 19:23: 5 passed, 0
failed, in 383 s.

Phases
------

The times are those of the files each phase ends with
(``build/*/stage_times.log`` gives each stage's own time).

.. list-table::
   :header-rows: 1

   * - Phase of ``make signoff``
     - Wall clock (UTC)
     - What ran
   * - 1
     - 19:16:54 to 19:28:24
     - the tile through its clock tree and its early views (done 19:23:19);
       the top's synthesis, floorplan, power grid and placement
   * - 2
     - 19:28:24 to 19:58:21
     - the tile's routing, last repair, GDS and routed views; the top's
       clock tree and routing (done 19:54:42)
   * - 3
     - 19:58:21 to 20:21:01
     - the tile's sign-off (done 20:04:12); the top's last repair, finish,
       final and GDS
   * - 4
     - 20:21:01 to 20:59:17
     - the top's sign-off; ``make checks`` beside it (done 20:39:04)

Stage times, in s:

.. list-table::
   :header-rows: 1

   * - Level
     - synth
     - place
     - tree
     - route
     - last repair and swaps
     - final and GDS
     - sign-off
   * - ``lane_tile``
     - 91
     - 216 (global and detailed)
     - 63
     - 950
     - 963
     - 18
     - 350
   * - ``estimator``
     - 40
     - 169 (after a power grid of 134)
     - 107
     - 1,452
     - 1,253
     - 105
     - 2,290 (about)

The estimate of the previous pass (about 4 h 15 min) took its stage times
from runs that shared the machine with other runs; alone, the top's routing
took 1,452 s (3,040 s in ``runs/018``) and its last repair 1,247 s
(2,465 s).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lane_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS estimator: 29 passed; not applicable: lock, frozen, antenna, faults, record
   PASS check-slice: 1280 sliced flops, 1280 exactly on site, 0 within one row
   PASS check-four-state: 10 control outputs known after reset, 683 scan enable nets low
   PASS check-layout
   PASS flat func SS: setup wns 3.7 ps, tns 0.0 ps, hold wns 15.6 ps, tns 0.0 ps between registers
   PASS flat func FF: setup wns 245.6 ps, tns 0.0 ps, hold wns 5.6 ps, tns 0.0 ps between registers
   PASS flat shift SS: setup wns 469.6 ps, tns 0.0 ps, hold wns 15.6 ps, tns 0.0 ps between registers
   PASS flat shift FF: setup wns 656.7 ps, tns 0.0 ps, hold wns 5.6 ps, tns 0.0 ps between registers
   PASS check-scan: 41 chains

The lock check is not applicable in the clone, which has no locked
originals beside it; ``signoff lock`` in the project's own checkout, on the
same commit, gave LOCK PASS (0 of 2 locked files missing or changed). It
is the one check fewer than in ``runs/014`` (27) and ``runs/018`` (30).

Same database as the release records
------------------------------------

``signoff run --record`` wrote ``runs/signoff.csv`` again from both runs,
and the file came out equal to the committed one, all 27 figures (among
them wire length 762,815 um at the top and 210,677 um in the tile, setup
+8.786 ps and hold +2.884 ps at the top, +3.675 ps and +6.371 ps in the
tile, power 313.856 mW and 23.7452 mW). The three routed pictures in
``runs/`` drawn again from this run's GDS by ``scripts/gds_picture.py``
were byte for byte the committed ones. The top's last repair gave the
same lines as in ``runs/018``:

.. code-block:: text

   worst slack max 8.79    tns max 0.00
   worst slack min 3.25    tns min 0.00
   flavor swaps written: 11

The tile's last repair:

.. code-block:: text

   flavor swap round 1: 404 cells to SLVT, setup wns 2.30 ps
   flavor swap round 2: 27 cells to SLVT, setup wns 3.68 ps
   worst slack max 3.68    worst slack min 7.45

So the figures of ``runs/014`` (tile) and ``runs/018`` (top) are those of
this one-command build of commit ``0b3819c``. Sign-off's figures
(``build/signoff/*/report.json``):

.. code-block:: text

   lane_tile  setup/func/SS  0.003675 ns; setup/func/TT 0.20669 ns; setup/func/FF 0.244 ns (register endpoints)
              hold/func/FF   0.006371 ns; hold/func/TT 0.013938 ns; hold/func/SS 0.021075 ns
              port_skew/func/SS/clk_core 0.031977 ns (at most 0.0444)
              slew/func/TT   17.762 ps (at most 60); drop/VDD 0.373 %, drop/VSS 0.40957 % (at most 0.5)
   estimator  setup/func/SS  0.008786 ns; setup/func/TT 0.17297 ns; setup/func/FF 0.24564 ns
              hold/func/FF   0.002884 ns, cap7_word[12] to gen_lane[7].u_lane/u_capture/write_data[12]
              port_skew/func/SS/clk_core 0.012078 ns (at most 0.0444)
              slew/func/TT   26.898 ps (at most 60); slew/func/SS worst 0.3036 ns (at most 0.32)
              drop/VDD 1.7016 %, drop/VSS 1.8077 % (at most 2.5); total 313.9 mW at TT

The tile's setup at TT and FF counts register endpoints; the worst path in
its ``setup.rpt`` at TT is an output path, ``estimate_triple[6]`` to
``scan_out[0]``, at +153.2 ps, the figure that ``runs/014`` and the README
give.

With the port paths included, the flat check reads hold +3.4 ps at SS and
+1.4 ps at FF in functional mode, and -7.6 ps at SS and -6.6 ps at FF in
shift, where its port constraints differ from sign-off's (``runs/016``);
its pass judges paths between registers, and sign-off's shift hold passes.

Hand-off
--------

``make handoff THREADS=3`` built every view into ``build/handoff`` in
308 s and read each back: GDS with the tiles merged, abstract LEF, both
netlists and the memories' black boxes, late and early Liberty at SS and
FF, SPEF of both levels, SDC of both modes. All 104 model figures agree
with the routed top timed without driving cells (``model_minus_top_no_driver_ps``
0.0 in every row of ``build/handoff/model_compare.tsv``). With the
constraints' drivers, the top's own timing minus the model spans -20.1 to
+9.6 ps at SS and -7.8 to +3.2 ps at FF, as in ``runs/018``.

Release bars
------------

Run on the same database after ``make signoff``, beside the hand-off:

.. code-block:: text

   make release-lane-tile SIGNOFF_JOBS=6    395 s
   SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   make release-estimator SIGNOFF_JOBS=12   2,651 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS estimator: 30 passed; not applicable: lock, frozen, antenna, faults

Both release runs pass with one check fewer than in ``runs/016`` (28) and
``runs/018`` (31), the lock check, for the reason above.

Open
----

* The last repair of the top still routes every net again after its
  repairs. Hold kept +3.25 ps through it in this build as in
  ``runs/018``, and nothing in the flow holds it there; a wire-keeping
  ECO was not tried again.
* The two mutant survivors of the top bench stand in ``signoff/pending``.
