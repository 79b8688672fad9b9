top-route-11: the top on the present RTL, with its new clock tree
=================================================================

The first top on the RTL frozen at 7e8c8a8 (delta queue, responses registered at the centre line),
on the die of 359.640 x 397.980 um, with the trunk, equal slice branches and twelve balanced spine
taps of 08c7504. It was built from synthesis in one chain, `make -j 3 slice-abstract THREADS=5 &&
make top-final THREADS=8`, over the views of slice-route-17's second ECO round (the slice with the
ICGx4 gates). The stage scripts are those of 369aad9; the ECO rounds read the eco.tcl of 7c087ef,
whose new steps act on the slice only.

==================================  =========================  =========================
figure (flow's own reports)         top-route-10               top-route-11
==================================  =========================  =========================
RTL                                 da5ffde                    7e8c8a8
setup / hold FF after placement     -11.5 / -1.8 ps            +3.3 / -1.4 ps
setup / hold FF after the tree      -5.7 / -2.2 ps             +0.5 / -30.3 ps
setup / hold FF after global route  -22.5 / -15.5 ps           +3.9 / +7.2 ps, overflow 0
detailed route                      58.6 min, 7 rounds to 0    52.7 min, 7 rounds to 0
routed, before the ECO              n/m                        -13.9 / -15.1 ps
ECO, first round                    1,409 to 420 markers       109 cells, 94 markers left
ECO, second round                   2,032 to 0 markers         14 cells, 0 markers
setup / hold FF, final              -22.2 / +9.6 ps            +21.6 / +9.8 ps
==================================  =========================  =========================

Clock tree
----------

The four slice branches arrived at 185.0 and 184.6 ps (0.4 ps apart). The slice's view put 246.9 ps
inside, so the spine was balanced to 431.7 ps: three buffers at the root, 46 at the taps and 37 at the
leaves. The groups came to 423 to 444 ps at the tree, and the dispatch registers 25 ps later on
purpose (456.1 ps against 456.7), as the update port's budget asks. The tree stage left one hold
miss class, the update port's enable into the 80 port data registers (-30.3 ps at FF), which repair
at global route took to +7.2 ps.

Flat checks on this pair
------------------------

On the top's sign-off folder and the sign-off checks of slice-route-17's layout, both on extracted
parasitics:

* `scripts/clock_tree.tcl`: insertion delay 431.5 to 492.4 ps at SS from `u_pll/CLKOUT` over 39,447
  registers and 36 SRAMs, skew 60.9 ps (54.6 ps inside each slice, 47.5 ps in the spine). CLOCK_TREE
  PASS. It was 420.5 to 530.6 ps and 110.1 ps in top-route-10.
* `scripts/flat_timing.tcl`: func setup +15.4 ps at SS, hold +21.4 ps at SS and +9.7 ps at FF; shift
  hold +30.5 ps at SS and +9.7 ps at FF; no pin over its slew limit; the 44 PLL configuration checks
  pass with at least +277.1 ps at FF. FLAT_TIMING PASS. The path that top-route-10 missed by 44.3 ps is
  registered at the centre line now.
* `scripts/vt_share.tcl`: no SLVT cell in 215,238. VT_SHARE PASS.
* `scripts/view_flat_compare.tcl`: FAIL. The slice views read every input 9.5 to 11.7 ps better than
  flat timing at SS setup (worst `u_slice0/wb_req_ready`), and 2.3 ps better at FF hold on outputs
  (`u_slice3/wb_req_line[3]`). The views take setup checks at the lowest clock transition they are
  given, 100 ps at SS, and the new branch buffers give the slice clock pins about 20 ps, so the clock
  inside comes later in the view than in flat timing. The slow views now take 0 ps as well
  (ea807c7), as the fast one did. The FF outputs' 2.3 ps was not looked into.

Rewritten with a 0 ps clock edge at SS (ea807c7, on a copy of slice-route-17's database), the views
read the inputs at most 3.1 ps better than flat timing (`u_slice2/upd_data[74]`), where they had read
11.7 ps better. The remaining 3.1 ps at SS and the 2.3 ps at FF stand open.

Sign-off
--------

`signoff run signoff/mehsana_l2p.toml --record -j 8` on 1f9c862, 56 minutes::

    FAIL  slack        39 of 40 items passed, 144 s
            fail pending/*: nothing fails under the pending row mehsana_l2p:slack: remove the row
    PASS  clocks       19 of 19 items passed, 515 s
    PASS  routing      5 of 5 items passed, 522 s
    PASS  ir           3 of 3 items passed, 1368 s
    OPEN  mutants      1 of 2 items passed, 3249 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3383 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail l2p_slice: build/signoff/l2p_slice/report.json says FAIL
    SIGNOFF FAIL mehsana_l2p (not signed off): 26 passed; failed: slack, levels; open: mutants

Every check of the top's own but the mutants passed: setup +14.6 ps at SS and hold +9.8 ps at FF in both modes, no
pin over the electrical limits, clock-pin slew 31.1 ps at TT, no router marker and no deck marker,
LVS, 1.43% of static drop with the bump feed points, bench 16 of 16 with the rate at 1,000, coverage
99.87% of lines and 98.42% of branches, and gate simulation of both netlists. The slack item failed
only on its pending row from top-route-10, which this run answered, and the levels item because the
slice folder beside it held the layout checks of slice-route-17, which failed. The mutants stand
open at 24 of 30 under their pending row: the six survivors change nothing that the top's ports can
show (the arguments are in `signoff/pending` and beside the bench's cases).

The cross-level IR check (`scripts/ir_rails.py`) was run with slice-route-18's sign-off: top VDD
1.406%, VDDPLL 0.587%, 1.819% from bump to slice cell against 2%. IR_RAILS PASS.

Not run on this pair: the scan shift simulation, and the floorplan check on the final database.
