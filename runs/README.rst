Runs
====

Each row is one run of the flow or the bench. Placement figures are at the SS corner with 5% OCV
derates, 30 ps of setup uncertainty, scan flops in and ideal clocks, with parasitics estimated from
placement, or from global route where the stage says so. The DRC column gives the detailed router's
own count where a run reached it, and the sign-off command's where a run went through it.
The records below explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS, FF (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - slice-place-1
     - 2703506
     - slice
     - placement
     - -204.7
     - -32.0
     - -7.1
     - n/m
     - n/m
     - 8,039
   * - slice-place-2
     - between 2703506 and fd7e132
     - slice
     - placement
     - -193.9
     - -102.1
     - +2.3
     - n/m
     - n/m
     - 8,005
   * - top-place-1
     - 2703506, stand-in slice views
     - top
     - placement
     - +3.3
     - 0
     - -11.7
     - n/m
     - n/m
     - 3,920
   * - top-place-2
     - between 3976502 and fd7e132
     - top
     - floorplan (failed)
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - top-place-3
     - between 3976502 and fd7e132
     - top
     - placement
     - -19.2
     - -0.038
     - -3.6
     - n/m
     - n/m
     - 3,438
   * - slice-place-4
     - ac18a8d
     - slice
     - placement
     - -3.1
     - -0.010
     - +2.4
     - n/m
     - n/m
     - 8,109
   * - top-place-4
     - fba32b5
     - top
     - placement
     - -19.0
     - -0.038
     - +2.3
     - n/m
     - n/m
     - 3,424
   * - bench-1
     - 2703506
     - top bench
     - 0 of 11 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-2
     - ac18a8d
     - top bench
     - 11 of 11 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - slice-route-1
     - 6281c32 stages on the placement of slice-place-4
     - slice
     - global route (stopped, overflow)
     - +4.9 (clock tree)
     - 0
     - +9.9
     - 2,317
     - n/m
     - 8,109 (placed)
   * - slice-route-2
     - 6281c32 and the next landing
     - slice
     - global route (failed in the incremental route)
     - +4.1 (clock tree)
     - 0
     - +10.0
     - 33
     - n/m
     - 8,137 (placed)
   * - top-cts-1
     - 15d5bf2, slice abstract of slice-route-2 with its tree
     - top
     - clock tree
     - -183.1
     - -7.94
     - +9.8
     - n/m
     - n/m
     - n/m
   * - top-cts-2
     - next landing, same views
     - top
     - clock tree, spine branch delayed
     - -87.6
     - -0.23
     - +8.7
     - n/m
     - n/m
     - n/m
   * - slice-route-3
     - 686f5de, scripts of 0a8bc4c
     - slice
     - detailed route, 3 rounds
     - -121.5 (GRT)
     - -17.8
     - +2.3
     - 33
     - 32,287
     - n/m
   * - top-route-1
     - a3df085, scripts of 0a8bc4c
     - top
     - detailed route, round 36
     - -108.6 (GRT)
     - -0.25
     - +10.0
     - 420 (M2)
     - 296
     - n/m
   * - bench-4
     - 9bba65c
     - both
     - bench, coverage, mutants
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - slice-route-4
     - 2bac51b RTL, flow of a859979
     - slice
     - global route (first route)
     - -77.7 (CTS)
     - -36.5
     - +9.9 (CTS)
     - 158
     - n/m
     - 8,945
   * - bench-5
     - fd5d0e8
     - both
     - bench, coverage, mutants
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - slice-route-5
     - 816a49c RTL at depth 44, flow of 97dd596
     - slice
     - clock tree; global route probes
     - -50.9 (CTS)
     - -0.098
     - +9.9 (CTS)
     - 16 (first route, no repair)
     - n/m
     - 8,701
   * - slice-route-6
     - fd5d0e8
     - slice
     - global route with repair
     - -277.9 (GRT)
     - -290.5
     - +2.1
     - 24
     - n/m
     - 9,162 (placement)
   * - slice-route-7
     - fd5d0e8
     - slice
     - detailed route, stopped in round 2
     - n/m
     - n/m
     - n/m
     - 24
     - 54,813 (round 1)
     - 9,162 (placement)
   * - slice-route-8
     - e3d2388
     - slice
     - clock tree (global route: see record)
     - +4.0
     - 0
     - +9.9
     - not finished
     - n/m
     - 9,254 (placement)
   * - top-route-2
     - 39a71a2 and flow changes
     - top
     - global route with repair
     - -141.0 (GRT)
     - -94.7
     - +10.1
     - 25
     - n/m
     - n/m
   * - bench-6
     - 7b0c0e8
     - both
     - bench, mutants
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - bench-7
     - 7b0c0e8 RTL
     - both
     - bench, mutants
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - slice-route-9
     - e3d2388 RTL, f780577 flow
     - slice
     - detailed route, iteration 1
     - -47.6 (GRT)
     - -0.228
     - +0.3
     - 89
     - 31,892
     - 9,254 (placement)
   * - slice-route-10
     - e3d2388 RTL, 6672610 flow
     - slice
     - detailed route, iteration 1
     - -7.2 (GRT)
     - -0.007
     - +3.4
     - 68
     - 26,266
     - 9,254 (placement)
   * - top-route-3
     - 7b0c0e8 spine, f780577 flow
     - top
     - detailed route, iteration 1
     - -27.6 (GRT)
     - -1.33
     - +10.0
     - 126
     - 2,436
     - 3,608 (placement)
   * - slice-route-11
     - e3d2388 RTL, 6672610 flow
     - slice
     - GDS and sign-off
     - -109.2 (sign-off)
     - -5.26
     - +2.0
     - n/m
     - 25,892 router markers, 1,030 deck
     - 9,696
   * - top-route-4
     - 7b0c0e8 spine, f780577 flow
     - top
     - GDS and sign-off
     - -54.2 (sign-off)
     - -3.07
     - -6.6
     - n/m
     - 49 router markers
     - n/m
   * - slice-route-12
     - d3570c9 RTL, probes at depths 48, 40, 36 and 32
     - slice
     - placement and a congestion probe
     - n/m
     - n/m
     - n/m
     - 23,631 (depth 48) to 6,829 (depth 40, 12 um channel)
     - n/m
     - 8,559.6 (depth 40, 12 um channel)
   * - slice-route-13
     - b6ea04d
     - slice
     - GDS and sign-off
     - -48.4 (sign-off)
     - -0.98
     - +7.1
     - 0
     - 15 router markers, 2 deck
     - 8,590.8 (placement)
   * - top-route-5
     - d3570c9 with the first flow changes
     - top
     - detailed route, stopped
     - -30.9 (global route)
     - -0.05
     - +10.0
     - n/m
     - 21 after 36 iterations
     - n/m
   * - top-route-6
     - b6ea04d
     - top
     - GDS and sign-off
     - -21.2 (sign-off)
     - -0.06
     - -16.6
     - 21
     - 12 router markers
     - 3,682.1 (placement)
   * - slice-eco-1
     - 0344162 to 8ce3b0b
     - slice
     - ECO on slice-route-13, not converged
     - +4.8 (estimate)
     - 0
     - +10.0 (estimate)
     - n/m
     - 1,973 router markers after ten rounds
     - n/m
   * - top-route-7
     - 8ce3b0b
     - top
     - GDS and sign-off
     - +17.8 (sign-off)
     - 0
     - +10.1
     - 0
     - 0 router markers; 4 deck markers of the slice
     - 3,811.8 (sign-off)

   * - slice-route-14
     - 729372f
     - slice
     - GDS and sign-off
     - -12.2 (sign-off)
     - -0.06
     - +5.9
     - 0
     - 145 router markers; deck clean in 59 of 294 windows
     - 8,632.1 (placement)

   * - top-route-8
     - 158d0c0 (top flow of 8ce3b0b)
     - top
     - ECO against slice-route-14, GDS and sign-off
     - +18.2 (sign-off)
     - 0
     - +10.1
     - 0 (top-route-7)
     - 0 router markers; 6 deck markers of the slice
     - 3,811.7 (sign-off)

   * - top-route-9
     - 3ad6164
     - top
     - tree, routes and ECO against slice-route-14; flat timing
     - +19.9 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0 router markers
     - n/m

   * - slice-route-15
     - a0a2031 (layout of 3ad6164 and 340c6c1)
     - slice
     - GDS and sign-off
     - +12.7 (sign-off)
     - 0
     - +10.0
     - 0
     - 0 router markers (2 before the ECO); deck clean in 59 of 294 windows
     - 8,617.5 (placement)

   * - top-route-10
     - 4a4d54c (top flow of 3ad6164)
     - top
     - placement repair to GDS against slice-route-15, sign-off
     - -22.2 (sign-off)
     - -0.02
     - +10.2
     - 0
     - 0 router markers after two ECO rounds; deck clean in 327 of 1,634 windows
     - 3,943.8 (sign-off)

   * - slice-route-16
     - 55f5734 (flow of 143671e, no blockage)
     - slice
     - synthesis to GDS, sign-off
     - +16.4 (sign-off)
     - 0
     - +10.0
     - 0
     - 0 router markers after the ECO; deck clean in 56 of 280 windows; 2 pins over the slew limit
     - 7,528.1 (sign-off)
   * - slice-route-16, second ECO
     - fb1ffbc (ECO slew margin 15%)
     - slice
     - ECO to GDS on a copy of the routed database, no sign-off
     - +9.7
     - 0
     - +8.3
     - 0
     - 0 router markers; 1 pin over the slew limit (346.0 ps)
     - n/m
   * - slice-route-17
     - 83b3cb5 (new slice clock tree), ECO on 369aad9
     - slice
     - two ECO rounds and the layout's sign-off checks; fails routing (1 marker), clock-pin slew at TT (80.3 ps) and static drop (0.52%)
     - +16.8
     - 0
     - +9.7
     - 0
     - 1 router marker, deck 0
     - 7,395
   * - slice-route-18
     - f276ba8 (ICGx8DC gates), sign-off on ea807c7
     - slice
     - sign-off: 27 passed, fails clock-pin slew at TT (70.8 ps at 21 pins)
     - +19.0
     - 0
     - +10.0
     - 0
     - 0
     - 7,481
   * - slice-cts-16
     - f276ba8 with CLOCK_GATE_FANOUT=16 (the setting of 6b98729)
     - slice
     - global route on slice-route-18's placement, trial (record in slice-route-18); worst TT clock pin 33.1 ps on placement estimates against 44.2 ps
     - -0.5 (global route)
     - -0.0005
     - +9.7
     - 0
     - n/m
     - n/m
   * - top-route-11
     - 369aad9 (stage scripts), sign-off on 1f9c862
     - top
     - sign-off: 26 passed, fails the stale slack row and levels (slice-route-17 beside it); mutants open at 24 of 30
     - +14.6
     - 0
     - +9.8
     - 0
     - 0
     - 3,977
   * - slice-route-19
     - 6b98729 (16 registers a gate), sign-off on be7c424
     - slice
     - sign-off: SIGNOFF PASS, 28 passed
     - +14.6
     - 0
     - +8.1
     - 0
     - 0
     - 7,625
   * - top-route-12
     - 507ec43 (RTL, stage scripts), 63c9f93 (ECO), sign-off on be7c424
     - top
     - sign-off: 25 passed, fails shift removal on rst_n (-10.0 ps), one V1.S.2 marker in u_slice2, and the stale levels row; mutants open at 25 of 30
     - +24.3
     - 0
     - +10.1 (func); -10.0 removal, shift SS
     - 0
     - 1 (deck, inside u_slice2)
     - 3,986
   * - slice-route-20
     - 5f5bfad (cut spacing stage), rebuilt and signed off on e0540d3
     - slice
     - sign-off: SIGNOFF PASS, 28 passed
     - +14.6
     - 0
     - +8.1
     - 0
     - 0
     - 7,625
   * - top-route-13
     - 21106a8 (shift hold round), rebuilt and signed off on e0540d3
     - top
     - sign-off: SIGNOFF OPEN, 28 passed; mutants open at 25 of 30
     - +23.9
     - 0
     - +10.0 (func); +122.3 removal, shift SS
     - 0
     - 0
     - 3,986
   * - make-signoff-1
     - 6576e8e, then 7ce1cd3 (``make signoff`` from an empty build folder)
     - slice and top
     - sign-off: slice SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 28 passed, mutants open at 25 of 30
     - +14.6 (slice), +23.9 (top)
     - 0
     - +8.1 (slice), +10.0 (top, func)
     - 0
     - 0
     - 7,625 (slice), 3,986 (top)
   * - clock-trials-1
     - 83b3cb5 (slice), 08c7504 (top)
     - slice and top
     - clock tree and global route trials on placements
     - +3.0 (slice), +5.0 (top), global route
     - 0
     - +7.8 (slice), +10.0 (top)
     - 0
     - n/m
     - n/m

Records: bench-1_, bench-2_, mutants-1_, mutants-2_, slice-place-1_, slice-place-2_, slice-place-4_, top-place-2_,
top-place-3_, top-place-4_, slice-route-1_, slice-route-2_, top-cts-1_ (with top-cts-2), bench-3_, scan-1_,
slice-route-3_, top-route-1_, bench-4_, slice-route-4_, bench-5_, slice-route-5_, slice-route-6_, slice-route-7_, slice-route-8_, top-route-2_, slice-route-9_,
top-route-3_, bench-6_, bench-7_, slice-route-10_, slice-route-11_, top-route-4_, slice-route-12_, slice-route-13_,
top-route-5_, top-route-6_, slice-eco-1_, top-route-7_, slice-rc-1_, slice-route-14_, top-route-8_, top-route-9_,
slice-route-15_, top-route-10_, clock-trials-1_, slice-route-16_, slice-route-17_, slice-route-18_, top-route-11_,
slice-route-19_, top-route-12_, slice-route-20_, top-route-13_, make-signoff-1_.

.. _bench-1: bench-1.rst
.. _bench-2: bench-2.rst
.. _mutants-1: mutants-1.rst
.. _mutants-2: mutants-2.rst
.. _slice-place-1: slice-place-1.rst
.. _slice-place-2: slice-place-2.rst
.. _slice-place-4: slice-place-4.rst
.. _top-place-2: top-place-2.rst
.. _top-place-3: top-place-3.rst
.. _top-place-4: top-place-4.rst
.. _slice-route-1: slice-route-1.rst
.. _slice-route-2: slice-route-2.rst
.. _top-cts-1: top-cts-1.rst
.. _bench-3: bench-3.rst
.. _scan-1: scan-1.rst
.. _slice-route-3: slice-route-3.rst
.. _top-route-1: top-route-1.rst
.. _bench-4: bench-4.rst
.. _slice-route-4: slice-route-4.rst
.. _bench-5: bench-5.rst
.. _slice-route-5: slice-route-5.rst
.. _slice-route-6: slice-route-6.rst
.. _slice-route-7: slice-route-7.rst
.. _slice-route-8: slice-route-8.rst
.. _top-route-2: top-route-2.rst
.. _slice-route-9: slice-route-9.rst
.. _top-route-3: top-route-3.rst
.. _bench-6: bench-6.rst
.. _bench-7: bench-7.rst
.. _slice-route-10: slice-route-10.rst
.. _slice-route-11: slice-route-11.rst
.. _top-route-4: top-route-4.rst
.. _slice-route-12: slice-route-12.rst
.. _slice-route-13: slice-route-13.rst
.. _top-route-5: top-route-5.rst
.. _top-route-6: top-route-6.rst
.. _slice-eco-1: slice-eco-1.rst
.. _top-route-7: top-route-7.rst
.. _slice-rc-1: slice-rc-1.rst
.. _slice-route-14: slice-route-14.rst
.. _top-route-8: top-route-8.rst
.. _top-route-9: top-route-9.rst
.. _slice-route-15: slice-route-15.rst
.. _top-route-10: top-route-10.rst
.. _clock-trials-1: clock-trials-1.rst
.. _slice-route-16: slice-route-16.rst
.. _slice-route-17: slice-route-17.rst
.. _slice-route-18: slice-route-18.rst
.. _top-route-11: top-route-11.rst
.. _slice-route-19: slice-route-19.rst
.. _top-route-12: top-route-12.rst
.. _slice-route-20: slice-route-20.rst
.. _top-route-13: top-route-13.rst
.. _make-signoff-1: make-signoff-1.rst
