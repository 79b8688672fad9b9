top-route-8: the top's ECO again, against the views of slice-route-14
=====================================================================

The top of top-route-7 was routed against the abstract of slice-route-13. With the slice of
slice-route-14 its layout stays valid: outline, pins and blockages are the same, except that the
abstract's bloated blockages start at x 0.540 um in place of 0.499 um. We streamed the top's GDS
again with the new slice and ran its sign-off (``--out`` of its own, stopped once slack had been
read). It failed setup on one port path::

    fail setup/func/SS: -0.019085 ns (at least 0), scan_in[15] to u_slice3/scan_in[3]

The new slice's model asks 58 ps more setup at ``scan_in[3]`` (-48.6 ps against -106.8 ps at SS) and
57 ps less hold (84.8 ps against 141.8 ps), because chain 3 now starts at another flop. The path
still carried the delay cell that hold repair had added for the old model (``hold11116``,
HB4xp67, 178 ps).

The ECO stage then ran again on the routed database of top-route-7 (``5_2_route.odb``), timed
against slice-route-14's views, which were written from its final database, one session a corner.
It changed 97 cells and routed 195 nets again, and its router went from 520 markers to 25, 17 and 0.
By the flow's extraction, setup went from -13.6 to +19.9 ps at SS and hold from -1.9 to +8.5 ps at
FF. The views, final and GDS stages followed, with slice-route-14's GDS merged in. Placement, tree
and routes are therefore those of top-route-7, built against slice-route-13's model. A clean
``make signoff`` builds the top's tree against slice-route-14's model instead, which has not been
run.

Its sign-off (158d0c0, ``--record``) passed slack in every mode and corner but failed electrical on
one pin::

    fail slew/func/SS: 1 pins over; worst wire11103/A 0.372 ns (at most 0.32)

``wire11103`` follows ``hold11116`` on the same scan input path. Setup repair had downsized the
delay cell, which hold no longer needed, after the slew repair had run, and the weaker cell drives
the net to 372 ps. The flow's own report after the ECO shows the same pin (371.96 ps).

Two runs of the ECO stage with a second slew repair after the timing repair, in scratch builds,
did not mend it, and the change was taken out again:

================================  ===========================================================
second slew repair                result of the ECO stage on its own extraction
================================  ===========================================================
at the limit                      nothing found on the estimate; the same 97 cells, and
                                  wire11103/A again at 372 ps
with the 20% slew margin          65 buffers in 96 nets, 193 cells and 359 nets in all, router
                                  at 0 markers; 15 pins over the limit up to 443 ps, wire11103/A
                                  still at 372 ps, and hold -6.0 ps at FF
================================  ===========================================================

The estimate of the repair does not see this net's routed slew. The next try should keep the delay
cells out of setup repair's downsizing, or size the driver of that net from the routed
extraction in a second round of the stage.

=================  =======  ==============================================================================
check              result   figure (158d0c0, 41 minutes, ``--record``)
=================  =======  ==============================================================================
slack              pass     setup +18.2 ps at SS (+17.8 in top-route-7), hold +10.1 ps at FF
electrical         fail     wire11103/A at 372 ps against 320 ps, in both modes at every corner
drc                open     4 M4.S.2 and 2 V4.S.1-2-3 markers, all the slice's own at slice coordinates
                            (82.8, 119.6) um in its coalescer spot, seen in u_slice0 and u_slice3;
                            the deck ran on 327 of 1,634 windows
levels             open     slice-route-14's own run says FAIL
routing, lvs, ir   pass     0 router markers, shorts and opens; VDD drop 1.15%; 261.1 mW
bench, coverage    pass     16 of 16 runs; lines 99.87%, branches 98.37%
mutants            pass     26 of 30 and 16 of 20 in control logic
all others         pass     placement, size, structure, grid, equiv, crossings, parasitics, corners,
                            rtl, clocks, constrained, exceptions, sdc, power, gatesim, goals
=================  =======  ==============================================================================

The flat checks on this folder and slice-route-14's give func setup -36.9 ps at SS over 49
endpoints, all on the slice inputs from the dispatch: ``u_dispatch.slice_data`` is clocked at
539 ps and ``u_slice3/u_pipeline/slice_index`` at 415 ps, and the path crosses a 41 fF net with a
233 ps slew into the slice. Skew is 107.3 ps (103.7 ps before), because the spine's branches were
balanced to slice-route-13's internal latency and slice-route-14's registers arrive about 7 ps
earlier. Both need the top's clock tree built again against the new slice model, which this run
did not do. Scan shift passed on both final netlists (22 of 22 chains, 4,810 shift cycles), and
SLVT share and the drop per rail passed.
