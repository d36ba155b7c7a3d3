Clock leaves split at the tree, constraints read after the parasitics
=====================================================================

The top of ``runs/016`` failed two sign-off items: clock slew at TT
(213.5 ps against 60 on 24 clock pins of the register file's banks) and
hold at FF (-0.2 ps on ``cap2_word[15]`` and ``[12]`` into lane 2's capture
registers). This pass found both causes, changed the top's tree stage and
the order in which the top's timing sessions read their constraints, and
built the top again from its synthesis on the tile of ``runs/014``, which
was not rebuilt. The stages ran with ``make top-routed top-eco top-final
THREADS=6 TOP_THREADS=12``.

Clock slew
----------

The 24 pins hung on three leaves that the tree stage's split did not
reach, read from the final database of ``runs/016``:

.. code-block:: text

   driver max_length14413 BUFx16f_ASAP7_75t_SL at 772.7 37.3, fanout 5, sinks x 654.6..772.7
     u_register_file/gen_bank[7].stats_first[0]$_DFF_P_/CLK  213.5
   driver wire14412 BUFx16f_ASAP7_75t_SL at 801.8 37.3, fanout 7, sinks x 801.8..938.7
     u_register_file/gen_bank[7].last_pass[4]$_DFF_P_/CLK    115.6
   driver clock_leaf_clone_1_u_register_file_gen_bank_0_u_config_gate_u_icg BUFx12_ASAP7_75t_L
     at 368.0 31.3, fanout 20, sinks x 301.0..433.0
     u_register_file/gen_bank[0].cursor[1]$_DFF_P_/CLK        73.9

The first two are buffers that the tree builder's own repair of its nets
(``-repair_clock_nets``) put on the leaf of bank 7's gated tree, left at
the branch point 118 um from their registers. The third is the leaf buffer
that the last repair gave the tree builder's copy of bank 0's clock gate,
beside the copy and 132 um across its 20 registers. The tree stage split
and moved only the tree builder's own leaf buffers (``clkbuf_*``) whose
loads were all flops, so none of these three was touched.

The tree stage now takes every leaf, whatever placed its driver. A leaf
whose registers span more than 50 um is split into stretches of at most
30 um, and a leaf buffer more than 10 um from the centre of its registers
is moved there. A gate copy gets a ``BUFx12`` leaf buffer for each stretch
in the tree stage, and the last repair no longer adds one. In this pass
the tree stage split 12 leaves (15 copies of their buffers, 3 leaf buffers
behind gate copies) and moved 33 leaf buffers. On the routed top, before
the last repair, the highest clock pin slew at TT was 40.3 ps (a table
memory's clock pin) and 27.6 ps at a register, by a probe with the flow's
extraction.

Hold at the capture inputs
--------------------------

Sign-off times the top on the tile's Liberty views and reads the SPEF
before the constraints. The tree, route and last repair stages read the
constraints first. The port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``), and that register depends on the
wire. On the final top of ``runs/016`` at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its clock at FF
     - Hold of ``cap2_word[15]``
   * - constraints before parasitics (the flow of ``runs/016``)
     - ``u_register_file/gen_bank[3].cursor[0]``
     - 385.9 ps
     - +8.3 ps
   * - parasitics before constraints (sign-off's order)
     - ``gen_lane[4].u_lane/access_index[2]``
     - 377.5 ps
     - -0.2 ps
   * - sign-off
     - ``gen_lane[4].u_lane/access_index[2]``
     - 377.5 ps
     - -0.2 ps

In sign-off's order the flow's own timing gives sign-off's reference and
its miss to the tenth of a ps, so the miss was never seen by the last
repair. Every stage of the top now reads the constraints once its
parasitics are in (the tree and route stages on the placement estimate,
the last repair and the stage reports on the extraction).

A first version also counted the tiles' registers in the mean, written
beside each view, on the belief that sign-off reads the top flat. Its
reference stood 4 ps earlier than sign-off's on the same database, and it
was taken out before the top was rebuilt (commits ``ed6b370`` and
``169ff59``).

Access time
-----------

The top bench now fails an access that takes more than 16 core cycles
(``+access_bound``). It places the core's request and acknowledge from the
AHB-Lite bus and the clock edges, since sign-off refuses probes inside the
design, and its figure can read up to 2 cycles high. Every test read 10 to
12 on the RTL and on the final netlist of ``runs/016``, and the workload
test failed with ``+access_bound=10``, as the RTL takes 11:

.. code-block:: text

   BENCH FAIL:  read of 0000 takes up to 11 core cycles from request to acknowledge, bound 10 (core cycle 185, fabric cycle 82, workload)

Rebuilt top
-----------

.. code-block:: text

   cts:   spread leaves split: 12, with 15 copies of their buffers and 3 leaf buffers behind gates
          leaf buffers moved to their registers: 33
          worst slack max -1.70    worst slack min 1.90
   route: worst slack max -85.40   worst slack min -20.51    (global route, before repair)
          worst slack max -0.14    worst slack min 5.01      (global route, after repair)
   eco:   worst slack max -23.55   worst slack min -111.59   (extracted, before repair)
          [INFO RSZ-0032] Inserted 5687 hold buffers.
          eco: 5707 cells changed or added, 34083 nets routed again along their guides
          [INFO DRT-0199]   Number of violations = 0.
          worst slack max -9.93    worst slack min -25.26    (extracted, after routing every net)
          setup swaps after routing: 9 cells to SLVT
          worst slack max 0.49     worst slack min -25.26

The hold repair reached +16.0 ps on every endpoint before routing, and
routing every net again left two capture inputs of lane 7 below zero. In
sign-off's order, one corner a session, on the final database:

.. code-block:: text

   FF  gen_lane[7].u_lane/u_capture/write_data[28]$_DFF_P_/D  460.65  438.47  -22.18 (VIOLATED)
       u_register_file/gen_bank[0].last_pass[0]$_DFF_P_/SI    421.42  419.23   -2.19 (VIOLATED)
       gen_lane[7].u_lane/u_capture/write_data[22]$_DFF_P_/D  459.13  456.96   -2.17 (VIOLATED)
   TT  gen_lane[7].u_lane/u_capture/write_data[28]$_DFF_P_/D  538.35  518.88  -19.47 (VIOLATED)
   clock pin slew: worst 39.8 ps at TT (gen_lane[1].u_lane/u_table_memory/u_regfile/rclk), 0 over 60

The path runs from the port through its input buffer (``input12488``, at
the south edge) over 84 um to the register, a 25.5 ps wire at FF, with no
hold buffer, because it had more than 16 ps when the repair ran. The
clock tree's nets are routed again with the rest, and their arrivals at
FF moved by 3 to 12 ps between the route and last repair reports.

Hold repair keeping the wires
-----------------------------

A stage after the last repair put hold buffers on the 11 endpoints under
10 ps (18 buffers), with every unchanged cell locked, and routed only the
nets that the incremental global route took apart. The detailed router
routed every net again over its old wire, with and without the guides of
the nets that kept their wires:

.. code-block:: text

   hold eco: 18 cells added or moved, 33 nets to route, 44628 nets keep their wires
       Completing 10% with 0 violations.
       Completing 20% with 190452 violations.
       Completing 30% with 640478 violations.

Both runs were stopped, and the stage is not in the flow. The remaining
way is the one that the sign-off command's help on closing gives for
metal-only ECOs on sky130hd: make the kept nets special wires in a session from the DEF, route
the changed nets, and splice their wiring into the database. It was not
tried in this pass.

Setup hidden by an unread net
-----------------------------

The last repair read +0.5 ps of setup at SS, and the flat timing check
read -31.2 ps on the final database, between two of the top's own
registers:

.. code-block:: text

   23.1  369.2 ^ clock_gate_u_register_file_gen_bank_0_u_config_gate_u_icg/Y (BUFx12f_ASAP7_75t_SL)
   46.0  415.2 ^ wire14411/Y (BUFx12f_ASAP7_75t_SL)
  174.5  589.7 ^ clone_1_u_register_file_gen_bank_0_u_config_gate_u_icg/GCLK (ICGx1_ASAP7_75t_L)
   79.4  669.1 ^ clock_leaf_clone_1_u_register_file_gen_bank_0_u_config_gate_u_icg_3/Y (BUFx12_ASAP7_75t_L)
   ...
 1408.1   data required time     1439.2   data arrival time     -31.2   slack (VIOLATED)

The launch is the tree builder's copy of bank 0's clock gate, whose ICGx1
now drives three leaf buffers over the 132 um of its registers (23.7 fF).
The copy and its net keep the gate's hierarchical name until the finish
stage renames them, and every session of the flow that reads back its own
extraction (the route and last repair reports and the last repair itself)
could not find them:

.. code-block:: text

   [WARNING STA-1650] /tmp/tcl_PywvAE.spef line 1792174, net clonenet_1_u_register_file/gen_bank\[0\].config_clock not found.

So the net was timed without its wire, and the repairs never saw the
miss. In ``runs/016`` the copy drove one buffer beside it, and the lost
wire was short. Sign-off reads the renamed database, in which the net is
found.

Three changes follow, after the top of this pass was built, and have not
yet been through a rebuild:

* the tree stage renames the gate copies and their nets as soon as the
  tree is built, instead of the finish stage;
* a gate copy whose registers fall into more than one stretch drives its
  leaf buffers through a ``BUFx12`` beside it;
* every stage of the top fails when its log shows a parasitics line that
  names an object the reader cannot find (``STA-1648``, ``1650`` and
  ``1652``). Run on the last repair's log of this pass, the check fails:

.. code-block:: text

   [WARNING STA-1650] /tmp/tcl_CnyEHB.spef line 1792062, net clonenet_1_u_register_file/gen_bank\[0\].config_clock not found.
   FAIL: probe_check left parasitics unread

Sign-off
--------

``make -k -j4 signoff-estimator checks THREADS=6 TOP_THREADS=12
SIGNOFF_JOBS=9`` ran the top's sign-off beside the own checks, with
``make handoff THREADS=3`` and CI on a clean clone beside them. The
pending rows of hold and clock slew had been set before the run.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 4874 s
           fail slew/func/SS: 4 pins over; worst clock_leaf_clone_1_u_register_file_gen_bank_0_u_config_gate_u_icg_3/A 0.338 ns (at most 0.32)
   FAIL  slack        32 of 39 items passed, 4875 s
           fail setup/func/SS: -0.031161 ns (at least 0), u_register_file/gen_bank[0].last_pass[7]$_DFF_P_/QN to gen_lane[0].u_lane/state[2]$_SDFFE_PP0P_/D; 3 of 20132 endpoints miss
           fail hold/func/FF: -0.022175 ns (at least 0), cap7_word[28] to gen_lane[7].u_lane/u_capture/write_data[28]$_DFF_P_/D; 3 of 20167 endpoints miss [open: ...]
   FAIL  clocks       15 of 16 items passed, 5996 s
           fail port_skew/func/SS/clk_core: 0.046498 ns (at most 0.0444), gen_lane[4].u_lane/u_capture/write_data[30]$_DFF_P_/CLK at 0.6517, mean 0.6052; 3 of 264 port registers over

Clock slew at TT now passes. Sign-off's reference registers are those that
the flow's own timing picks in sign-off's order (``gen_bank[7].variance[45]``
at SS, ``gen_bank[7].last_pass[7]`` at FF), and its worst slacks equal the
probe's above to the hundredth of a ps: setup -31.16 ps at SS, +161.6 ps at
TT and +238.1 ps at FF; hold -21.2 ps at SS, -19.5 ps at TT and -22.2 ps at
FF. The setup and slew misses behind the gate copy and a new port skew miss
(46.5 ps against 44.4 on 3 of 264 port registers, which passed in
``runs/016``) were added to ``signoff/pending`` after the run.

Own checks: ``check-scan`` (41 chains, 2,643 s), ``check-four-state``,
``check-slice`` and ``check-layout`` pass. ``check-flat-timing`` fails:

.. code-block:: text

   FAIL flat func SS: setup wns -31.2 ps, tns -79.4 ps, hold wns -3.8 ps, tns -4.6 ps between registers
   FAIL flat func FF: setup wns 234.9 ps, tns 0.0 ps, hold wns -2.2 ps, tns -2.2 ps between registers

The setup path is the one above. The hold misses end at
``u_register_file/gen_bank[0].last_pass[0]`` ``SI``, clocked through the
same gate copy, and the top's own timing in sign-off's order shows them
too (-2.19 ps at FF, -3.79 ps at SS), so the flat and hierarchical figures
agree.

``make handoff`` built every view in about 1,000 s beside the sign-off,
and all 104 model figures agree with the routed top without drivers
within 0.05 ps. CI (``.ci/run`` on a clean clone with an empty ``HOME``)
gave 5 passed, 0 failed, on ``7ea9f34`` in 1,108 s beside the sign-off,
and on ``45aa900`` (the flow fixes after the build) in 908 s.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis (unchanged netlist)
     - 92 s
   * - placement
     - 403 s
   * - clock tree and repair
     - 292 s
   * - routing
     - 3,031 s
   * - last repair with routing, flavor swaps
     - 2,689 s
   * - finish, final, GDS
     - 255 s
   * - stage reports, SS and FF, after the tree, routing and last repair
     - 503 s
   * - in all, synthesis to GDS
     - 7,265 s

A first build of this pass, with the tiles' registers counted in the mean
arrival, was stopped during routing; its synthesis, placement and tree
(809 s) are not counted.

Open
----

* Rebuild the top from its tree on commit ``45aa900`` and sign it off.
* Hold at the capture inputs: the last repair routes every net again after
  its hold repair, and a path can lose its margin there. A wire-keeping
  hold repair needs the DEF route described above, or a hold margin on
  port paths that covers the swing.
* Port skew at SS: the tree balances groups to the latest, not to the
  mean that the port budgets count from.
