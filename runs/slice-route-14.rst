slice-route-14: the coalescer's first gates registered, fitted wire RC at global route
======================================================================================

Slice-route-13 missed setup by 48.4 ps on two coalescer paths: the probe (``entry_remaining`` through
the 40-bit forward mask to ``merge_hit``) and the send (``entry_valid`` and ``entry_open`` through the
lowest and highest pick to ``dlt_data``). Slice-rc-1 had shown that the global-route estimate was
46 ps optimistic there. This run (729372f, 14 threads from detailed route on, 8 before) changes both
causes at once:

- RTL: the expired and closed flags of each coalescer entry are registered beside the age and the
  valid and open bits, the probe hit is reduced from the table matches and the two forwards apart
  from the 40-bit forward mask, and the eviction enables are applied after each lane's reduction.
  The cycle behaviour is unchanged. Two assertions hold each flag to the compare it replaces, and
  the slice bench passed 15 of 15 with them, mutants 2 of 2 at both levels.
- RTL: cycle 4 registers only the used word selects again (73a4e26, taken out in 158adfe).
- Global route: the layer RC fitted in slice-rc-1, 20 ps more setup margin on the coalescer's
  registers and a 10% slew margin.

=====================================  ==================  ==================
figure                                 slice-route-13      slice-route-14
=====================================  ==================  ==================
cells after synthesis                  56,351              56,574
cells and cell area after placement    60,029, 8,590.8     60,129, 8,632.1
die (um)                               139.320 x 208.440   139.320 x 208.440
setup WNS SS after the tree            -1.7 ps             +8.6 ps
global route overflow                  0                   0
setup after global route               -2.2 ps             -4.3 ps on the margin view
hold FF after global route             +8.0 ps             +10.0 ps
detailed route, iteration 0            30,021              30,582
detailed route, last iteration         15 (iteration 20)   144 (iteration 20)
router time                            65.3 min, 8 thr.    94.0 min, 14 thr.
routed setup WNS / TNS, SS (flow)      -48.4 ps / -0.99    -12.2 ps / -0.06 ns
routed hold WNS, FF (flow)             +7.1 ps             +5.8 ps
pins over the slew limit (flow)        61                  10
=====================================  ==================  ==================

The global route repaired 32 slew nets (60 buffers) and 311 setup endpoints of the margin view
(95 buffers, 265 resized cells) and added 50 hold buffers. The margin view's worst path
(``oldest_limit`` to ``evict_found``) sits in the coalescer and is met by 15.7 ps without the margin.

Setup on the routed wires
-------------------------

The probe paths are no longer the worst. Six endpoints miss in the flow's extraction, four of them
in the send path, where the registered closed flag drives seven loads from a scan flop::

    Startpoint: u_coalescer/closed[23]$_SDFF_PN0_
    Endpoint: u_coalescer/dlt_data[60]$_DFFE_PP_
      120.81  414.38 ^ u_coalescer/closed[23]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      ...
      125.58 1022.02 v u_coalescer/_40895_/Y (OA211x2_ASAP7_75t_L)
                               -12.24   slack (VIOLATED)

The others are the write-back guard (``s2_lba`` to ``wb_state``, -7.6 ps) and one probe path from
``delta_chunk`` to ``merge_hit`` (-5.4 ps). The ten pins over the slew limit are all test enables of
the write-back data clock gates on the ``test_mode`` net (356 ps against 320 ps).

Routing
-------

The router's count per iteration was 30,582, 10,035, 9,737, 2,418, 1,220, 953, 704, 551, 490, 413,
329, 223, 204, 160, 119, 117, 108, 596, 242, 155 and 144. Of the 144 left, 131 lie in one spot of
16 x 30 um around (85, 112) um, 113 of them inside 10 x 10 um. That spot is at the centroid of the
2,120 entry flops of the coalescer (mean (93.8, 117.8) um), and 914 coalescer gates fill 55% of the
12 x 22 um around it, against 52% for the slice as a whole. It is where the placer draws the entry
compares, pulled between their entries, the broadcast delta chunks and the probe's reductions. The
markers are shorts, end-of-line and spacing markers on M2 to M4 and cut spacing on V3 and V4.
Slice-route-13 had its 15 markers in the same area, so the registered flags did not cause the spot,
but they add 80 flops there.

ECO
---

The ECO stage (``make SLICE_ECO=1``, a 15 ps setup margin of its own) repaired 2 slew nets, resized 48
cells for setup and added 39 hold buffers, and routed 338 nets again, 88 of them at markers. Its
router stopped once on DRT-1231 at ``u_line_buffers/fill_line[11]`` SE and then rerouted that scan
enable net inside its guides. From 4,211 markers it fell to 1,344, 1,142, 718, 592, 507, 465, 445,
422, 410, 285, 270, 229 and 227 in 14 rounds of about six minutes each, and was stopped. The final
stage, the GDS and the sign-off below read the routed database (``5_2_route.odb``).

Sign-off
--------

``signoff run signoff/l2p_slice.toml --record -j 14`` on 158d0c0 (the database of 729372f; 158d0c0
changes only the ECO stage's settings) took 21 minutes and ended SIGNOFF FAIL: rtl and drc failed
only because their pending rows of slice-route-13 no longer fail, and those rows are removed.

=================  =======  ==============================================================================
check              result   figure
=================  =======  ==============================================================================
bench, coverage    pass     15 of 15 runs, coverage 5 of 5 items
mutants            pass     2 of 2 items
gatesim, equiv     pass     24 of 24 gate-level runs; final netlist equal to the synthesized one
rtl                pass     (slice-route-13: s4_word_select); 74 of 29,623 compare points rest on 20,000
                            random cycles, among them u_coalescer.open_count
drc                pass     the deck ran on 59 of 294 windows, none of them at the spot above
power, ir          pass     62.3 mW on the workload
routing            open     145 router markers, 131 of them at the spot
lvs                open     19 shorts, among them VDD to entry_read_word[508] to [511]
slack              open     setup -12.2 ps at SS, 8 of 19,830 endpoints, TNS -0.056 ns; hold +5.9 ps at FF
electrical         open     8 pins over 320 ps at SS (10 at FF), worst 351 ps, all SE pins of the
                            write-back data clock gates
all others         pass     placement, size, structure, design, grid, macros, crossings, parasitics,
                            corners, clocks, sdc, constrained, exceptions
=================  =======  ==============================================================================

Mutants
-------

Of the four survivors of the sign-off's draw, one lies in the new logic::

    survivor 12 (all): rtl/slice/slice_coalescer.sv:445: 'age_tick && entry_remaining[i] != '0'
    inverted as the condition of 'if (...)', in the logic of u_coalescer.entry_expired

We wrote two versions of that change into scratch copies of the RTL, with the flag assertion taken
out because the mutated netlist has none. Updating the flags only off the ticks failed 2 of 15 runs of the new
bench, and never updating them on a tick failed 5. The old bench caught the second as well (5 of 15),
so the sign-off's mutant is narrower than either, probably one entry's flag, and it was not
reproduced. The ``same_lba`` run (named ``miss_fill`` here before, in error) now also checks the
window of held deltas at a hold counted in cycles (6) beside the one counted in ticks (600); with
that, the bench passed 15 of 15 runs at the slice and 16 of 16 at the top on the design. The
sign-off draw of ecb8fab still left survivor 12, and the walk over every coalescer entry that
followed is described in slice-route-15.

What the next run should try
----------------------------

- Spread the coalescer's entry compares at the spot: padding for its cells at detailed placement
  only, where the global placer does not read it, or a density bound over the spot.
- Give the closed flags and the expired flags a drive that matches their seven loads, or duplicate
  them per lane pick.
- Route the ``test_mode`` net to the write-back clock gates with a buffer near them.

Picture of the final database: ``runs/img/slice_route14_final.png`` (the routed layout hides the
cells at this size).
