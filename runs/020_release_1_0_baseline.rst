Release 1.0 baseline of the top
===============================

The top of release 1.0 (commit ``ae0fa2d``) was built again in a checkout
of its own, with the commands of ``runs/019`` and ``THREADS=6
TOP_THREADS=12``: ``make -j2 tile-early-views top-synth``, then ``make
-j2 tile-routed top-routed``, then ``make top-eco``. Its hold buffers,
cells and clock arrivals were then measured by ``make top-baseline`` with
two threads, on three databases of that build:

.. list-table::
   :header-rows: 1

   * - Database
     - Stage
     - Parasitics
     - Tile views
   * - ``cts.odb``
     - after the tree and its repair
     - placement estimate
     - early views (tile after its tree)
   * - ``routed.odb``
     - after routing and the route stage's repair
     - extraction with the platform's rules
     - early views
   * - ``eco.odb``
     - after the last repair and its flavor swaps
     - extraction with the platform's rules
     - routed views

Each session loads one corner and reads the constraints after the wire,
as the top's stage reports and sign-off do. The clock summaries of the
scripts equal the lines of the build's own stage reports at both corners
after the tree and after the last repair. The rebuilt top is release 1.0's
database again. Its last repair gave the lines of ``runs/018``, and its
stage reports the same figures:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4799 hold buffers.
   worst slack max 8.79    worst slack min 3.25
   eco SS: setup wns 8.8 ps, tns 0.0 ps; hold wns 8.0 ps, tns 0.0 ps
   eco FF: setup wns 245.6 ps, tns 0.0 ps; hold wns 2.9 ps, tns 0.0 ps

The last repair of this build was stopped once and run again from the
same routed database, which it reads only. A second start of the route
stage was stopped before it wrote anything, so ``routed.odb`` is that of
the first route stage (its log line ``Inserted 589 hold buffers`` was read
before the second start wrote over the log). No ``final.odb`` was built.
The generated tables are in ``runs/020_release_1_0_baseline``, each
naming its script and database in its first line.

Hold buffers by class
---------------------

A hold buffer is an instance that ``repair_timing -hold`` made. The repair
names them ``hold<n>``, behind the hierarchy of the net that they buffer
(``gen_lane\[3\].u_lane/hold20455``), so a name without its hierarchy
misses 1,782 of the tree stage's 4,753. The stage that made each buffer is
known from the names found in the earlier databases. Each buffer is
classed by the worst min path through it at FF, in this order: a path
ending on an ``SI`` pin, a tile's ``scan_in`` or a ``scan_out`` port is a
scan path, then a path into or out of a memory, into or out of a tile, from
a ``cap*_word`` port, and between two registers of ``u_register_file``.
Every buffer of the three databases lies on a timed hold path.

In ``eco.odb`` at FF, with the worst endpoint of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Route stage
     - Last repair
     - Endpoints
     - Worst endpoint, from
     - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
   * - capture port to capture register
     - 922
     - 238
     - 157
     - 233
     - lane 7 ``u_capture/write_data[1]``, from ``cap7_word[1]``
     - 5.7
     - 393.4
     - 453.8
   * - top register to tile pin
     - 0
     - 0
     - 0
     -
     -
     -
     -
     -
   * - tile pin to top register
     - 0
     - 10
     - 326
     - 148
     - lane 2 ``u_updater/sample_square[16]``, from the tile's ``var_square[16]``
     - 14.2
     - 256.4
     - 449.2
   * - inside the register file
     - 0
     - 4
     - 21
     - 18
     - ``lane_read_word[132]``, from ``gen_bank[4].flag_bits[4]``
     - 16.4
     - 392.2
     - 448.8
   * - into the memories
     - 1,775
     - 68
     - 1,293
     - 898
     - lane 3 table memory ``raddr_in[4]``, from ``u_replay/bin_decisions[3]``
     - 10.7
     - 389.8
     - 456.4
   * - out of the memories
     - 0
     - 0
     - 0
     -
     -
     -
     -
     -
   * - scan paths
     - 2,010
     - 260
     - 2,908
     - 2,691
     - ``gen_bank[2].variance[25]`` ``SI``, from ``gen_bank[4].variance[54]``
     - 9.6
     - 392.6
     - 459.6
   * - others
     - 46
     - 9
     - 94
     - 92
     - ``u_ahb_slave/phase_wdata[5]``, from ``ahb_hwdata[5]`` (``clk_fabric``)
     - 16.3
     - 53.0
     - 60.5
   * - all
     - 4,753
     - 589
     - 4,799
     - 4,080
     -
     -
     -
     -

The launch and capture clocks are the clock network delays of the path's
report, early at the launch and late at the capture, before uncertainty
and reconvergence credit. A port's launch clock is the latency of the
register that the port budgets take as their reference. Classed in
``routed.odb`` itself, the route stage's 589 buffers fall the same way but
for one buffer moving from the memories to scan. That database read
-24.1 ps of hold at FF on a scan path and -14.1 ps on a capture input
before the last repair. Of the others, 90 buffers serve the AHB inputs,
28 the paths from ``u_core_access`` into the register file and 5 the
scan enable port.

Cause
-----

Nearly two thirds of the buffers serve paths whose capture clock arrives well
after their launch clock, and scan paths are half of them (5,178 of
10,141). The chains are stitched by location, a snake over stripes of
the core, so they hop between registers of different clock groups. 2,130
of the 2,191 scan buffers between register file banks serve a hop from
one bank to another, each bank behind clock gates of its own. A hop runs
from ``QN`` straight to ``SI``, with no logic to absorb the skew. At FF
the groups arrive over 80 ps (373 to 454 ps, below), and the 5% derates on
about 420 ps of insertion add to it where the clock paths part early. The
worst scan path:

.. code-block:: text

   392.55  392.55   clock network delay (propagated)
     0.00  392.55 ^ u_register_file/gen_bank[4].variance[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    31.62  424.17 v u_register_file/gen_bank[4].variance[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    13.83  438.00 v hold24246/Y (BUFx2_ASAP7_75t_L)
    12.03  450.04 v hold19997/Y (BUFx2_ASAP7_75t_L)
     0.43  450.47 v u_register_file/gen_bank[2].variance[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   459.60  459.60   clock network delay (propagated)
     8.00  467.60   clock uncertainty
   -32.40  435.20   clock reconvergence pessimism
     5.67  440.87   library hold time

The capture ports take their budgets from the register nearest the mean
arrival, at 393.4 ps at FF, with a minimum input delay of 0, while the
capture registers are clocked at 451.7 ps on average. Each of the 233
capture inputs carries 5.65 buffers on average for those 58 ps. The
memories need 50 ps of library hold on every input, and their clock pins
arrive late as well (427 to 436 ps at FF against a mean of 420.5 ps at the
registers):

.. code-block:: text

   389.84  389.84   clock network delay (propagated)
   456.38  456.38   clock network delay (propagated)
   -44.29  420.09   clock reconvergence pessimism
    50.00  470.09   library hold time

The tile pins take hold buffers almost only in the last repair (326 of
336), the first stage that reads the tile's routed views. Those views put
the tile's insertion at 142.2 ps at FF, against 155.1 ps in the early
views, which points to the tile's outputs launching earlier than the tree
and route stages took them. The tree stage's repair made nearly half of all the hold buffers
(4,753), on the placement estimate, and the last repair made another
4,799 after the groups were balanced again at SS on the extraction.

Cells by kind
-------------

Cells are sorted by master and name: registers are the ``DFF`` and
``SDF`` masters, the tree's own buffers are ``clkbuf_*`` (with the copies
of split leaves), the scripted trunk, roots and leaves are ``clock_*``,
the balance stages ``clock_*_delay<n>``, the gate copies ``clone*``, and
the repair buffers those named ``place``, ``wire``, ``input``,
``output``, ``rebuffer``, ``load_slew``, ``max_length`` and ``split``.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``routed.odb`` cells
     - Area (um2)
     - ``eco.odb`` cells
     - Area (um2)
   * - registers
     - 6,023
     - 2,195.44
     - 6,023
     - 2,195.44
   * - logic
     - 14,899
     - 1,577.79
     - 14,899
     - 1,577.86
   * - buffers and inverters of the netlist
     - 4,543
     - 223.04
     - 4,543
     - 223.04
   * - clock gates of the netlist
     - 25
     - 6.56
     - 25
     - 6.56
   * - clock tree buffers
     - 802
     - 187.09
     - 802
     - 187.09
   * - clock trunk, roots and leaves placed by script
     - 100
     - 25.66
     - 100
     - 25.66
   * - clock gate copies
     - 1
     - 0.26
     - 1
     - 0.26
   * - clock balance stages
     - 219
     - 22.35
     - 244
     - 24.90
   * - repair buffers
     - 5,803
     - 803.24
     - 5,819
     - 804.93
   * - hold buffers
     - 5,342
     - 389.43
     - 10,141
     - 739.28
   * - ties
     - 3
     - 0.13
     - 3
     - 0.13
   * - counted cells (all above)
     - 37,760
     - 5,431.01
     - 42,600
     - 5,785.17
   * - tap cells
     - 7,965
     - 232.26
     - 7,965
     - 232.26
   * - fill and decap
     - 1,633,954
     - 47,421.49
     - 1,622,459
     - 47,067.33

The 8 tiles (74,044.94 um2) and 16 memories (5,056.13 um2) are not the
top's own cells and are counted apart. Of the repair buffers in
``eco.odb``, 3,483 come from placement (``place*``), 1,784 are wire
buffers and 403 port buffers.

Release 1.0's figure of 42,594 cells is the layout check's count on the
final database: every instance but the tiles, the memories, the tap cells
and the fill and decap, with the ties counted. The finish stage removes 6
dead cells of the scan outputs' tie chains from ``eco.odb``, and the same
removal, done in memory by the script, leaves exactly 42,594. The hold
buffers are 23.8% of those cells and 12.8% of their area. The figure of
``runs/018`` named only the 589 and 4,799 buffers of routing and the last
repair, and the tree stage's 4,753 are in it as well.

Clock arrivals
--------------

Arrivals of ``clk_core`` are taken midway between early and late, with
the measure of the port budgets. Clock gates' own pins are left out, and
the tiles' pins are given without the tile's insertion.

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Top registers (5,878), ps
     - Memory clock pins (16), ps
     - Tile clock pins (8), ps
     - Tile insertion, ps
   * - tree, SS
     - 561.9 to 663.1 (mean 625.9)
     - 636.3 to 659.7 (644.3)
     - 369.0 to 372.2 (370.9)
     - 249.3
   * - tree, FF
     - 368.4 to 460.7 (410.2)
     - 411.6 to 427.2 (419.4)
     - 255.4 to 258.4 (257.0)
     - 155.1
   * - last repair, SS
     - 568.6 to 665.3 (641.0)
     - 653.2 to 668.7 (661.2)
     - 390.1 to 403.5 (397.1)
     - 238.3
   * - last repair, FF
     - 372.9 to 453.7 (420.5)
     - 427.3 to 436.3 (431.6)
     - 266.4 to 279.9 (274.0)
     - 142.2

Bins of 10 ps, each given by its lower edge and its count of pins:

.. code-block:: text

   tree SS         registers 560:6 590:3 600:77 610:1209 620:2793 630:1577 640:196 650:15 660:2
                   memories  630:5 640:8 650:3;  tiles 360:3 370:5
   tree FF         registers 360:6 390:207 400:3070 410:2214 420:325 430:50 440:4 460:2
                   memories  410:9 420:7;  tiles 250:8
   last repair SS  registers 560:6 590:4 600:5 610:19 620:387 630:2152 640:2928 650:361 660:16
                   memories  650:7 660:9;  tiles 390:5 400:3
   last repair FF  registers 370:6 390:4 400:72 410:2853 420:2765 430:127 440:39 450:12
                   memories  420:4 430:12;  tiles 260:2 270:6

Empty bins inside the spread are left out here and kept in the tables. At
every stage and corner the early end is bank 0's six configuration
registers that stayed on the original gate when the tree builder copied
it (562 to 573 ps at SS, 368 to 373 ps at FF), 18 to 28 ps before any
other register. The late end is the register file's configuration banks:
the 19 registers on bank 0's gate copy (mean 663.1 ps at SS and 443.5 ps
at FF after the last repair) and the banks behind the gates of banks 1,
4, 5, 6 and 7 (up to 461 ps at FF after the tree and 454 ps after the last
repair). The lanes' units, the results banks and the analysis unit fill
the middle. Lane 3's units lead the lanes after the tree (399 to 402 ps
mean at FF). At SS after the last repair, most registers of lanes 6 and
7, the capture registers of lanes 1, 3 and 6 and part of every results
bank sit within 20 ps of the latest.
Group by group, the figures are in the ``clock_*_groups.tsv`` tables.

Power
-----

Sign-off's figures of release 1.0 at TT on the workload run, quoted and
not measured here: the top's own clock network 8.3 mW, registers 6.2 mW
and logic 2.6 mW, leakage 2.2 mW, and 296.8 mW in the tiles and memories.
The three groups and the tiles' and memories' share add up to the total of
313.9 mW, so the leakage is taken as part of the groups.

Checks on bad input
-------------------

``make top-baseline-bad`` runs the hold classes on the placed top, which
has no hold buffer, and the clock arrivals on a copy of the tree stage's
top with every tile's clock pin disconnected:

.. code-block:: text

   PASS baseline_no_hold_buffer: failed as expected: Error: hold_buffer_classes.tcl, 43 no hold buffers in .../estimator/placed.odb
   PASS baseline_no_tile_clock: failed as expected: Error: clock_arrivals.tcl, 65 found 0 clock pins of tiles on clk_core, expected 8

Not checked
-----------

* Power was not measured, and sign-off was not run on the rebuilt top.
* The finish stage was not run. The count of 42,594 rests on its removal
  of dead cells repeated in memory.
* Path classes rest on the worst min path through each buffer. A buffer
  that also serves a milder path of another class is counted once.

Run times with two threads: the hold classes took 344 s on the tree
stage's top, 426 s on the routed top and 733 s on the last repair's, each
clock session 14 to 56 s and each cell count 4 to 60 s.
