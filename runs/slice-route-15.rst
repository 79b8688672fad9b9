slice-route-15: the coalescer spot at a lower placement density
================================================================

Slice-route-14 left 131 of its 145 router markers in one 16 x 30 um spot around (85, 112) um, among
the coalescer's entry compares, and missed setup by 12.2 ps. This run keeps the frozen RTL (63728c4,
whose synthesized netlist is the same as slice-route-14's, byte for byte) and changes the layout:

- Global placement gets a partial blockage of 80% over 30 x 44 um around the spot (x 71 to 101 um,
  y 90 to 134 um), which the placer fills with 20,222 dummy cells. Cell area in the spot fell from
  53.8% to 43.3% of its area, while the 10 um ring around it kept its density. The blockage is taken
  out after global placement.
- Legalisation pads the 2,175 cells in the spot by one site on each side. Alone, on slice-route-14's
  placement, that moved cells by 0.04 um on average and was not enough.
- The OpenROAD stages may size the scan flops (SDFHx2 to SDFHx4), which only synthesis keeps out.
- Clock gate test enables are buffered by location, at most eight gates a buffer (28 buffers), in
  place of one 72 um net to 40 gates.

Flow of 3ad6164 with the blockage and without the area adjustment of 340c6c1, 8 threads up to global
route and 9 for detailed route.

=====================================  ==================  ==================
figure                                 slice-route-14      slice-route-15
=====================================  ==================  ==================
cells after synthesis                  56,574              56,574
cells and cell area after placement    60,129, 8,632.1     59,987, 8,617.5
utilization after placement            52.2%               52.1%
setup / hold FF after placement        +2.0 / -8.2 ps      +13.8 / -9.5 ps
setup / hold FF after the tree         +8.6 / +9.9 ps      +5.8 / +10.0 ps
global route overflow                  0                   0
setup / hold FF after global route     -4.3 / +10.0 ps     -3.1 / +10.0 ps (margin view)
detailed route, iteration 0            30,582              28,263
detailed route, last iteration         144                 2
router time                            94.0 min, 14 thr.   48.4 min, 9 thr.
routed setup WNS / TNS, SS (flow)      -12.2 ps / -0.06    -6.1 ps / -0.013 ns
routed hold WNS, FF (flow)             +5.8 ps             +6.6 ps
pins over the slew limit (flow)        10                  1 (320.7 ps)
=====================================  ==================  ==================

The router's count per iteration was 28,263, 7,606, 6,912, 953, 271, 178, 93, 60, 36, 26, 17, 17,
1, 1, 1, 1, 1, 3, 2, 2 and 2. The two left are a V4 cut spacing on ``entry_write_word[141]`` at
(69.2, 90.0) um and an M2 spacing at a pin of the tag macro (``tag_read_word[8]``).

Setup on the routed wires
-------------------------

Three endpoints miss in the flow's extraction: two in the send path from the registered closed
flags, and one map read into the pipeline::

    Startpoint: u_coalescer/closed[1]$_SDFF_PN0_
    Endpoint: u_coalescer/dlt_data[48]$_DFFE_PP_
      81.24  389.87 v u_coalescer/closed[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      53.52  443.39 v u_coalescer/place8039/Y (BUFx6f_ASAP7_75t_R)
      ...
                                 -6.12   slack (VIOLATED)

    Startpoint: u_map_cache/g_entry[3].u_entry/u_macro
    Endpoint: u_pipeline/old_corrected$_DFF_P_
                                 -5.60   slack (VIOLATED)

Global-route trials
-------------------

Two trials took the global router's room down over the spot to the congestion probe's adjustments
(M2 0.5, M3 0.4, M4 0.25, M5 0.15) so that wires that only pass through would go round it. On
slice-route-14's placement the spot then overflowed in 1,440 gcells (2,319 in all), and the run was
stopped. On the blocked placement it overflowed in 374 gcells (618), and its rounds of rip-up sent
nets far round: the read word from ``g_entry[6]`` to the pipeline took 665 um of guides against 221
um without the adjustment, and setup after repair was -87.9 ps. The adjustment was taken out, and
this run's global route has none.

ECO and sign-off
----------------

The ECO stage then ran on the routed database with its 15 ps setup margin: 3 slew nets, 30 resized
cells and 41 hold buffers, 74 cells changed and 205 nets routed again, the two marker nets among
them. Its router went from 1,390 markers to 154, 69, 30, 30 and 0, in 20 minutes. By the flow's
extraction, setup went from -6.1 to +12.7 ps at SS and hold from +6.6 to +10.0 ps at FF, with no pin
over the slew limit. The ECO stage is in the default chain again (a0a2031).

``signoff run signoff/l2p_slice.toml --record -j 9`` on 4a4d54c took 33 minutes and ended
``SIGNOFF PASS l2p_slice``: 27 checks passed, none open.

=================  =======  ==============================================================================
check              result   figure
=================  =======  ==============================================================================
slack              pass     setup +12.7 ps at SS, hold +10.0 ps, 40,646 timed endpoints
routing, lvs       pass     no router marker, short or open
drc                pass     the deck ran on 59 of 294 windows
electrical         pass     no pin over the slew limit
bench, coverage    pass     15 of 15 runs; 99.8% lines, 98.2% branches
mutants            pass     26 of 30 and 16 of 20; survivor 12 of slice-route-14 is caught
gatesim, equiv     pass     24 of 24 gate-level runs; final netlist equal to the synthesized one
rtl                pass     74 of 29,623 compare points rest on 20,000 random cycles, as before
power, ir          pass     62.3 mW on the workload
=================  =======  ==============================================================================

Survivor 12 of slice-route-14's draw inverted the age condition of one coalescer entry's expired
flag. The old bench reached entries 0 to 3 and 36 to 39 only, so a mutant in any other entry
survived. The ``same_lba`` run now walks held deltas over every entry at holds of 8 and 600 cycles
(691bf15). A scratch copy of the RTL with the mutation in entry 16 failed the slice bench in 1 of 15
runs (``no delta for chunk 1356b4dcc by cycle 24910``), and a Verilator build with the entry
selectable failed the new run for each of the 40 entries.

Picture of the final database: ``runs/img/slice_route15_final.png`` (the
routed layout hides the cells at this size).
