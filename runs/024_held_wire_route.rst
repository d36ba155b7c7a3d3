Held wires for the last repair's route, and the causes of the candidate's misses
==============================================================================

The build of ``runs/023`` left the top unsigned: its last repair fell back
to routing every net, its clock slew failed at TT, its power was 0.5 mW
over release 1.0's, and flat timing failed. This pass traced each miss to
its cause on that build's databases (the clean clone at ``a67d31c``) and
changed the flow where the cause allowed. Every trial below ran in a scratch
folder on copies of those databases; none of them is a release database.

The route with the kept nets held
---------------------------------

The router's repair passes took kept nets up beside a violation and
stopped on their pins (``DRT-1231``), at the top twice in ``runs/023``.
``signoff help closing`` describes the metal-only method: the held nets
made special, their shapes special wires, only the changed nets routed.
Four trials on the tile's first-pass database of ``runs/023`` (265 nets to
route, 41,774 kept nets with wires), then two on the top's (3,122 nets to
route, 32,847 kept):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - kept nets made special, their ordinary wires left on them, guides
       kept
     - the router stopped on every kept net's guide
       (``DRT-0218 Guide is not connected to design``)
   * - the same with the kept nets' guides taken off
     - the router counted 13 and then 0 violations, but ``drt::check_drc``
       on the result found 2,804, of them 2,201 shorts: the router does not
       see a special net's ordinary wire and routed over the kept wires. Its
       writer also deleted all 41,774 kept wires.
   * - each kept wire's shapes (322,142 rectangles and 420,248 vias, from
       ``dbWirePathItr``) made special wires of its net, the wire copied
       beforehand and put back afterwards
     - 282, 22, 12, 5, 5 and then 4 violations in every one of the 64
       passes; ``drt::check_drc`` on the result found the same 4 shorts,
       each between a kept net and a new input buffer's net on M2. Every
       kept wire came back equal to its signature.
   * - the 4 kept nets named in the violations released (special wires
       off, guides back, no wire) and the router called again in the same
       session
     - ``DRT-0218`` on exactly those nets, although their guides were
       equal to those before the hold (checked box by box)
   * - the stage as built (``flow/common/eco_route.tcl``): held route in
       rounds of 8 passes, each round in a new session on the previous
       round's result, the held nets of the violations released into the
       next round
     - tile: round 0 left 4 violations, all with held nets; round 1 went
       from 6 to 0. 269 nets routed, 42,135 kept (41,770 with wires),
       0 kept nets changed, about 10 minutes at 4 threads beside other
       runs. Top: round 0 went 1,163, 217, 153, 61, 58, 58, 56 and 56,
       with 48 held nets among the 56 violations; round 1 went 154, 23,
       1, 0. 3,170 nets routed, 33,207 kept, 0 kept nets changed, about
       27 minutes at 8 threads beside other runs, with a peak of 22.1 GB
       (the fallback route of ``runs/023`` peaked at 11.2 GB)

``drt::check_drc`` on the tile's result with its filler cells found 227
findings and no short, against 162 on the signed-off final tile of the same
build (81 and 28 corner spacings, most of the rest end-of-line rules, one
minimum area that it names on ``clk_core``, whose shapes were equal before
and after the route). That checker is not the sign-off deck; sign-off's DRC
of the build of ``runs/025`` judges the result.

Clock slew at TT
----------------

Sign-off failed the top's clock slew on four register pins of bank 7's
configuration group (108.4 ps at TT, limit 60). Their leaf net,
``clknet_1_0_0_u_register_file/gen_bank[7].config_clock``, is driven by a
``BUFx12`` at x = 781 um and reaches four registers at 670 to 690 um and two
``BUFx16f`` at 819 and 938 um: the group's registers lie 270 um apart, near
their lanes. The routed top of ``runs/023`` already read 107.7 ps at TT and
123.6 ps at SS there, before its last repair; the flow repairs at SS and FF
and its design repair leaves clock nets alone, so nothing had held it. The
top's last repair now gives every register clock pin over 60 ps at SS a
``BUFx12`` among the pins of its net that are over
(``flow/estimator/clock_slew.tcl``); on the routed top of ``runs/023`` that
was one buffer for the four pins, which then read 15.1 ps at SS on the
placement estimate.

Power
-----

Sign-off's power on the workload (TT) by instance: the 52 spare flops of a
tile drew 73.4 uW (1.41 uW each, clock pin power, since they are clocked),
the tile's other 364 spares 0.3 uW in all, and the top's 54 spare flops
76.3 uW. The tile's clock network had risen from 2.92 to 3.01 mW with its
spares (``runs/021``). The flops of the eight tiles and the top, with their
share of the trees, were the 0.5 mW by which the top exceeded release 1.0.
A spare flop now stands in one group of four, on even columns whose row
has the parity of half the column, so that the flops stagger two pitches
apart: 14 of 52 groups in the tile and 14 of 54 at the top
(``flow/common/spare_cells.tcl``; 378 cells in the tile's global placement
of this pass). The final stage's spare check counts the groups that hold
the flop; on a copy of that placement with one spare flop removed it failed
(``13 spare groups hold the flop, placement made 14``).

Flat timing
-----------

``check-flat-timing`` failed setup by 35.3 ps at SS on
``gen_lane[5].reset_n`` into tile 7's ``reset`` register, where sign-off
read +9.9 ps on the same path to the tile's ``rst_core_n`` pin. The tile's
views are written without ``set_driving_cell``, so their setup and hold
arcs are scalars taken at an ideal input slew (``rst_core_n``: setup -57.6
ps falling). At the top the pin's slew is 154.8 ps, after 51 ps of wire from
its last buffer, and the tile's input buffer then takes 99.3 ps instead of
the view's: flat timing read the tile's internal data path 44.6 ps later
than the view. Over all tile inputs of that top, slews at SS reach 311.9 ps
(``feed_symbols[5]`` of tile 5); only the reset paths have so little slack
that it shows. A fix needs views at a stated input slew and a slew limit on
the tile pins at the top, which costs buffers against the power target; it
was not made in this pass, and the item stays open. The flat hold miss
(-5.8 ps at FF) was on the endpoint that sign-off failed by 1.35 ps after
the fallback route; the top's hold margin is now 10 ps.

Changes
-------

* ``flow/common/eco_route.tcl``, ``eco_route_finish.tcl``: the held route
  above; a missing router report is an error (also in
  ``flow/common/routing.tcl``).
* ``flow/estimator/clock_slew.tcl``, ``eco.tcl``: the clock pin split;
  the top's last repair's hold margin from 16 to 10 ps.
* ``flow/common/spare_cells.tcl``: the flop in one group of four.
