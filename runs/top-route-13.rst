top-route-13: hold in scan shift on the routed top
==================================================

The routed top of top-route-12 (second ECO round's database) taken through the new shift-mode hold
round, the view swap, the final stage and the GDS, with the routed slice of slice-route-20 merged in.
The commands were `make THREADS=4 build/top/5_3_eco_shift.odb` on 21106a8 and `make THREADS=8
top-final` on the same commit, each with `-o` on the copied slice files and on the database of the
stage before, so that make left the slice and the earlier top stages alone. The slice's views are
byte for byte those of slice-route-19, so the earlier stages' inputs did not change. RTL and
constraints are those of 507ec43.

Cause
-----

Sign-off of top-route-12 missed the removal check of both stages of the core reset synchronizer in
``shift`` (-10.0 ps at SS, -8.3 ps at TT, -5.8 ps at FF). Every stage of the flow reads the
functional constraints, where the synchronizer runs on ``clk`` and ``rst_n`` into it has a false
path for hold, so nothing repaired it. In ``shift`` the synchronizer runs on ``ref_clk`` through the
PLL bypass and ``rst_n`` is a plain input with a minimum delay of 0 from the budget reference.

Fix
---

A third ECO round after the second reads the shift constraints, with ``scan_en`` and
``test_mode`` held as sign-off holds them, and repairs hold only (setup in shift has over 3 ns). The
first attempt took the inputs at their budget (margin 0) and repaired ``rst_n`` to +10 ps on the
flow's own timing. A probe of the same database in an OpenROAD session with the flow's settings
then read the removal at +5.0 ps at SS and +8.0 ps at FF, where sign-off had read -10.0 and -5.8,
because the flow picks one reference register for the port budgets over both corners
(``u_dispatch.upd_ready``) while sign-off picks one a corner::

    chosen ref_clk,u_dispatch.upd_ready$_SDFF_PN0_/CLK
    617.8 ^ input external delay (SS)        379.1 ^ input external delay (FF)

That round was stopped in its detailed route, and the round now gives the inputs a 20 ps margin,
which covers the offset of 15.0 ps at SS and 13.8 ps at FF. Only ``rst_n`` had less than that
margin plus the hold margin of 10 ps. From the round's summary::

    before   setup SS   3285.4 ps  TNS        0.0 ps  hold FF    -12.0 ps  hold SS    -15.0 ps
    after    setup SS   3189.2 ps  TNS        0.0 ps  hold FF     10.0 ps  hold SS     30.7 ps
    cells changed 1, nets routed again 2, router markers left 0

One hold buffer went in on ``rst_n`` ahead of the two synchronizer stages. The router's pass over
the whole top took 74 minutes at 4 threads beside the slice's views and sign-off, and went from 32
violations to 0 in six rounds (32, 32, 32, 1, 1, 0).

==================================  ==============================  ==============================
figure                              top-route-12                    top-route-13
==================================  ==============================  ==============================
flow, func setup / hold FF, final   +25.4 / +10.1 ps                +25.4 / +10.0 ps
rst_n removal, shift, SS, sign-off  -10.0 ps                        +122.3 ps
deck markers of class V1.S.2        1 (inside ``u_slice2``)         0
==================================  ==============================  ==============================

The V1 cut of slice-route-19 that the deck flagged inside ``u_slice2`` is gone in slice-route-20,
and a KLayout scan of every V1 cut in this top's GDS finds no pair under 23 nm corner to corner,
where top-route-12's had one in each slice placement.

Sign-off
--------

A first sign-off run on e0540d3 was cut off when the machine was shut down, and its folder was lost
with the build, as were the databases of both levels. Both levels were then built again from
synthesis on e0540d3 in the order and at the thread counts of the runs they repeat: the slice to its
clock tree at 8 threads and its clock-tree views, the top to detailed route over those views at 7
threads (`make top-route THREADS=7`) while the slice routed at 8, the top's two ECO rounds at 8
threads over the routed views, the shift round at 4 and the final stage at 8, each with `-o` on the
slice files copied in and on the database of the stage before. Every stage summary came out as in
top-route-12 and in the shift round above: global route +5.2 / +10.0 ps, detailed route 13,364
violations to 0 in the same ten rounds, ECO rounds of 114 and 5 cells, one hold buffer in the shift
round with 32 violations to 0 in six rounds, and the final +25.4 / +10.0 ps. `make picture` drew the
same image byte for byte. On this machine the top's detailed route took 39.6 minutes.

`signoff run signoff/mehsana_l2p.toml --record -j 10` on e0540d3, 45 minutes, with the rebuilt
slice-route-20's sign-off folder beside it::

    PASS  slack        39 of 39 items passed, 79 s
    PASS  clocks       19 of 19 items passed, 400 s
    PASS  bench        16 of 16 items passed, 661 s
    PASS  lvs          7 of 7 items passed, 685 s
    PASS  ir           3 of 3 items passed, 1169 s
    OPEN  mutants      1 of 2 items passed, 2371 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2661 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN mehsana_l2p (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, faults, record

==========================  ==============================  ==============================
figure (sign-off)           top-route-12                    top-route-13
==========================  ==============================  ==============================
setup at SS, func           +24.3 ps                        +23.9 ps
hold at FF, func            +10.1 ps                        +10.0 ps
rst_n removal, SS/TT/FF     -10.0 / -8.3 / -5.8 ps          +122.3 / +76.7 / +53.9 ps
shift setup at SS           n/m                             +3,189 ps
clock-pin slew at TT        32.0 ps                         32.0 ps
deck markers                1 (V1.S.2, inside u_slice2)     0
static drop, VDD            1.49%                           1.49%
mutants, all / control      25/30, 17/20                    25/30, 17/20
==========================  ==============================  ==============================

The one hold buffer costs the removal check's own arrival 129 ps at SS, and recovery keeps 6.6 ns.
Bench 16 of 16 with both rates at 1,000, coverage 99.87% of lines and 98.42% of branches, gate
simulation of both netlists, LVS and the levels check on the slice's folder pass. The mutants stay
at 25 of 30 with the same five survivors (6, 12, 14, 19 and 25), whose arguments stand in
`signoff/pending`.

Flat checks on this pair
------------------------

On the top's sign-off folder above and the rebuilt slice-route-20's, both on extracted parasitics:

* `scripts/flat_timing.tcl`: func setup +14.6 ps at SS, hold +26.7 ps at SS and +8.1 ps at FF, no
  pin over its slew limit. All 23 configuration inputs of the PLL are timed in func (46 checks at
  SS, 23 at FF), the worst hold REFDIV[4] at +276.3 ps at FF and BYPASS at +285.6 ps. Shift hold
  +30.7 ps at SS and +8.1 ps at FF, the removal of the core reset synchronizer from ``rst_n``
  +124.2 ps at SS and +71.3 ps at FF. FLAT_TIMING PASS.
* `scripts/clock_tree.tcl`: insertion delay 424.2 to 498.1 ps at SS over 39,448 registers and 36
  SRAMs, skew 73.9 ps (61.9 ps inside each slice, 51.2 ps in the spine). CLOCK_TREE PASS.
* `scripts/vt_share.tcl`: no SLVT cell in 218,202. VT_SHARE PASS.
* `scripts/ir_rails.py`: top VDD 1.399% at the worst pin, VDDPLL 0.587%, slice VDD 0.413%, and
  1.812% from a bump to a slice cell against 2%. IR_RAILS PASS.
* Scan shift through the top's 22 chains with both levels' signed-off netlists: SCAN SHIFT PASS.
* The floorplan and scan checks on the top's final database (`check_top_floorplan.tcl`, run as
  `make top-check TOP_CHECK_DB=build/top/6_final.odb`): all targets held.
* `scripts/view_flat_compare.tcl`: the slice views read inputs up to 2.4 ps better than flat timing
  at SS setup (`u_slice3/upd_data[19]`, 1,516 pins) and outputs up to 2.1 ps better at FF hold
  (`u_slice2/fill_req_line[18]`, 1,394 pins). VIEW_FLAT_COMPARE FAIL.

A probe of the first build of this layout, which gave the same figures, found one cause. The view takes the slice's clock pin as a lumped load with an
ideal edge inside, while in flat timing the top's branch buffer drives the slice's own wire to its
first clock buffer (24.1 ps, with 85.3 ps of slew at that buffer in ``u_slice3`` at SS). The slice's
registers are clocked 2.2 ps earlier flat than the view has them (capture at 1,405.7 ps against
1,407.9 ps on the worst path). A clock buffer at the slice's clock pin, or views timed with the
branch buffer driving the clock port, would remove it. Neither is part of this run.

`make check-top-final` in a checkout holding copies of the slice's files builds the slice again,
because the nested make is not given the `-o` list, so that run was stopped and the check was run
as above.

