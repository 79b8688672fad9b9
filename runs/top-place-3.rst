top-place-3: the top placed with the real slice abstract
========================================================

Top flow between commits 3976502 and fd7e132 (a spine snapshot during its fixes), slice abstract from
the run slice-place-2 snapshot, `make top-place top-check`, 4 threads.

=========================  =========
spine cells, synthesis     19,394
spine cell area            3,438 um2
spine utilization          9.3%
setup WNS, SS, func        -19.2 ps
setup TNS, SS, func        -37.8 ps
hold WNS, FF               -3.6 ps
PLL configuration setup    +9,556.6 ps
PLL configuration hold     -3.6 ps
=========================  =========

The worst setup paths ran from the core reset synchronizer into the synchronous resets of the counter
registers. The hold misses are all on the PLL configuration pins at FF, against the PLL's 80 ps hold
to REFCLK; no hold repair runs before the clock tree, where it belongs. The floorplan check held every
target (slice orientations, keep-out, pin sides, chains per domain: four clk chains of 732 to 733
flops, 1,225 pclk flops, 27 ref_clk flops).
