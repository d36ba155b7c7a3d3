Interface
=========

This manual gives what is seen at the ports and registers of the two levels,
``lane_tile`` and ``estimator``. Cycle numbers count ``clk_core`` rising edges
unless a fabric cycle is named. Sizes follow the package ``estimator_pkg``,
where ``TAPS`` is 32, ``VAR_LATENCY`` is 6 and ``EST_READ_LATENCY`` is 2.

Arithmetic
----------

Symbols are numbered from 0 within a pass. Word ``w`` of a pass carries
symbols ``n = 3w``, ``3w+1`` and ``3w+2``. Each symbol has a sample ``x[n]``
(8-bit two's complement) and a decision code ``d[n]`` (0 to 3), whose level
is ``a[n] = 2 d[n] - 3``.

With ``h[k]`` the estimate of tap ``k`` (16-bit two's complement, Q8.8) and
``c`` the cursor position, every symbol with ``n >= TAPS - 1`` is
reconstructed:

.. code-block:: text

   y[n] = sum over k = 0 .. TAPS-1 of h[k] * a[n-k]      (24 bits, exact)
   r[n] = (y[n] + 128) >>> 8                             (round half up)
   e[n] = sat10(x[n-c] - r[n])                           (-512 .. 511)

Symbols with ``n < TAPS - 1`` only prime the decision line. At 32 taps the
first reconstructed symbol is symbol 1 of word 10.

For every word, each accumulator takes the products of the reconstructed
symbols of that word in one step, and saturates once per word:

.. code-block:: text

   acc[k] = sat24(acc[k] + sum over reconstructed n of the word of e[n] * a[n-k])

At the end of every pass, after the last word has been accumulated:

.. code-block:: text

   if update enabled:  h[k] = sat16(h[k] + (acc[k] >>> shift))    (floor)
   acc[k] = 0

``satN`` clamps to the N-bit two's complement range. Estimates are used as
they stand at the start of a pass for the whole pass.

The variance port carries symbol 0 of each word with a reconstructed
symbol 0, that is ``e[3w]`` for ``3w >= TAPS - 1``. Its square
``e[3w]^2`` needs 19 bits (262,144 at -512). Its bin in the top's table is
formed from the decisions of the symbol that sits at the cursor,
``3w - c``, and the two before it:

.. code-block:: text

   bin = { d[3w-c], d[3w-c-1], d[3w-c-2], e[3w] < 0 }     (7 bits, MSB first)

Lane tile
---------

Ports
~~~~~

Every input is registered at the port, and every output comes from a
register. A value presented on an input in cycle ``t`` is in the port
register in cycle ``t+1``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - compute clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, registered at the port
   * - ``feed_valid``
     - in
     - 1
     - a word is present
   * - ``feed_first``
     - in
     - 1
     - word 0 of a pass
   * - ``feed_last``
     - in
     - 1
     - the last word of a pass
   * - ``feed_symbols``
     - in
     - 30
     - bits 29:0 of the capture word
   * - ``cfg_shift``
     - in
     - 5
     - update shift, 0 to 31
   * - ``cfg_cursor``
     - in
     - 3
     - cursor position ``c``
   * - ``cfg_update``
     - in
     - 1
     - apply the end-of-pass update to the estimates
   * - ``est_select``
     - in
     - 6
     - tap of an estimate access
   * - ``est_write``
     - in
     - 1
     - write ``est_wdata`` to the selected estimate
   * - ``est_wdata``
     - in
     - 16
     - estimate to write
   * - ``est_rdata``
     - out
     - 16
     - selected estimate
   * - ``var_valid``
     - out
     - 1
     - variance port holds a residual
   * - ``var_sign``
     - out
     - 1
     - 1 where the residual is negative
   * - ``var_square``
     - out
     - 19
     - square of the residual
   * - ``pass_done``
     - out
     - 1
     - one-cycle pulse when the end-of-pass step has been applied
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains, stitched after synthesis

Feed
~~~~

The feed symbols are laid out as on the capture port: bits ``10i+7:10i``
hold sample ``i`` and bits ``10i+9:10i+8`` its decision. The words of a pass
arrive in consecutive cycles, each with ``feed_valid``, from the word with
``feed_first`` to the word with ``feed_last``. Cycles without
``feed_valid`` may separate passes. A word with ``feed_valid`` between a
pass's last word and the next ``feed_first`` belongs to no pass: nothing
is accumulated and the variance port stays 0. The top feeds passes of 256
words, and the tile takes passes of other lengths too. For a pass of ``L``
words the rules below hold with ``L - 1`` in place of 255. ``cfg_shift``, ``cfg_cursor`` and
``cfg_update`` must not change during a pass.

Cycle 0 of a pass is the cycle in which its first word is in the feed
register.

* The variance port shows word ``w`` in cycle ``w + VAR_LATENCY`` (6).
  ``var_valid`` is high exactly for the words with ``3w >= TAPS - 1``.
  While ``var_valid`` is low, ``var_sign`` and ``var_square`` are 0. Bit 1
  of ``var_square`` is always 0, since no integer square has it set, and
  the top does not register it.
* The end-of-pass step of a pass of 256 words writes its last estimate no
  later than cycle ``255 + floor((TAPS - 1) / 3)`` (265 at 32 taps), so
  that the first reconstructed word of a following pass, fed without a gap,
  uses the new estimates. Every register that reconstruction reads from an
  estimate (a stored ``3 h[k]``, say) counts as part of that write.
* ``pass_done`` is high for one cycle for each pass, in the cycle after the
  step has been applied, whether or not ``cfg_update`` is set.

Estimate port
~~~~~~~~~~~~~

A select presented in cycle ``t`` gives ``est_rdata = h[select]`` in cycle
``t + 2``, read from the estimate as it stood at the end of cycle ``t+1``.
A write presented in cycle ``t`` changes the estimate at the end of cycle
``t+1``, so a read of the same tap presented in the same cycle returns the
old value and one presented a cycle later returns the new one. A select of
``TAPS`` or more reads 0 and ignores writes.

An estimate write presented while the end-of-pass step runs, from cycle
261 of a 256-word pass to the cycle of the step's last estimate write (265
at 32 taps), is lost, so the step wins for every tap. Which words of a
pass see an estimate written during that pass is not specified. The top
writes estimates only while its lane is idle, so neither case arises there.

Reset
~~~~~

While the registered reset is asserted, the estimates and accumulators are
cleared, the pipeline holds no word, and every output is 0. The first word
fed after reset starts a pass only with ``feed_first``.

Estimator
---------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - compute clock, 888 ps
   * - ``clk_fabric``
     - in
     - 1
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric reset, likewise
   * - ``capN_word`` (N = 0 to 7)
     - in
     - 32
     - capture word of lane N
   * - ``capN_ready``
     - out
     - 1
     - lane N accepts a burst
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, 0 except in the last cycle of an OKAY read
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37 each
     - bit ``4N+j`` is chain ``j`` of lane N's tile, bits 32 to 35 the
       top's core-domain chains, bit 36 its fabric-domain chain

Capture word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - sample 0 (the earliest symbol)
   * - 9:8
     - decision 0
   * - 17:10
     - sample 1
   * - 19:18
     - decision 1
   * - 27:20
     - sample 2
   * - 29:28
     - decision 2
   * - 30
     - start
   * - 31
     - valid

Decision codes 0, 1, 2 and 3 stand for the levels -3, -1, +1 and +3.

Lane states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - State
     - Meaning
   * - 0
     - idle
     - results and table may be read, configuration and estimates written
   * - 1
     - armed
     - ready is high and the port waits for a start word
   * - 2
     - capture
     - words are written to the capture memory, the table is cleared
   * - 3
     - replay
     - passes are fed to the tile
   * - 4
     - drain
     - the last pass leaves the tile and the last table writes land
   * - 5
     - queued
     - waiting for the analysis unit
   * - 6
     - analysis
     - the analysis unit reads the table and writes the results

A lane is busy in every state but idle. It leaves idle only by the arm or
analyse command, and returns to idle only when the analysis unit has
written its results. A lane whose DSP never sends a start word, or stops
before address 255, stays busy until a core reset.

Capture
~~~~~~~

The word on ``capN_word`` in cycle ``t`` is in the lane's port register in
cycle ``t+1``, where it is acted on:

* armed: a word with valid and start is written at address 0, and the lane
  enters capture. Every other word is ignored.
* capture: a word with valid and start is written at address 0 and restarts
  the burst. A word with valid alone is written at the next address. A word
  without valid is ignored.
* the word written at address 255 ends the burst and the lane enters
  replay. Every word from then on is ignored until the lane is armed again.

``capN_ready`` is high in the cycle after each cycle in which the lane is
armed or capturing. It therefore falls in the second cycle after the word
for address 255 reaches the port register. A DSP that sends a start word
while ready is still high in that cycle has it ignored.

The lane's table is cleared, all 128 bins to 0, during the first 128 cycles
of capture.

Replay
~~~~~~

Replay runs the passes ``0`` to ``last_pass`` of the lane's configuration.
Each pass feeds the 256 captured words in address order, one a cycle, with
``feed_first`` on word 0 and ``feed_last`` on word 255, and the passes
follow each other with no gap, so a pass takes 256 cycles. Lanes run
independently and in parallel.

Table update
~~~~~~~~~~~~

For every variance output of a pass numbered ``stats_first`` or later, the
lane's table word of the output's bin is read, and the word with
``count + 1`` and ``sum + square`` is written in the next cycle. Both
fields saturate (count at 2^24-1, sum at 2^40-1).

.. list-table::
   :header-rows: 1

   * - Table bits
     - Field
   * - 23:0
     - count
   * - 63:24
     - sum of squares

Outputs that hit one bin in consecutive cycles are each counted: the second
update adds to the word that the first one writes. The memory's read in the
cycle of a write to the same address is not used.

Analysis
~~~~~~~~

A lane enters queued after its last pass has drained, or by the analyse
command. The analysis unit serves queued lanes one at a time, round robin,
starting after the lane it served last (lane 0 first after reset). For the
lane's table ``T`` and each level ``v`` (0 to 3):

.. code-block:: text

   C[v] = sum of the counts of the 32 bins with bin[6:5] = v      (32 bits)
   S[v] = sum of their sums of squares                           (48 bits)
   V[v] = 0                                   if C[v] = 0 (empty level)
        = min(floor(S[v] * 256 / C[v]), 2^32 - 1)   otherwise
   Vmax = the largest V[v]
   h    = h[c] of the lane's tile after the last pass's end-of-pass update,
          as a signed integer

   margin = 0x8000                            if h <= 0
          = 0x7FFF                            else if Vmax = 0
          = (L * 49321 + 32768) >>> 16        otherwise
   L      = log2q(h * h) - log2q(Vmax) - 8 * 1024

``log2q(x)`` for ``x >= 1`` is the base-2 logarithm with 10 fraction bits,
truncated, computed exactly as follows:

.. code-block:: text

   e = position of the most significant 1 of x
   m = (x << 16) >> e                    (17 bits, 2^16 <= m < 2^17)
   for i = 9 down to 0:
       m = (m * m) >> 16
       if m >= 2^17: bit i of f = 1, m = m >> 1
   log2q(x) = e * 1024 + f

The margin is ``10 log10(h[c]^2 / variance)`` in Q8.8 dB, since ``h`` is
Q8.8 and ``V`` has 8 fraction bits, and the constant 49321 is
``10 log10(2) / 4`` with 16 fraction bits.

.. list-table:: FLAGS
   :header-rows: 1

   * - Bit
     - Set when
   * - 3:0
     - level v is empty (``C[v] = 0``)
   * - 4
     - the main cursor ``h[c]`` is 0 or negative
   * - 5
     - the largest variance is 0
   * - 6
     - a table word has a saturated count or sum

When the unit is done it writes VARIANCE0 to VARIANCE3, MARGIN and FLAGS,
sets the lane's results-valid bit and returns the lane to idle, in the same
cycle.

A lane enters analysis 2 cycles after it enters queued while the unit is
free. It returns to idle at most 664 cycles after it enters analysis, and
273 cycles after when ``h`` is 0 or negative or ``Vmax`` is 0. Each lane
served before it adds at most 665 cycles to its time in queued.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave takes a transfer in an address phase with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high. Write data is taken in the first
cycle of the data phase. The data phase holds ``ahb_hreadyout`` low until
the transfer completes, and ends in one of two ways:

* OKAY: one cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low, with
  the read data on ``ahb_hrdata`` for a read.
* ERROR: one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high, then
  one with both high.

Outside a data phase ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

A transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` other
than 0, ends in ERROR at once. So does every transfer while the fabric side
sees the core not ready, and every transfer while ``rst_fabric_n`` is low
and until 32 fabric cycles after the fabric reset synchronizer releases
(two fabric cycles after the port). Every other transfer is passed to the
core domain, one at a time, by a four-phase request and acknowledge:

1. The fabric side loads the held request (address, write flag, write
   data) and raises the request, only while it sees the acknowledge low.
2. The core takes a request only on a rising edge of its synchronized copy.
   It performs the access within 16 core cycles of the request at its port,
   the request synchronizer included, loads the held read data and the
   error flag, and raises the acknowledge.
3. The fabric side sees the acknowledge, completes the transfer with OKAY or
   ERROR as the core decided, and lowers the request.
4. The core sees the request low and lowers the acknowledge.

At the rated clocks a transfer passed to the core has at most 12 wait
states, the wait for the previous transfer's acknowledge to fall included,
and one that the core ends in ERROR has as many before its two-cycle
response. The figure allows the request and the acknowledge the 888 ps
that the constraints give each crossing. With crossings of no delay it
would be 10.

If the fabric side sees the core not ready while it waits, it lowers the
request and ends the transfer with ERROR.

Registers
~~~~~~~~~

Global registers sit at ``haddr[15:12] = 0``, and lane N's at
``haddr[15:12] = N + 1``. Offsets are within the lane's 4 KB.

.. list-table:: Global
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - LANES
     - R
     - 7:0 lane busy, 15:8 lane results valid; other bits read 0

.. list-table:: Lane N
   :header-rows: 1
   :widths: 14 16 10 60

   * - Offset
     - Name
     - Access
     - Fields and reset value
   * - 0x000
     - CONFIG
     - RW, idle
     - 4:0 shift (6), 10:8 cursor (2), 12 update enable (1), 23:16
       last_pass (0), 31:24 stats_first (0); other bits read 0
   * - 0x004
     - COMMAND
     - W, idle
     - 0 arm, 1 analyse; a write with both bits set ends in ERROR, a write of
       0 does nothing; bits 31:2 are ignored
   * - 0x008
     - STATUS
     - R
     - 2:0 state, 15:8 pass, 23:16 replay word, 24 results valid,
       25 flagged (from release 1.2; reads 0 in releases 1.0 and 1.1);
       other bits read 0
   * - 0x010 to 0x01C
     - VARIANCE0 to 3
     - R, idle
     - ``V[v]``, reset 0
   * - 0x020
     - MARGIN
     - R, idle
     - margin, sign-extended to 32 bits, reset 0
   * - 0x024
     - FLAGS
     - R, idle
     - as in the table above, reset 0; other bits read 0
   * - 0x400 + 4k
     - ESTIMATE k
     - RW, idle
     - ``h[k]`` in 15:0, sign-extended on read, for ``k < TAPS``
   * - 0x800 + 8b
     - TABLE b low
     - RW, idle
     - bits 31:0 of bin b's table word
   * - 0x804 + 8b
     - TABLE b high
     - RW, idle
     - bits 63:32 of bin b's table word

"Idle" marks a register whose every access ends in ERROR while the lane is
busy. STATUS pass and replay word give the pass and address being read from
the capture memory. They hold their last values after replay and return to
0 at the arm command and at a core reset. Results valid is cleared by the
arm and analyse commands. Flagged is 1 while results valid is 1 and the
lane's FLAGS register is not 0, and 0 otherwise. It rises in the cycle in
which results valid rises, since the analysis writes FLAGS and sets results
valid in the same cycle, and falls with results valid at the arm and
analyse commands and at a core reset. A poll loop on STATUS then learns in
one read that the results are ready and whether any flag is set, and needs
to read FLAGS only when flagged is 1. A read of a write-only register, a
write of a read-only register and every address not listed end in ERROR.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two table updates of one bin in consecutive cycles
     - both count; the second adds to the first one's result, forwarded
   * - Table updates of one bin two cycles apart
     - both count, through the memory
   * - AHB access to a busy lane's CONFIG, COMMAND, results, estimates or
       table
     - ERROR, and nothing is changed
   * - End-of-pass update against an estimate access
     - cannot meet at the top, since estimates are accessed only while the
       lane is idle; at the tile the update wins
   * - Capture against replay
     - cannot meet: the port ignores words from the end of the burst until
       the next arm, and replay starts after the burst has ended
   * - Start word in the cycle after address 255 is written, with ready
       still high
     - ignored
   * - STATUS read in the cycle in which the lane's results are written
     - results valid and flagged are sampled in the same cycle: both read
       as before the write (0), or both as after it, never flagged without
       results valid (release 1.2)
   * - Several lanes queued for analysis at once
     - served one at a time, round robin; each lane stays busy, ready low,
       until its results are written
   * - Core reset during an AHB access
     - ERROR, or OKAY where the core raised its acknowledge before the reset
       (a read then returns the value from before the reset); a write lands
       whole or not at all, and the core reset then clears the registers in
       any case
   * - First access after a core reset ends
     - ERROR until the core's ready flag has crossed to the fabric side
   * - Fabric reset during an AHB access
     - the request falls with the reset; a write already taken by the core
       lands whole, one not yet taken never lands; the lanes run on
   * - First access after a fabric reset ends
     - ERROR for 32 fabric cycles, longer than the longest access on the
       core side with both synchronizers and the acknowledge's return, then
       normal

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Every other register has a synchronous
reset or none.

A core reset alone aborts every lane: each lane goes to idle with ready
low, every tile is reset through its lane reset register (one cycle later),
every estimate and result is cleared, and every table is cleared in the
128 cycles after the reset is released. The core's ready flag stays low
through the reset, the table clear and a further 8 cycles, and until the
core sees the fabric side's request low. ``capN_ready`` is low from the
second ``clk_core`` edge after ``rst_core_n`` falls.

A fabric reset alone returns the fabric side of the handshake to idle. The
lanes, the register file and any access in flight on the core side run on.
A transfer in its data phase when ``rst_fabric_n`` falls is dropped,
except one taken while the fabric reset synchronizer still held an earlier
reset, whose ERROR response completes. From the first ``clk_fabric`` edge
after ``rst_fabric_n`` falls until it rises, ``ahb_hreadyout`` is high and
``ahb_hresp`` low, except for those ERROR responses and the one to each
transfer presented in that time. At power-up, when the flip-flops start
unknown, this holds from the second edge.

In ``shift`` mode (``scan_en`` and ``test_mode`` high) both clock ports
carry 10 ns test clocks and the reset synchronizers pass their reset port
through.
