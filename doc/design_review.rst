Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. Each finding below is a
case worked through the plan that failed, with the change made to the
specification and the test or run that covers it. Runs named ``test=...``
are runs of the top-level testbench (``tb/estimator_tb.sv``) or of the tile
testbench (``tb/lane_tile_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All eight lanes finish their passes together. Analysis takes up to
       665 cycles a lane, so the last lane waits up to 5,321 cycles. With
       ready raised at the end of replay, that lane's DSP starts a new burst,
       the capture clears its table and the next pass rewrites ``h[c]``, and
       the lane is analysed as four empty levels.
     - serious
     - A lane stays busy, with ready low, from its start word until its
       results are written. Ready rises again only after an arm command
       (case S2).
     - ``test=all_lanes``
   * - R2
     - Two flip-flop columns side by side per tap take 2.70 um. At 40 taps
       and a 2.9 um pitch the last column ends past a 115 um tile, and no
       pitch fits 43 to 48 taps.
     - serious
     - The estimate bits of a tap stand above its accumulator bits in one
       column of 40 rows, at a pitch of whole sites clear of the tap cells,
       with sliced flops at drive x1 or x2.
     - slice script and the slice check after routing
   * - R3
     - About 5,000 scan flops at 0.118 um2 a cell fill 60% of a 115 by 46 um
       tile and leave the logic cells the area of the smallest NAND.
     - serious
     - The tile outline is sized from the scan-swapped netlist of the first
       synthesis at 58%, the term select is merged into the first
       carry-save stage, and the top's width follows the tiles.
     - first-synthesis record in ``runs/``, floorplan check
   * - R4
     - A core reset of 1 ns meets an AHB write: the core leaves reset, still
       sees the request high and writes, while the fabric has answered
       ERROR. A core reset clears the read data after the fabric has taken
       the acknowledge, so a read returns zeros with OKAY. A fabric reset
       clears the held address while the core captures it.
     - serious
     - Held request and read data have no reset. The core takes only a
       rising request edge, with the edge history reset to 1. A core ready
       flag, stretched past the fabric synchronizer's latency, gates every
       access. Each side starts a handshake only when it sees the other
       side's signal low.
     - ``test=reset_core``, ``test=reset_fabric``
   * - R5
     - The 256th word is registered at the port and ready is registered
       again, so ready stays high one more cycle. A DSP with its next burst
       queued sends start then and overwrites address 0 while replay reads
       it.
     - serious
     - Ready's latency is stated, and the port ignores every word from the
       end of the burst until it is armed again.
     - ``test=burst_edges``
   * - R6
     - A noise-free burst converges, every residual rounds to 0, every level
       has a count and a zero sum, and the margin divides by zero. A sum
       below count / 256 does the same at 8 fraction bits.
     - serious
     - A zero largest variance sets a flag and gives the margin 0x7FFF.
     - ``test=analysis_flags``
   * - R7
     - A core reset at word 150 of a pass stops the accumulators' clock
       gate, so their synchronous clear is never clocked, and 137 words of
       stale correlation reach the next update. After power-up the same
       registers stay unknown through reset.
     - serious
     - Every clock gate wrapper ORs the synchronous reset into its enable.
     - ``test=reset_core``, the four-state simulation
   * - R8
     - An AHB write to a tap's estimate lands in the cycle of the end-of-pass
       update, and a cursor written mid-pass moves the alignment partway
       through the statistics.
     - serious
     - Reads and writes of a busy lane's configuration, command, results,
       estimates and table end in ERROR.
     - ``test=ahb_errors``
   * - R9
     - With one feed point a bump at 50 um, a measured ASAP7 case dropped
       2.7%, over a 2% share for the top, while a 1% share for the tile is
       five times a block's own measured drop.
     - serious
     - The 3% static drop is split 2.5% at the top and 0.5% in the tile,
       and each bump is modelled as points along the M9 straps under its pad.
     - ``signoff`` ir at both levels
   * - R10
     - Only a tile's boundary registers would be delayed by the tile's clock
       insertion, so each lane would have two arrivals and every link from
       an early to a late register would need hold buffering at FF.
     - minor
     - Each tile's clock pin is pre-skewed by its own insertion delay, taken
       from the routed tile's views at each corner.
     - flat timing across the hierarchy, skew and insertion script
   * - R11
     - At 32 taps only 3 cycles separate the last estimate write from the
       first reconstructed word of the next pass, so three more pipeline
       stages ahead of the residual would use old estimates.
     - minor
     - The binding rule is stated: the last estimate write lands no later
       than cycle 255 + floor((TAPS - 1) / 3).
     - ``tb/lane_tile_tb.sv`` back-to-back passes
   * - R12
     - The 40-bit sum saturates after about 4.2 million full-scale squares
       while the count runs on, so the variance reads low with nothing to
       show it.
     - minor
     - A saturated table word sets a flag in the lane's results.
     - ``test=analysis_flags`` (tables loaded over AHB)

Second review
-------------

A second reading of the plan against the requirements gave four more cases.
Each held for the plan as it was, and the specification now carries the
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset falls between an AHB request and its acknowledge. The
       fabric answers ERROR but must keep its request high, and after the
       reset the core's edge history is 1 while the request is still 1, so
       no later access can make a rising edge and the bus hangs until a
       fabric reset.
     - serious
     - The fabric lowers its request when it sees the core not ready. The
       core keeps its ready flag low until it has seen the request low.
     - ``test=reset_core``
   * - S2
     - A lane finishes analysis and raises ready by itself. Its DSP starts
       the next burst at once, so the table is cleared long before software
       can read its 256 words, and after reset the DSP can start before the
       configuration is written.
     - serious
     - A lane leaves idle only by an arm command, which admits one burst.
       Ready is low in idle.
     - ``test=burst_edges``, ``test=all_lanes``
   * - S3
     - A short fabric reset ends while the core is still completing an
       access that it took before the reset. The fabric raises a new
       request while the old acknowledge is still low, and then takes the
       old acknowledge for the new access.
     - serious
     - After its reset the fabric side answers ERROR for 32 fabric cycles,
       longer than the longest core access (16 core cycles) with both
       synchronizers and the acknowledge's return.
     - ``test=reset_fabric``
   * - S4
     - The plan's pipeline delays the variance by 2 more cycles at cursor 6,
       while the top delays its decisions by one fixed latency, so the two
       readings square different symbols and the bins take the wrong
       squares.
     - serious
     - Word ``w`` yields the residual of symbol ``3w`` against sample
       ``3w - c`` after a fixed latency for every cursor, and its bin uses
       decisions ``3w - c``, ``3w - c - 1`` and ``3w - c - 2``.
     - ``test=workload`` (cursors 0 to 7 across lanes), tile testbench

Register file read word
-----------------------

The register file's read path was changed after routing (commit
``6c299a8``): each lane's read word is registered in its bank one cycle
ahead of the response. A reader with no part in the change, given the
requirements, the specification and the change, tried to break it. The top
testbench's eight tests passed on the old and the new RTL with registers
started at random values, every access was logged and compared between the
two, and a four-state Icarus run of the core access and the register file
covered the cases below. No case failed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Case tried
     - Severity
     - Outcome
     - Covered by
   * - W1
     - Table reads (the lane's read register holds table data for one cycle),
       estimate reads, a read right after a write, back-to-back accesses,
       the lanes register, unmapped addresses and a core reset in mid-access.
     - none
     - Same read data, response and ERROR or OKAY as before. Status reads of a
       busy lane sample its counters one cycle later, which the
       specification leaves open.
     - ``test=workload``, ``test=reset_core``, ``test=ahb_errors``
   * - W2
     - Access time against the 16 core cycles of the specification.
     - minor
     - 11 cycles from the request at the core's port to the acknowledge,
       against 10 before. The top testbench now places the core's request
       and acknowledge from the bus and the clock edges and fails any access
       over 16 core cycles (``+access_bound``). Its figure can read up to
       2 cycles high, and reads 10 to 12 in every test.
     - every test of the top testbench, on the RTL and the final netlist
   * - W3
     - The read words still cross the die, from each lane's bank through the
       eight-way OR to the response register, now in one direction.
     - minor
     - Timed after routing in ``runs/016``.
     - ``runs/016``
   * - W4
     - The change adds 264 flops without clock gating inside the outline
       fixed at RTL freeze.
     - minor
     - Placed and routed in the same outline in ``runs/016``.
     - ``runs/016``
