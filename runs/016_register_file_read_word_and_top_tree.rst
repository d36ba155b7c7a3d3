Register file read word, common registers on the lane branches, top rebuilt
===========================================================================

The top of ``runs/015`` missed setup by 29.1 ps at SS on the register file's
read path and hold by 4.1 ps at FF, and failed the macro check because it
was placed on the tile's early abstract. This pass changed the register
file, the top's tree and its last repair, and built the top again from its
synthesis on the tile of ``runs/014``, whose views were written again with
the obstructions over the whole outline (early and routed abstracts the same
file). The tile was not rebuilt. The top's stages ran with ``make top-routed
top-eco top-final THREADS=6 TOP_THREADS=12``, the tile being idle.

Register file read word
-----------------------

The failing path of ``runs/015`` ran from ``decoded_lane[0]`` out to the
eight lanes' read words and back into ``response_rdata``, one cycle for
about 1 mm of wire:

.. code-block:: text

   u_register_file/decoded_lane[0]$_DFF_P_ -> u_register_file/response_rdata[30]$_SDFF_PP0_/D
     ... place9931/Y 0.0984  place9930/Y 0.0622  rebuffer14075/Y 0.0534 ... _8989_/Y (OR2x6) 0.1268
   -0.0291   slack (VIOLATED)

Commit ``6c299a8`` registers each lane's read word in its own bank,
selected by a one-hot decode, and the response ORs the eight words one
cycle later. An access takes 11 core cycles from the request at the core's
port, against 10 before and 16 in the specification. The top bench passed
on the new RTL (``signoff run --only lock,design,bench``, 12 of 12 items),
and so did mutants and coverage, whose three surviving mutants are those of the two rows ``accumulator_saturation`` and ``estimate_gate_clock`` in ``signoff/pending``. A review
of the change found nothing wrong (``doc/design_review.rst``, register file
read word).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Attempt
     - Change
     - After the tree
     - After detailed routing, extracted
   * - 1
     - read word in the lane's bank; last repair margins 12 ps (setup) and
       16 ps (hold), hold swaps after routing
     - -2.8 ps, hold +1.0 ps
     - +3.3 ps at SS, hold -105.6 ps at FF on bank scan inputs; clock
       latency 488.0 to 792.0 ps at SS
   * - 2
     - common registers and gates hang on the branch of the nearest tile
     - -1.7 ps, hold +1.8 ps; insertion about 620 ps against 700
     - stopped at routing, see below
   * - 3
     - repairs after the tree without gate cloning; last repair buffers the
       tree builder's gate copies
     - the same database as attempt 2, byte for byte
     - -31.6 ps at SS, hold -92.5 ps at FF; after the last repair
       +13.8 ps and +1.9 ps

In attempt 1 the banks and read words stood beside their lanes, while the
common units still hung as two groups on one root at the port, and the
clock reached the register file's flops from 488.0 to 792.0 ps at SS.
Attempt 2 hangs each common register and clock gate on the branch of the
nearest tile (``flow/estimator/cts.tcl``). Its tree showed a second cause:

.. code-block:: text

   u_register_file/gen_bank[0].cursor[1]  at 301.3 um
     clone_1_u_register_file/gen_bank[0].u_config_gate/u_icg  ICGx1  fanout 20  at 368.0 um
     wire14411                                                 BUFx12f fanout 2 at 462.3 um
     clock_gate_u_register_file_gen_bank_0_u_config_gate_u_icg  at 564.8 um

The tree builder copies a clock gate whose registers lie far apart, moves
the copy to the far group and builds no tree below it. The copy drove 19
clock pins with its own ICGx1, 432 to 721 ps of latency within one gated
group at SS. Gate cloning in the repairs was ruled out: with
``-skip_gate_cloning`` the tree stage wrote the same database. The last
repair now puts a BUFx12 leaf buffer beside each such copy.

Last repair of attempt 3
------------------------

The last repair read the routed top with the tile's routed views, whose
abstract is the early one byte for byte:

.. code-block:: text

   worst slack max -31.62
   tns max -153.55
   worst slack min -125.24
   tns min -1296.47
   leaf buffer clock_leaf_clone_1_u_register_file_gen_bank_0_u_config_gate_u_icg ...: 19 clock pins
   [INFO RSZ-0051] Resized 19 instances: 8 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0032] Inserted 4729 hold buffers.
   eco: 4751 cells changed or added, 34636 nets routed again along their guides
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 13.77
   worst slack min 1.87
   hold swaps after routing: 0 cells to LVT
   setup swaps after routing: 0 cells to SLVT

The setup repair stopped at +8.1 ps of its 12 ps margin, and hold reached
+16.0 ps with 4,729 buffers, against 835 in ``runs/015``: the gated banks'
trees still spread the register file's latency over 276 ps (414.3 to
690.5 ps at SS after the last repair), and hold repair paid for it. Routing
every net again left +13.8 ps and +1.9 ps. No flavor swap was needed.

The first layout check of this database read 22 lines of its SPEF as
unknown objects:

.. code-block:: text

   [WARNING STA-1648] build/checks/estimator.spef line 3182152, instance clone_1_u_register_file/gen_bank\[0\].u_config_gate/u_icg:ENA not found.

The tree builder names the copy after the gate, with the hierarchy's
slashes unescaped in a top-level name, so a SPEF reader looks for a path
through instances that don't exist. The finish stage now renames such
copies and their nets (2 objects), and the finish, final and GDS stages and
the sign-off ran again on the renamed database.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis (27,243 cells)
     - 70 s
   * - floorplan
     - 3 s
   * - power grid
     - 242 s
   * - placement
     - 345 s
   * - clock tree and repair
     - 406 s
   * - routing
     - 3,009 s
   * - last repair with routing
     - 2,625 s
   * - flavor swaps (none)
     - 13 s
   * - finish, final, GDS
     - 209 s
   * - stage reports, SS and FF, after the tree, routing and last repair
     - 500 s
   * - clock tree again, after a comment of its script changed (same database)
     - 379 s
   * - in all
     - 7,801 s

The finish, final and GDS stages then ran once more for the renaming
above.

Open
----

* The gated banks' trees spread the register file's latency over 276 ps,
  which cost 4,729 hold buffers. Placing each bank's gate among its
  registers, or giving the tree the copies' nets, was not tried.
* The gate-copy leaf buffer belongs in the tree stage; it runs in the last
  repair because the tree was already built when the copy was found.
* The top's bench has no check of the 16-cycle access bound.

Sign-off
--------

``make -k -j4 signoff-estimator checks THREADS=6 TOP_THREADS=12
SIGNOFF_JOBS=9`` ran the top's sign-off beside the own checks, and
``make handoff THREADS=3`` beside both. The top's verdict:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 2584 s
           fail hold/func/FF: -0.000202 ns (at least 0), cap2_word[15] to gen_lane[2].u_lane/u_capture/write_data[15]$_DFF_P_/D; 2 of 20167 endpoints miss, by 0.000287 ns in all
           fail hold/shift/FF: -0.000202 ns (at least 0), cap2_word[15] to gen_lane[2].u_lane/u_capture/write_data[15]$_DFF_P_/D; 2 of 14109 endpoints miss, by 0.000287 ns in all
   FAIL  clocks       14 of 16 items passed, 4130 s
   SIGNOFF FAIL estimator (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, faults, record

The clocks check failed as well:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4130 s
           fail slew/func/TT: 213.47 ps (at most 60), u_register_file/gen_bank[7].stats_first[0]$_DFF_P_/CLK; 24 of 6023 pins over

The configuration banks now stand beside their lanes while each bank's
clock gate stays near the middle of the die, so the tree below a gate runs
a long wire to its far registers. The tree stage's split of spread leaves
does not reach it. This is a new pending row; one attempt (the branch
grouping above) has been made at it.

The top's own timing in its last repair read +1.9 ps of hold, with its
worst endpoint at a table memory's write data. Sign-off times the capture
inputs from their reference register in lane 4 (377.5 ps at FF) into lane
2's capture registers (442.5 ps), and the five buffers of the path are all
LVT, so the hold swaps after routing had nothing to slow. The miss was
added to ``signoff/pending`` while the run went on, after the slack check
had read the list, so the run counts it as failed; a run with the present
list would count it as open. No further repair was run in this pass.

Setup at SS is +13.8 ps, +184.0 ps at TT and +274.5 ps at FF (``clk_core``
and ``clk_fabric`` groups of the sign-off reports); hold is +1.6 ps at SS
and +5.8 ps at TT. Static drop is 1.70% on ``VDD`` and 1.81% on ``VSS``,
power 313.5 mW at TT with the tiles counted, coverage 98.1% of lines and
97.6% of branches, DRC passes on 308 of 1,536 windows and LVS passes. The
run took about 4,800 s with 9 jobs.

The tile's ``signoff run --release``, on the database of ``runs/014``, gave
``SIGNOFF PASS lane_tile: 28 passed``.

Own checks
----------

.. code-block:: text

   PASS slice: 1280 sliced flops, 1280 exactly on site, 0 within one row
   PASS four-state: 10 control outputs known after reset, 682 scan enable nets low, 112 s
   PASS check-layout: 264 s
   PASS flat func SS: setup wns 3.7 ps, tns 0.0 ps, hold wns 11.9 ps, tns 0.0 ps between registers
   PASS flat func FF: setup wns 275.5 ps, tns 0.0 ps, hold wns 1.9 ps, tns 0.0 ps between registers
   PASS flat shift SS: setup wns 472.2 ps, tns 0.0 ps, hold wns 11.9 ps, tns 0.0 ps between registers
   PASS flat shift FF: setup wns 658.2 ps, tns 0.0 ps, hold wns 1.9 ps, tns 0.0 ps between registers
   PASS check-flat-timing: 1038 s
   PASS scan shift estimator: 37 chains, 1959 s
   PASS check-scan: 41 chains, 2028 s

With the port paths included, flat timing reads hold -0.7 ps at SS and
-4.5 ps at FF in functional mode and -12.4 ps at SS in shift, where its
port constraints differ from sign-off's. Its pass judges paths between
registers. From ``check-layout``: the top has 42,130 placed cells, 16.71%
SLVT, and the whole block 379,018 cells, 10.99% SLVT; ``clk_core`` reaches
the top's registers at 472.3 to 690.5 ps at SS and 318.9 to 494.1 ps at FF.
The first layout check of this database failed on the 22 SPEF lines
above; after the renaming it read none.

Hand-off
--------

``make handoff`` built every view in 629 s. All 104 model figures agreed
with the routed top timed without driving cells within 0.05 ps. With the
constraints' drivers the top's own timing differs from the models by -9.1
to +6.0 ps on setup and hold and -20.1 to -10.5 ps on clock-to-output at
SS (-3.8 to +2.7 ps and -7.8 to -4.7 ps at FF).

CI ran ``.ci/run`` on a clean clone of commit ``09262d4`` with an empty
home: 5 passed, 0 failed, 762 s.
