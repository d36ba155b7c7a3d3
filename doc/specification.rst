Loveland-PRE specification
==========================

Loveland-PRE estimates the pulse response and the intersymbol-interference
residual of each lane of an octal PAM4 SerDes macro. A lane DSP hands over a
burst of 768 symbols, the block replays it through a least-mean-squares
estimator of ``TAPS`` pulse-response taps for a programmed number of passes,
collects the residual statistics of the last passes by decided level, and
reduces them to per-level variances and a signal-to-noise margin. Software
configures the block and reads its results over AHB-Lite.

The block is built on ASAP7 as eight instances of a hardened lane tile,
``lane_tile``, under a top, ``estimator``, that holds the capture and table
memories, the lane feeders, the shared analysis unit, the register file and
the AHB-Lite slave. Ports, registers and cycle rules are given in the
interface manual (``doc/interface.rst``). The floorplan and pin orders are
in ``doc/floorplan.rst`` and ``doc/pin_order.rst``, and the flow in
``doc/flow.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Compute clock ``clk_core``
     - 1.125 GHz (888 ps)
   * - Fabric clock ``clk_fabric``
     - 500 MHz (2.0 ns), asynchronous to ``clk_core``
   * - Scan shift
     - 100 MHz on both clock ports
   * - Corners
     - setup and hold at SS, 0.63 V, 100 C with maximum RC; hold also at FF
       with minimum RC; 5% OCV
   * - Uncertainty
     - 27 ps setup, 8 ps hold
   * - Throughput
     - one capture word a cycle on every lane, 256 cycles a pass
   * - Threshold voltage
     - SLVT on at most 32% of the cells of each level and overall
   * - Layers
     - tile signals M2 to M6, top signals M2 to M7, M8 and M9 power only
   * - Static IR drop
     - 3% of the supply, 2.5% at the top and 0.5% in the tile

Data flow
---------

Each lane has a capture port, a capture memory (``fakeram7_256x32``), a
replay sequencer, its tile, a table updater and a table memory
(``fakeregfile_128x64``). Software writes the lane's configuration and arms
it. The lane then raises ready, and the DSP's next start word opens a burst
of 256 words that the port writes into the capture memory while the lane's
table is cleared. The sequencer then replays the burst into the tile for
passes 0 to ``last_pass``, one word a cycle with no gap between passes.

The tile reconstructs each symbol from the estimates and the delayed
decisions, rounds the sum to the ADC grid, subtracts it from the sample
that sits at the cursor and saturates the residual to 10 bits. It
correlates the residual with every delayed decision in 24-bit saturating
accumulators and, at the end of each pass, adds each accumulator scaled by
the programmed shift to its estimate. The residual of symbol 0 of every
reconstructed word is squared and sent to the top with its sign, a fixed
``VAR_LATENCY`` cycles after the word entered the tile.

The top forms each square's bin from its own copy of the replayed
decisions and updates the lane's table word of that bin, a count and a sum
of squares, from pass ``stats_first`` on. When the last pass has drained,
the lane waits for the shared analysis unit, which reads the 128 bins and
the main-cursor estimate and writes four per-level variances, the margin
and the flags. Only then does the lane return to idle, so a new burst can
never overwrite a table or an estimate that is still to be analysed. The
arithmetic is defined exactly in the interface manual, and the reference
model in ``model/`` follows it bit for bit.

Tap count
---------

``TAPS`` sets the tile's size more than any other choice. The plan allows
32 to 48 taps, with 40 planned, and the count is set from the first
synthesis to bring the tile nearest 26,000 cells. The record of that
synthesis is in ``runs/``.

Size
----

The plan's first estimates were 26,000 cells for the tile, 16,000 for the
top's own logic and 224,000 placed cells in all. Both levels came out near
half as large again, and the planned sizes are corrected to the measured
counts below. The design is neither padded nor cut to meet an estimate, and
the ceilings of the specification (52,000 cells for the tile and 32,000 for
the top) still hold.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesis
     - Placed and routed (planned size)
   * - ``lane_tile``
     - 26,000
     - 43,708 at 40 taps, 38,590 at 32 taps (``runs/001``)
     - 42,111 (``runs/014``)
   * - ``estimator`` own logic
     - 16,000
     - 27,243 with the state encoding kept (``runs/016``)
     - 42,594 (``runs/018``)
   * - Whole block
     - 224,000
     - 
     - 379,482, eight tiles and the top, with 16 memories (``runs/014``, ``runs/018``)

Latencies and margins
---------------------

Tile pipeline
~~~~~~~~~~~~~

Cycle 0 is the cycle in which a word is in the tile's feed register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - term select (``+-h``, ``+-3h``) and six carry-save levels, from
       ``TAPS + 1`` rows (one holds the sign and rounding constant) to 4
   * - 1
     - two more carry-save levels to 2 rows, and the carry out of the 8
       bits that rounding drops
   * - 2
     - carry-propagate add, giving the rounded sum
   * - 3
     - residual and 10-bit saturation
   * - 4
     - ``3e``, the residual copies (one per group of about ten taps), and
       the square's partial products
   * - 5
     - accumulation of the three products of every tap, and the square's
       final add
   * - 6
     - variance register

The variance latency, 6 cycles from the feed register to the variance
register, is within the 10 cycles that the top's alignment allows, and does
not depend on the cursor, because the tile compares reconstruction ``n``
with the sample ``n - c`` from a short sample delay line.

End-of-pass update
~~~~~~~~~~~~~~~~~~

The first word of the next pass that is reconstructed is word
``floor((TAPS - 1) / 3)``, which enters the feed register in cycle
``256 + floor((TAPS - 1) / 3)`` when passes follow each other without a gap,
and its term select reads the estimates in that cycle. Every estimate, and
every stored ``3 h[k]``, must therefore be written by the end of cycle
``255 + floor((TAPS - 1) / 3)``: 265 at 32 taps and 268 at 40.

The last word of a pass enters in cycle 255 and is accumulated in cycle
260. The update units then take the taps in rows, one row a cycle: row
``j`` is read in cycle ``261 + j``, added and saturated in the next cycle,
and written with its ``3h`` copy at the end of cycle ``263 + j``. The rows
are as many as the limit allows, ``floor((TAPS - 1) / 3) - 7``, and each
unit serves one tap of every row, so 32 taps take 3 rows and 11 units, and
the last write lands at the end of cycle 265, exactly on the limit. ``pass_done`` is high in the following cycle. An estimate write
from the estimate port that takes effect while the update runs may be
lost, which the top avoids by writing estimates only to idle lanes.

AHB handshake
~~~~~~~~~~~~~

The core completes every access within 16 core cycles (14.2 ns); the RTL takes at most 11 from the request at its port. Of these, the register file takes 7 from the access request to the response: the decode with the lane's select, the lane's access register, the estimate or table read (2), the lane's read register, the read word registered in that lane's bank, and the response register. The read word's register splits the path from the decoded address out to the lanes and back into two cycles. The longest
that an access taken just before a fabric reset can keep the acknowledge
high is the request synchronizer (2 core cycles), the access, the
acknowledge synchronizer (2 fabric cycles), the request's fall seen by the
core (2 core cycles) and the acknowledge's fall seen by the fabric (2
fabric cycles), about 30 ns. The fabric side's hold-off of 32 fabric cycles
(64 ns) after its reset covers it with a factor of two.

The core's ready flag stays low for 8 core cycles (7.1 ns) after the table
clear, longer than the 3 fabric cycles (6 ns) that the fabric side takes to
see it, so a core reset of any length is seen by the fabric side.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``capN_word``
     - ``clk_core``
     - 355 ps max, 0 min
     -
   * - ``capN_ready``
     - ``clk_core``
     -
     - 400 ps max, 0 min
   * - ``ahb_*``
     - ``clk_fabric``
     - 1.0 ns max, 0 min
     - 1.0 ns max, 0 min
   * - every port in ``shift``
     - test clock
     - 4.0 ns max, 0 min
     - 4.0 ns max, 0 min

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, and
port delays count from the mean clock arrival at the registers. Each
capture word is registered at the port, which leaves 506 ps (888 - 355 - 27)
for the input buffer, the wire and the port register's setup. Each ready is
a register output, which leaves 461 ps to the pin. The tile's own port
budgets are derived in ``doc/flow.rst`` from the top's registers beside
each tile.

Clocks, resets and test
-----------------------

``clk_core`` clocks the tiles, the memories and all top logic except the
AHB-Lite slave, which ``clk_fabric`` clocks. Only three signals cross
between the domains, each through a two-stage synchronizer: the request,
the acknowledge and the core's ready flag. The held request and the held
read data cross as qualified data, stable while the signal that qualifies
them is high. The clocks may have any phase. The handshake rules hold
while the ``clk_core`` period is no longer than the ``clk_fabric`` period.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Every other flip-flop has a synchronous
reset or none. The core reset reaches each tile through a register per
lane. A core reset alone aborts every lane and makes the fabric side answer
ERROR, and a fabric reset alone leaves the lanes running. The cycle rules
of both are in the interface manual.

Every flip-flop is a scan flip-flop except those of the reset
synchronizers, because ASAP7 has no scan flip-flop with an asynchronous
reset. Chains stay inside one clock domain: four in each tile, four for the
top's core-domain logic and one for its fabric-domain logic. Clock gates
are ``ICGx1`` cells behind the wrapper ``clock_gate``, whose test enable is
``scan_en``. Each wrapper ORs its domain's synchronous reset into its
enable, so registers behind a closed gate are reset too. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1, both clock ports carry 10 ns test
clocks, and the reset synchronizers pass their reset ports through. Both
reset ports are held released for the whole of shift, which the shift
constraints take as a case value and the scan shift simulation checks.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top's M8 and M9 mesh covers the die and drops to the tiles
and to the memory grids. The 3% static drop is shared as 2.5% at the top,
from the feed points to the tile pins, and 0.5% in the tile, because the
drops of the two levels add. The feed points model the switch's bump array
over the block as points along the M9 straps under each bump's pad. IR
analysis takes 1.5 mW for each capture memory and 2.5 mW for each table
memory.

Verification
------------

The reference model in ``model/`` is written from this specification and
the interface manual, and ``tests/gen_cases.py`` draws the test bursts and
writes the expected results into ``tests/cases/``. The top-level testbench
``tb/estimator_tb.sv`` and the tile testbench ``tb/lane_tile_tb.sv`` check
the design against them. The workload run of the top-level testbench runs
all eight lanes in parallel for several passes and prints the throughput
as ``FIGURE cycles_per_pass``. The directed runs cover the cases of the
design review (``doc/design_review.rst``).

RTL freeze
----------

The RTL and the memory models are frozen at commit ``5c3ca7a``, the last
change to ``rtl/`` and ``macros/``. The first full pass of both levels
(``runs/007`` to ``runs/009``) was built from it. The freeze fixes these
outlines, with the pins in the pin order manual (``doc/pin_order.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Core
   * - ``lane_tile``
     - 153.036 x 60.48 um
     - 150.336 x 59.4 um
   * - ``estimator``
     - 1274.832 x 113.67 um
     - 141,915.7 um2

The figures of the pass, from ``signoff run`` on each level with
extracted parasitics and from the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_tile``
     - ``estimator``
   * - Setup WNS, func, SS
     - -20.8 ps (TNS -0.43 ns, 63 endpoints)
     - -0.2 ps (1 endpoint)
   * - Setup WNS, func, TT and FF
     - +157.8 ps, +204.7 ps
     - +182.6 ps, +272.1 ps
   * - Setup WNS, shift, SS to FF
     - +5.69 ns or more
     - +470 ps or more
   * - Hold WNS, func and shift
     - +6.4 ps at FF, +12.2 ps at TT, +24.9 ps at SS
     - -3.5 ps at FF (26 endpoints, -31 ps in all)
   * - Removal, shift
     - met
     - -84 ps at SS on 4 reset synchronizer pins
   * - Slew over 320 ps
     - 8 pins at SS, worst 325.7 ps
     - 55 to 73 pins, worst 397 ps at FF
   * - Flat hold across the tile boundary
     - 
     - -24.8 ps at FF, -22.5 ps at SS, timed without parasitics by a fault
       of the flat check (``runs/010``)
   * - DRC, LVS
     - pass (36 of 112 windows), pass
     - pass (308 of 1,536 windows), pass
   * - Static IR drop
     - 0.41% (VSS), 0.34% (VDD)
     - not measured
   * - Power, workload run at TT
     - 24.2 mW
     - not measured
   * - Cells
     - 38,590 at synthesis, 42,895 placed
     - 27,406 at synthesis, 35,542 placed
   * - Cell area, utilization
     - 5,666.8 um2, 63.8%
     - 5,139.7 um2 of logic and 79,101.1 um2 of macros, 59.5%
   * - SLVT share
     - 11.66%
     - 18.52% (12.30% for the whole block)

The top's power and IR drop were not measured, because the workload run
that gives their activity fails on the top's final netlist. Both, and every
other miss, are listed in ``signoff/pending``.
