top-route-10: slice inputs repaired to the slew limit, against slice-route-15
=============================================================================

Flat timing of top-route-8 and top-route-9 showed 223 to 228 slice port buffers above the 320 ps
slew limit at SS, up to 831 ps, because the slice's timing model had no limit at its pins. Its setup
values, taken at an ideal input, also read the first cell inside about 55 ps too fast at a 233 ps
input. The slice's views now carry the cell libraries' limit (``default_max_transition`` of 320 ps),
and the slow view takes its setup values at an input transition of 150 ps (340c6c1). This run (top
flow of 3ad6164, whose top stages are the same at 4a4d54c, 6 threads) starts again from the top's
placement repair of top-route-7's placement, first against slice-route-14's views in the new form,
and ends with two ECO rounds against slice-route-15's.

==================================  =======================  ===========================================
figure (flow's own reports)         top-route-9              top-route-10
==================================  =======================  ===========================================
placement repair                    896 buffers in 647 nets  1,479 buffers in 708 nets (891 slew misses)
setup / hold FF after placement     -11.5 / +1.3 ps          -11.5 / -1.8 ps
setup / hold FF after the tree      -6.0 / -2.8 ps           -5.7 / -2.2 ps
setup / hold FF after global route  +5.0 / -15.0 ps          -22.5 / -15.5 ps
detailed route                      53 min, 0 markers        58.6 min, 12,890 to 0 markers in 7 rounds
ECO (first round)                   94 cells, 0 left         94 cells, 194 nets, 1,409 to 420 markers
ECO (second round)                  none                     8 cells, 249 nets, 2,032 to 0 markers
setup / hold FF, final              +19.9 / +4.9 ps          -22.2 / +9.6 ps
==================================  =======================  ===========================================

The first ECO round, timed against the views of slice-route-15 before its own ECO (they differ from
the final views by at most 1.2 ps at any pin), left 420 markers that its router repeated for 60
rounds, all on nets that the round had added or resized. The second round ran the stage again on
that database, with those 232 marker nets routed again, and its router reached 0 in six rounds.

Setup misses by 22.2 ps on one slice input, the read response buffer flag that the spine's AXI
pipeline sends to ``u_slice0``::

    Startpoint: u_axi_pipeline.r_id[0]$_DFF_P_
      22.11  641.18 v _19791_/Y (INVx3_ASAP7_75t_L)
      51.49  692.67 v place6926/Y (BUFx12f_ASAP7_75t_L)
      74.45  767.12 v place6925/Y (BUFx12f_ASAP7_75t_L)
      61.05  828.16 v place6923/Y (BUFx12f_ASAP7_75t_L)
      38.66  866.82 v u_slice0/fill_rsp_buffer (l2p_slice)

The slew at that pin is 118 ps, under the 150 ps at which the model takes its setup, so the model
reads this path slower than it is. The register sits at the spine's far end from ``u_slice0``'s pin,
and no repair found the 22 ps.

Sign-off
--------

``signoff run signoff/mehsana_l2p.toml --record -j 10`` on 9389304 took 48 minutes and ended
``SIGNOFF OPEN mehsana_l2p``: 28 checks passed, and slack is open on its pending row::

    fail setup/func/SS: -0.022151 ns (at least 0), u_axi_pipeline.r_id[0]$_DFF_P_/QN to
    u_slice0/fill_rsp_buffer; 1 of 10634 endpoints miss

Electrical now checks the nets into the slices against the views' 320 ps limit and passes. Hold is
+10.2 ps at FF in func and +42.2 ps in shift. Routing, LVS, the deck (327 of 1,634 windows), IR,
clocks, bench (16 of 16), coverage (99.87% and 98.37%), mutants (26 of 30 and 16 of 20) and levels
pass, the last one on slice-route-15's SIGNOFF PASS.

Own checks on the two sign-off folders (slice-route-15 and this run):

================================  ===============================  ================================
check                             top-route-8 with slice-route-14  top-route-10 with slice-route-15
================================  ===============================  ================================
flat func setup at SS             -36.9 ps, 49 endpoints           -44.3 ps, 13 endpoints
flat func hold at FF              +4.9 ps                          +3.0 ps
flat shift hold at SS             -17.5 ps                         +26.4 ps
pins over the slew limit, flat    228 at SS                        0
skew / insertion                  107.3 / 424.8 to 532.1 ps        110.1 / 420.5 to 530.6 ps
scan shift                        22 of 22                         22 of 22 (flow netlists)
SLVT share                        0% of 260,987 cells              0% of 261,436 cells
IR, VDD top / bump to slice cell  1.15% / 1.56%                    1.15% / 1.56%
================================  ===============================  ================================

The 13 flat setup misses all lie in the trackers of ``u_slice0`` and ``u_slice2``. The worst is the
path above, launched at 544.8 ps in the spine and captured at 398.1 ps in the slice, and the flat
netlist reads it 22 ps worse than the slice's view does. That gap has not been explained. The
input transition at the pin is below the view's 150 ps, so it is not the slew. The skew is the
slices' own 87.0 ps, 18.7 ps between their clock pins and the spine's AXI read data registers 4.3
ps after the latest slice register.

What the next run should try
----------------------------

- Balance the four slice clock pins in the top's tree to the latest one, and the spine to the
  slices' middle. With 87 ps inside a slice, only 13 ps are left for the rest.
- Move the spine's AXI read registers that feed the slices' read response flags nearer the slices'
  pins, or register the flag once more on the slice side of the spine.
- Find where the slice's view and the flat netlist part on the read response path (clock latency
  inside the slice, derates on the view's arcs).
