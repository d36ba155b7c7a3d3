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
   * - synthesis (27,267 cells)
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
