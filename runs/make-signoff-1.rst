make-signoff-1: both levels from RTL to sign-off by ``make signoff``
=====================================================================

`make signoff SIGNOFF_FLAGS=--record` on 6576e8e, then on 7ce1cd3, from an empty build folder on a
15-core machine: the slice and the top from synthesis to GDS, both sign-offs and the own checks,
with the stage order and thread counts that the target now pins.

Cause
-----

A clean `make signoff` of 257a7da missed two items of the top's sign-off that the records of
slice-route-20 and top-route-13 meet: setup at SS in ``func`` (-53.0 ps at the ``upd_ready``
register of ``u_dispatch``) and the static drop on VDD (1.5119% of the 1.5% limit). That target
built both levels at one thread count (``THREADS``, 4 by default) and laid the top out over the
views of the routed slice, while the signed-off pair was built in another order: the slice to its
clock tree at 8 threads, the top to detailed route at 7 threads over the views of the slice with
its tree while the slice routed at 8, the slice's cut stage and final stage at 4 and its views at
3, the top's two ECO rounds at 8 over the routed slice's views, the shift round at 4 and the top's
final stage at 8. The detailed router's result depends on its thread count, and the top's
placement, tree and repairs depend on the slice views they read, so the target gave another layout
of the same RTL, and on that layout the two items missed. The failing layout was not rebuilt here,
so its path and drop map were not read; the figures above are the ones reported from it.

Fix
---

`make signoff` now runs those stages in that order at those counts (8c887d9), whatever ``THREADS``
says: `make slice-cts THREADS=8`; the slice's clock-tree views (`make -j 4 slice-abstract-cts
THREADS=4`); the slice's route and ECO rounds at 8, cut and final stages at 4 and views at 3
beside the top to detailed route at 7 over the clock-tree views; the slice's sign-off (`-j 5`)
beside the top's ECO rounds at 8, shift round at 4 and final stage at 8; the top's sign-off
(`-j 10`); `make -k own-checks`. The top's stages up to detailed route read
``build/slice/abstract_cts`` (``TOP_LAYOUT_VIEWS``), and its ECO rounds, final stage and sign-off
read ``build/slice/abstract``. The command ran three times on one build folder. The first, on
6576e8e, ended with the session in the top's shift round, after the slice's sign-off. The second,
on 6576e8e, took up each level at the stage after the last one whose content stamp held, and
stopped where it asked one make for the top's final stage and the picture (the picture's rule
names a DEF that no rule makes). 7ce1cd3 runs them as two makes, and the third run, on 7ce1cd3,
went on from there to the end.

Stages
------

Every stage summary and router count equals the records of slice-route-20 and top-route-13:

====================================  ==============================  ==============================
figure, flow's own reports            records                         make-signoff-1
====================================  ==============================  ==============================
slice clock tree, setup SS            -3.5 ps                         -3.5 ps
slice global route, setup SS          -0.5 ps                         -0.5 ps
slice detailed route violations       19,504 to 0 in 8 rounds         19,504 to 0 in 8 rounds
slice ECO rounds, cells               115 and 32                      115 and 32
slice cut stage, V1 cuts moved        1                               1
slice final, setup SS / hold FF       +14.6 / +8.1 ps                 +14.6 / +8.1 ps
top cells after synthesis             21,180 (sign-off)               21,180 (sign-off)
top global route, setup SS / hold FF  +5.2 / +10.0 ps                 +5.2 / +10.0 ps
top detailed route violations         13,364 to 0 in 10 rounds        13,364 to 0 in 10 rounds
top ECO rounds, cells                 114 and 5                       114 and 5
top shift round                       1 buffer, 32 to 0 in 6 rounds   1 buffer, 32 to 0 in 6 rounds
top final, setup SS / hold FF         +25.4 / +10.0 ps                +25.4 / +10.0 ps
====================================  ==============================  ==============================

`make picture` drew ``runs/img/top_route13_final.png`` byte for byte. Stage times: the slice's
detailed route 41.7 minutes at 8 threads beside the top's, the top's 78.3 minutes at 7 threads,
the top's ECO rounds 48.0 and 46.8 minutes at 8 threads beside the slice's sign-off, the shift
round 83.0 minutes at 4 threads.

Sign-off
--------

The slice's sign-off ran in each of the three runs, since the target runs it every time, and each
gave SIGNOFF PASS with the same figures. From the third, on 7ce1cd3, beside the top's final stage::

    PASS  slack        36 of 36 items passed, 1031 s
    PASS  bench        15 of 15 items passed, 1552 s
    PASS  ir           2 of 2 items passed, 2000 s
    PASS  gatesim      24 of 24 items passed, 3013 s
    PASS  drc          3 of 3 items passed, 3106 s
    SIGNOFF PASS l2p_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's, on 7ce1cd3, 70 minutes at `-j 10`::

    PASS  slack        39 of 39 items passed, 158 s
    PASS  bench        16 of 16 items passed, 1141 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
    PASS  ir           3 of 3 items passed, 1452 s
    OPEN  mutants      1 of 2 items passed, 3385 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4205 s
    SIGNOFF OPEN mehsana_l2p (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, faults, record

and from its items::

    setup/func/SS  0.023931 ns (at least 0), upd_data[39] to u_dispatch.upd_ready$_SDFF_PN0_/D
    drop/VDD       1.3992 % (at most 1.5), 8.82 mV at clk_tap_delay_14 (220.05, 1.62)
    drop/VSS       1.4905 % (at most 1.5), 9.39 mV at clkbuf_0_clk_tap_south_4_east_net (220.212, 1.89)
    drop/VDDPLL    0.5873 % (at most 1.5), 3.7 mV at u_pll (182.444, 27.44)

==========================  ==============================  ==============================
figure (sign-off)           slice-route-20, top-route-13    make-signoff-1
==========================  ==============================  ==============================
slice setup SS / hold FF    +14.6 / +8.1 ps                 +14.6 / +8.1 ps
top setup SS / hold FF      +23.9 / +10.0 ps                +23.9 / +10.0 ps
top static drop             1.49%                           VDD 1.40%, VSS 1.49%
top mutants, all / control  25/30, 17/20                    25/30, 17/20, survivors 6, 12,
                                                            14, 19 and 25 as before
==========================  ==============================  ==============================

``runs/signoff.csv`` did not change. The record of top-route-13 gives 1.49% as the drop on VDD;
in this run of the same layout 1.49% is VSS's and VDD's is 1.40%. The top's bench now holds
``config_writes`` in its fourth run. The bench's runs took 81 s in all, where the sign-off command
notes that over 40 s makes gate simulation and mutants slow, and the test caught no further mutant
of the draw.

The reported misses sit on the same endpoint and the same clock buffer: the failing layout's worst
setup path ends at ``u_dispatch.upd_ready`` too, from ``upd_data[26]``, and its worst drop on VDD is
at ``clkbuf_0_clk_tap_south_4_east_net``, beside where this run reads VSS's worst. Both margins here
are thin (+23.9 ps and 0.01 points), so a layout of the same RTL from another order or thread count
is not held to them.

Own checks
----------

`make -k own-checks` on the two sign-off folders of 7ce1cd3 ended with make's error for one miss,
``view_flat``, at the figures of its pending row:

* scan shift: slice 4 of 4 chains, top 22 of 22 with both levels. SCAN SHIFT PASS at each level.
* `scripts/flat_timing.tcl`: func setup +14.6 ps at SS, hold +26.7 ps at SS and +8.1 ps at FF, no
  pin over its slew limit, every PLL configuration input timed. FLAT_TIMING PASS.
* `scripts/view_flat_compare.tcl`: the views read u_slice3/upd_data[19] 2.4 ps better than flat at
  SS setup (1,516 pins over 0 ps) and u_slice2/fill_req_line[18] 2.1 ps better at FF hold (1,394
  pins). VIEW_FLAT_COMPARE FAIL, as in top-route-13.
* `scripts/clock_tree.tcl`: insertion 424.2 to 498.1 ps at SS over 39,448 registers and 36 SRAMs,
  skew 73.9 ps. CLOCK_TREE PASS.
* `scripts/vt_share.tcl`: no SLVT cell in 218,202. VT_SHARE PASS.
* `scripts/ir_rails.py`: slice VDD 0.413%, top VDD 1.399% and VDDPLL 0.587%, VDD from bump to slice
  cell 1.812% of 2.0%. IR_RAILS PASS.
* floorplan and scan checks on both final databases: all held.

Every figure equals those of the own checks in top-route-13's record.

Bench case for the configuration write decode
---------------------------------------------

Beside this run, `BENCH_CASES=<scratch folder> THREADS=2 tests/cases/bench_mutant_cases.sh unchanged
wrong_config_word` on the tree of 7ce1cd3 (the bench of 6576e8e) printed::

    unchanged (slice): passed, as it must
    unchanged (top): passed, as it must
    BENCH FAIL: STATUS read 1 after a write to the read-only ID shows 00000009, CFG_VALID fell (at 1013.6 ns)
    wrong_config_word: refused by the bench, as it must be

The case's patch makes the register file take a write to word 0x000 (the read-only ID) as a
configuration write in place of a write to word 0x001 (CTRL).
