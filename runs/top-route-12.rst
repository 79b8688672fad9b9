top-route-12: the top with the STATUS.IDLE and PLL control repairs, BYPASS timed
================================================================================

The top on the RTL of 507ec43, placed and routed over the clock-tree views of slice-route-19 while
that slice was routed, then taken through both ECO rounds, the view swap and the final stage over the
routed slice-route-19's views. The stage scripts are those of 507ec43 up to detailed route and of
63c9f93 from the ECO on. The commands were `make top-route THREADS=7` with the clock-tree views in
place, and `make top-final THREADS=8` once the routed views were written, each with `-o` on the slice
files copied in, so that make left the slice alone.

Changes to the RTL and constraints
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - reason
   * - ``spine_core_registers``: STATUS.IDLE ANDs the spine's idle flags of
       this cycle and the one before
     - A slice's registered ``sts_idle`` leaves out the push in its cycle 0,
       and the dispatch no longer counts the update in that cycle, so IDLE read
       1 for one core cycle while an update passed into its slice (6.0 to 6.9
       pclk periods after the transfer in bypass, 3.0 at 400 MHz).
   * - ``spine_pll_control``: a request that moves during the settle is loaded
       again and settled once more, and only a settle without a move is
       acknowledged
     - ``presetn`` during a PLL load reset the sender, whose resend brought the
       request back to the level being settled, and the end of the settle
       acknowledged it without loading the reset values. The PLL kept running
       on the old setting with PENDING at 0.
   * - func SDC: ref_clk stopped at ``u_pll/CLKOUT`` by ``set_sense``, in place
       of case analysis on BYPASS
     - The case analysis took away BYPASS's own setup and hold to REFCLK,
       although PLL_CTRL.BYPASS drives it in functional use.

The first form of the PLL repair, which acknowledged the other level at the end of a moved settle
(b4f69a1), raced with the sender's resend; the bench's ``reset_apb_pll_load`` fails on it at presetn
starts of 116 and 121 ns after the write, and it never reached a layout. A ``set_disable_timing`` of
the bypass arc, also tried first, leaves CLKOUT without a driver model, and OpenSTA then gives every
``clk`` path 0 ps on the flat timing test netlist.

Flow
----

==================================  ==========================  ==============================
figure (flow's own reports)         top-route-11                top-route-12
==================================  ==========================  ==============================
RTL                                 7e8c8a8                     507ec43
slice views during place and route  slice-route-17, routed      slice-route-19, clock tree
setup / hold FF after placement     +3.3 / -1.4 ps              +0.5 / +2.1 ps
setup / hold FF after the tree      +0.5 / -30.3 ps             +3.0 / +10.0 ps
setup / hold FF after global route  +3.9 / +7.2 ps, overflow 0  +5.2 / +10.0 ps, overflow 0
detailed route                      52.7 min, 7 rounds to 0     94.3 min, 10 rounds to 0
routed, before the ECO              -13.9 / -15.1 ps            -20.0 / -2.7 ps (routed views)
ECO, first round                    109 cells, 94 markers       114 cells, 0 markers, 55 min
after the first round               -12.6 / +8.9 ps             +21.8 / +9.6 ps
ECO, second round                   14 cells, 0 markers         5 cells, 0 markers, 25 min
setup / hold FF, final              +21.6 / +9.8 ps             +25.4 / +10.1 ps
==================================  ==========================  ==============================

The detailed router ran beside the slice's own (8 threads), so its 94 minutes are not comparable with
top-route-11's. It went from 13,364 violations to 0 (2,368, 1,996, 195, 36, 17, 17, 1, 1, 0).

The spine was balanced to the clock-tree views of the slice: slice pins plus 227.7 ps inside, so
410.6 ps, and the groups came to 402 to 421 ps, with the dispatch 25 ps later as before. The routed
slice's views put 249.8 ps inside (the mean of the rising minimum and maximum clock-tree arcs at
SS), 22 ps more, so the slice outputs launch later than the spine was balanced for. The first ECO
round read 328 setup misses of up to -20.0 ps at the AXI write data registers, which take the slices'
write-back data. Its first repair stopped on RSZ-0074::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7243/Y' and net 'net7242'
    at grid (143925, 246525): found route to 1 pins, expected 39

The move that failed removed a placement buffer, which joins its input and output nets, and the
incremental router opened on the routed database held a route for one part only. The top's rounds
now repair setup by sizing alone (63c9f93): 107 cells resized (38 up, 69 to a faster Vt) took the
worst path to +25.8 ps on global-route estimates, and 33 hold buffers followed.

Flat checks on this pair
------------------------

On the top's sign-off folder and slice-route-19's, both on extracted parasitics:

* `scripts/flat_timing.tcl`: func setup +14.6 ps at SS, hold +26.7 ps at SS and +8.1 ps at FF, no pin
  over its slew limit. All 23 configuration inputs of the PLL are timed in func (46 checks at SS, 23
  at FF), BYPASS with a hold of +285.6 ps at FF, and the worst of them is REFDIV[4] at +276.3 ps. In
  shift BYPASS is the one constant (1, from ``test_mode``). Shift hold misses by 7.8 ps at SS at the
  two stages of the core reset synchronizer, the miss that sign-off shows below. FLAT_TIMING FAIL.
* `scripts/clock_tree.tcl`: insertion delay 424.2 to 498.1 ps at SS over 39,448 registers and 36
  SRAMs, skew 73.9 ps (61.9 ps inside each slice, 51.2 ps in the spine). CLOCK_TREE PASS. Skew was
  60.9 ps on top-route-11: the spine stands 22 ps early against the routed slices, as above.
* `scripts/vt_share.tcl`: no SLVT cell in 218,201. VT_SHARE PASS.
* Scan shift through the slice's four chains of its signed-off netlist: SCAN SHIFT PASS.
* The floorplan and scan checks on both final databases (`check_slice_floorplan.tcl`,
  `check_top_floorplan.tcl`): all targets held.
* `scripts/ir_rails.py`: top VDD 1.400% at the worst pin, VDDPLL 0.587%, slice VDD 0.413%, and 1.812%
  from a bump to a slice cell against 2%. IR_RAILS PASS.
* `scripts/view_flat_compare.tcl`: the slice views read inputs up to 2.4 ps better than flat timing
  at SS setup (`u_slice3/upd_data[19]`) and outputs up to 2.1 ps better at FF hold
  (`u_slice2/fill_req_line[18]`). VIEW_FLAT_COMPARE FAIL, as on top-route-11 (3.1 and 2.3 ps).
* Scan shift through the top's 22 chains with both levels' signed-off netlists: SCAN SHIFT PASS.

Sign-off
--------

`signoff run signoff/mehsana_l2p.toml --record -j 10` on be7c424, 66 minutes, with slice-route-19's
sign-off folder beside it::

    FAIL  slack        36 of 39 items passed, 156 s
            fail removal/shift/SS: -0.010027 ns (at least 0), rst_n to
            u_reset_control.u_core_reset.stage1_q$_DFF_PN0_/RESETN; 2 of 6 endpoints miss
    PASS  clocks       19 of 19 items passed, 845 s
    PASS  ir           3 of 3 items passed, 1360 s
    OPEN  mutants      1 of 2 items passed, 2952 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  drc          3 of 4 items passed, 3735 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...'
            at (256.83, 358.66) in mehsana_l2p; stock blocks have none
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row mehsana_l2p:levels: remove the row
    SIGNOFF FAIL mehsana_l2p (not signed off): 25 passed; failed: drc, slack, levels; open: mutants

Setup +24.3 ps at SS, hold +10.1 ps at FF in func, clock-pin slew 32.0 ps at TT, no pin over the
electrical limits, no router marker, short or open, LVS, 1.49% of static drop, bench 16 of 16 with
both rates at 1,000, coverage 99.87% of lines and 98.42% of branches, and gate simulation of both
netlists. The levels check passed on slice-route-19's folder; it failed only on the pending row that
this run answered, which is now removed.

The slack miss is the removal check of the two core reset synchronizer stages from `rst_n` in
`shift`, where test mode bypasses the synchronizer and `rst_n` is an ordinary input. The clock
reaches the first stage at 691 ps through the PLL bypass and a spine tap, and the reset edge arrives
at 722 ps, 10 ps before the removal requirement. The flow's constraints give `rst_n` no relation in
`shift` to repair against, because its synchronizer runs on `clk` in `func`. top-route-11 passed the
same check by margin. The fix is a delay on `rst_n` ahead of the two RESETN pins, by a scripted ECO on
the routed top.

The V1.S.2 marker lies inside `u_slice2`, which is placed MY, at (107.994, 150.484) of the slice's own
layout. The deck draws 304 of the top's 1,517 windows, and the slice's own sign-off drew other
windows of the slice, so the slice passed without it. It was not traced to a net.

The mutants are drawn from the RTL, so the draw changed with this landing. Survivors 6, 12, 14, 19
and 25 of this draw remain, and their arguments are in `signoff/pending`.
