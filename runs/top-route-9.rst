top-route-9: the top's tree and routes again, against slice-route-14's views
============================================================================

Top-route-8 kept the tree and routes of top-route-7, which were balanced to slice-route-13's model.
This run (flow of 3ad6164, 6 threads) starts from top-route-7's placement and builds the tree,
global and detailed route, ECO, final and GDS stages again against the final views of
slice-route-14. It also carries two flow changes:

- The flow repairs hold on the func constraints alone, so the shift mode's hold check on the reset
  ports never reached it, and flat timing failed it by 17.5 ps at SS on ``ref_rst_n``. Where the flow
  sets ``FLOW_RESET_HOLD``, the func SDC now gives ``ref_rst_n`` and ``presetn`` the shift mode's
  input relation to their own clocks, with the flow's 30 ps input hold margin. Sign-off reads the
  file without it.
- The ECO keeps the kit's delay cells (``HB*``, 752 of them here) out of its setup repair, because
  in top-route-8 that repair downsized one and left its net at 372 ps of slew.

==================================  ==================  =======================================
figure (flow's own reports)         top-route-8         top-route-9
==================================  ==================  =======================================
setup / hold FF after the tree      (top-route-7)       -6.0 / -2.8 ps
setup / hold FF after global route  (top-route-7)       +5.0 / -15.0 ps
detailed route                      (top-route-7)       53 min, 12,390 to 0 markers in 8 rounds
ECO                                 97 cells, 195 nets  94 cells, 193 nets, 645 to 0 markers
setup / hold FF, final              +19.9 / +8.5 ps     +19.9 / +4.9 ps
==================================  ==================  =======================================

The hold miss after global route is ``upd_data[34]`` to ``u_dispatch.upd_ready``, 15 ps short of the
30 ps input margin, which the ECO then repaired. The reset ports' removal checks had +21.0 ps of slack with
that margin there.

Flat timing and the tree
------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl`` ran on this top's final netlist and the
flow's extraction (one SPEF for both corners), with slice-route-14's final netlist and extraction:

========================  ======================  ======================
check                     top-route-8 (sign-off)  top-route-9 (flow)
========================  ======================  ======================
shift hold at SS          -17.5 ps, ref_rst_n     +26.3 ps
func setup at SS          -36.9 ps, 49 endpoints  -36.7 ps, 51 endpoints
func hold at FF           +4.9 ps                 +5.0 ps
pins over the slew limit  228 at SS, 112 at FF    223 at SS, 109 at FF
skew                      107.3 ps                108.1 ps
========================  ======================  ======================

The slew count is new in this version of the flat timing check. Every pin over the limit is the
input of a slice's port buffer, such as ``u_slice3/input8523/A`` at 831 ps. The slice's model has
no slew limit at its pins, so neither the top's repair nor its sign-off saw those nets, and the
model's setup values, taken at an ideal input, read the first cell inside about 55 ps too fast at
233 ps. Top-route-10 takes both up.

The skew is the slices' own 86.0 ps plus 16.8 ps between the slices' clock pins (u_slice2 earliest
at 423.9 ps, u_slice1 latest at 526.7 ps), and the spine (472.2 to 532.0 ps) ends 5 ps after the
latest slice register. Rebalancing the spine alone cannot bring it under 100 ps.

This run was not signed off, because top-route-10 replaces it.
