Runs
====

Each row is a run that reached the stage named. Slack is at SS with 5%
derates and ideal clocks before the clock tree. Hold, overflow and DRC are
given only for runs that reached clock tree, global routing and detailed
routing.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - lane_tile, 40 taps
     - synthesis
     -
     -
     -
     -
     -
     - 5,604 um2 cells
   * - 002, run 1
     - lane_tile, 40 taps
     - placement
     - -102 ps
     - -184.8 ns
     - not run
     - not run
     - not run
     - die 169.02 x 66.96 um
   * - 002, run 2
     - lane_tile, 40 taps
     - placement
     - -48 ps
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - 002, run 3
     - lane_tile, 32 taps
     - placement
     - -25.6 ps
     - -1.1 ns
     - not run
     - not run
     - not run
     - die 153.04 x 60.48 um, cells 5,467 um2
   * - 003, run 1
     - estimator
     - placement
     - -60 ps
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - 003, run 2
     - estimator
     - placement
     - -18.7 ps
     - -60.7 ps
     - not run
     - not run
     - not run
     - die 1274.83 x 113.67 um
   * - 005
     - lane_tile, 32 taps
     - detailed route
     - -85.7 ps
     - -14.2 ns
     - +3.2 ps at FF
     - 0
     - 0 (router)
     - die 153.04 x 60.48 um
   * - 006
     - lane_tile, 32 taps
     - detailed route, first whole sign-off
     - -10.1 ps
     - -0.16 ns
     - -0.8 ps at FF
     - 0
     - 0 (router), DRC and LVS pass
     - die 153.04 x 60.48 um
   * - 007
     - lane_tile, 32 taps
     - last repair, second whole sign-off
     - -20.8 ps
     - -0.43 ns
     - +6.4 ps at FF
     - 0
     - 0 (router), DRC and LVS pass
     - cells 5,666.8 um2, die 153.04 x 60.48 um
   * - 008, trial
     - estimator, placed tile views
     - global route, stopped in hold repair
     - -74.7 ps
     - -0.91 ns
     - not finished
     - 0
     - not run
     - die 1274.83 x 113.67 um
   * - 008
     - estimator
     - detailed route
     - +0.8 ps, on misread parasitics (``runs/010``)
     - 0
     - -15.6 ps at FF, as misread
     - 0
     - 0 (router)
     - die 1274.83 x 113.67 um
   * - 009
     - estimator
     - first whole sign-off
     - -0.2 ps
     - -0.2 ps
     - -3.5 ps at FF
     - 0
     - 0 (router), DRC and LVS pass
     - cells 5,139.7 um2, macros 79,101.1 um2
   * - 012
     - lane_tile, 32 taps
     - last repair along kept guides, whole sign-off
     - -18.5 ps
     - -0.48 ns
     - +6.5 ps at FF
     - 0
     - 0 (router), DRC and LVS pass
     - cells 5,667.3 um2, die 153.04 x 60.48 um
   * - 013
     - estimator
     - last repair, whole sign-off
     - +6.3 ps
     - 0
     - +0.2 ps at FF
     - 0
     - 0 (router), DRC and LVS pass
     - cells 5,259.3 um2, macros 79,101.1 um2
   * - 014
     - lane_tile, 32 taps
     - clock gates on the register tree, last repair with flavor swaps, whole sign-off
     - +3.7 ps
     - 0
     - +6.4 ps at FF
     - 0
     - 0 (router), DRC and LVS pass
     - cells 5,593.8 um2, die 153.04 x 60.48 um
   * - 015
     - estimator
     - rebuilt from an empty build on the tile's early views, last repair, whole sign-off
     - -29.1 ps
     - -53.5 ps
     - -4.1 ps at FF
     - 0
     - 0 (router), DRC and LVS pass; macro check fails
     - cells 5,263.6 um2, macros 79,101.1 um2
   * - 016, attempt 1
     - estimator
     - read word in each lane's bank; detailed route, stopped before the last repair
     - +3.3 ps
     - not recorded
     - -105.6 ps at FF
     - 0
     - 0 (router)
     - not recorded
   * - 016, attempt 3
     - estimator
     - common registers on the lane branches, last repair with 4,729 hold buffers, whole sign-off
     - +13.8 ps
     - 0
     - +1.9 ps at FF
     - 0
     - 0 (router), DRC and LVS pass; hold and clock slew checks fail
     - cells 5,747.6 um2, macros 79,101.1 um2
   * - 017
     - estimator
     - every spread clock leaf split at the tree, constraints read after the parasitics, last repair with 5,687 hold buffers, whole sign-off
     - +0.5 ps (own, one net unread); -31.2 ps flat
     - 0
     - -22.2 ps at FF
     - 0
     - 0 (router), DRC and LVS pass; slack fails, clock slew passes
     - cells 5,827.2 um2, macros 79,101.1 um2
   * - 018
     - estimator
     - clock groups balanced again on the routed top's extraction in the last repair, 4,799 hold buffers, whole sign-off
     - +8.8 ps
     - 0
     - +2.9 ps at FF
     - 0
     - 0 (router), DRC and LVS pass; SIGNOFF PASS
     - cells 5,784.8 um2, macros 79,101.1 um2
   * - 019
     - lane_tile and estimator
     - one ``make signoff`` from an empty ``build/`` at commit ``0b3819c`` (6,143 s), then ``make handoff``; the same database as ``runs/014`` and ``runs/018``
     - tile +3.7 ps, top +8.8 ps
     - 0
     - tile +6.4 ps, top +2.9 ps at FF
     - 0
     - 0 (router), DRC and LVS pass; SIGNOFF PASS at both levels
     - top cells 5,784.8 um2, tile cells 5,593.8 um2
   * - 020
     - estimator
     - release 1.0 (``ae0fa2d``) built again through its last repair and measured: hold buffers by path class, cells by kind, clock arrival histograms
     - +8.8 ps
     - 0
     - +2.9 ps at FF
     - not recorded
     - 0 (router)
     - 42,600 cells before finish, 5,785.2 um2, of them 10,141 hold buffers
   * - 021
     - lane_tile with spare cells; estimator with spare cells through its tree
     - tile: sign-off (flow of ``c3ec74e``); top: clock tree on early views
     - tile +4.9 ps, top +1.2 ps (tree)
     - 0 (tile)
     - tile +6.8 ps at FF, top +2.3 ps (tree)
     - 0
     - 0 (router), DRC and LVS pass; tile SIGNOFF PASS
     - tile utilization 63.6% finished, 416 spares; top 432 spares
   * - 022
     - lane_tile and estimator
     - last repair with kept wires tried on the databases of ``runs/020``; spare buffer routed on a scratch tile of ``runs/021``
     - not recorded
     - not recorded
     - not recorded
     - 0
     - proof: 0 (router), 3 nets routed, 42,572 kept
     - not recorded
   * - 023
     - lane_tile and estimator
     - one ``make signoff`` from an empty ``build/`` (``7c6007f``, fast-forwarded to ``a67d31c``), 8,592 s; tile SIGNOFF PASS, top SIGNOFF FAIL (hold, clock slew)
     - tile +5.9 ps, top +3.4 ps
     - 0
     - tile +7.8 ps, top -1.35 ps at FF
     - 0
     - 0 (router), DRC and LVS pass at both levels
     - top 34,480 own cells without spares, 1,958 hold buffers; tile 41,915 without spares
   * - 024
     - lane_tile and estimator
     - trials on the databases of ``runs/023``: kept nets held as special wires for the last repair's route; causes of the clock slew, power and flat setup misses
     - not recorded
     - not recorded
     - not recorded
     - 0
     - tile 0 and top 0 (router), 42,135 and 33,207 wires kept; the router's checker not yet run
     - not recorded
   * - 025
     - lane_tile and estimator
     - one ``make signoff`` from an empty ``build/`` (``4b6b1ab``), stopped at the top's flavor swaps (a net named like its buffer); tile SIGNOFF FAIL (routing, drc)
     - tile +3.3 ps
     - 0
     - tile +8.2 ps at FF
     - 0
     - tile: 0 (router), 90 findings of sign-off's routing check between kept and routed nets, 24 corner-to-corner DRC markers
     - tile 23.7 mW at TT, 378 spares
   * - 026
     - lane_tile and estimator
     - one ``make signoff`` from an empty ``build/`` (``01178e5``), check rounds; tile SIGNOFF FAIL (4 released nets left unrouted, 41 corner spacings among kept nets that the router took up); top stopped at its last repair's route (wrapper ran ``THREADS=12`` as a command)
     - tile +4.5 ps
     - 0
     - tile +8.0 ps at FF
     - 0
     - tile: 4 opens, 41 corner spacings, 16 DRC markers
     - tile 23.72 mW at TT; 465 nets routed, 41,909 wires kept
   * - 027
     - lane_tile and estimator
     - one ``make signoff`` from an empty ``build/`` (``292d7e0``, sign-off on ``e0a5f1f``), check rounds releasing both nets of a finding; tile SIGNOFF PASS; top SIGNOFF FAIL on hold
     - tile +5.9 ps, top +9.2 ps
     - 0
     - tile +7.6 ps at FF; top -5.65 ps at SS, -0.9 ps at FF
     - 0
     - tile: 0; top: 0 (sign-off's routing check passes at both levels)
     - tile 23.73 mW at TT; tile 460 nets routed, 41,914 kept; top 934 routed, 34,213 kept
   * - 028
     - lane_tile and estimator
     - release 1.1: one ``make signoff`` from an empty ``build/`` (``1cf4345``), the top's hold repaired again on its routed, extracted database; SIGNOFF PASS at both levels and both release bars
     - tile +5.9 ps, top +9.2 ps
     - 0
     - tile +7.6 ps at FF; top +9.0 ps at SS, +9.4 ps at FF
     - 0
     - tile: 0; top: 0 (sign-off's routing check passes at both levels)
     - tile 23.73 mW, top 312.88 mW at TT; tile 460 nets routed, 41,914 kept; top 934 and 127 routed, 34,213 and 35,076 kept
   * - 029
     - lane_tile, estimator and estimator_eco
     - release 1.2: STATUS bit 25 as a metal-only ECO on release 1.1's top, ``make signoff`` from an empty ``build/`` (``b4af8d0`` to ``4eaf1c5``, started three times); tile and 1.1 top SIGNOFF PASS; ECO SIGNOFF FAIL on setup, slew and record
     - tile +5.9 ps, top +9.2 ps, ECO -405.3 ps
     - ECO -1,396 ps (trial)
     - ECO +8.9 ps
     - 0
     - 0 (sign-off's routing check passes on the ECO)
     - ECO 312.89 mW at TT; 0 cells added, removed, resized or moved; 363 nets rerouted, 34,830 kept

Function checks of sign-off, run by CI on the RTL of this landing: both
testbenches pass (tile 5 runs, top 8 runs, ``cycles_per_pass`` 256),
coverage and mutants pass at both levels. The surviving mutants are listed
in ``signoff/pending``.

``runs/signoff.csv`` is written by ``signoff run --record``. For release
1.0 it came from the whole runs of ``runs/014`` (``lane_tile``) and
``runs/018`` (``estimator``), and the run of ``runs/019`` wrote it again
with every figure equal; it now holds release 1.1's figures, from the
sign-off runs of ``runs/028``.
