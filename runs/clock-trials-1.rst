clock-trials-1: the slice tree balanced inside, and the top's spine fed by balanced taps
=========================================================================================

Two clock stage trials decided the tree methods of commit 83b3cb5 (slice) and 08c7504 (top). Figures
are at SS with propagated clocks and OCV derates off, from placement or global-route parasitics as
the table says, and rest on those estimates. Neither trial was routed in detail or signed off.

Slice
-----

The routed slice of slice-route-15 measured 87.0 ps of skew inside the slice with its extracted
parasitics (scripts/clock_skew_groups.tcl), against the plan's 50 ps share::

    free flops (7 buffers from the port)     4,860   264.4 / 281.0 / 326.9 ps
    gated flops (6 buffers and a gate)       4,632   280.2 / 291.1 / 305.5 ps
    SRAM clock pins                              9   288.5 / 324.8 / 351.4 ps

The SRAM pins were late. Each hung on a copy of a BUFx8 leaf buffer 10 to 48 um away, and the top-row
macros sit at the closed end of the channel between two macro columns, so their wire comes about
100 um up that channel. The flops sharing those leaf nets were late with them (up to 326.9 ps).
Gated registers sat about 10 ps after free ones, under gates clustered four to 84 um and two more
buffer levels on each gate's output. Short free branches near the root were early.

The clock stage now gives each SRAM a branch of two BUFx12f from the tree level that clocks it just
before the latest register, lets each clock gate drive its registers directly, and puts a buffer in
front of every leaf net whose first sink is more than 30 ps before the latest sink (three rounds).
On slice-route-15's placement:

=====================================  ===============  ===============
figure                                 stock tree       new tree
=====================================  ===============  ===============
skew after the tree                    59.5 ps          30.7 ps
skew at global route                   91.2 ps          36.1 ps
insertion at global route              279.7-370.8 ps   293.8-329.9 ps
from the slice pin, global route       215.1-306.3 ps   229.2-265.4 ps
setup WNS at global route              -3.1 ps          +3.0 ps
hold WNS at global route, FF           +10.0 ps         +7.8 ps
clock buffers                          1,073            709
=====================================  ===============  ===============

The latest sinks are still the two top-row SRAMs (329.9 ps), and the insertion from the pin stays
about 15 ps over the plan's 250 ps. Changing that needs the macro floorplan. Dropped variants: the
SRAMs on the gates' tree (their pins spread 73 ps), smaller gate clusters and gate fanouts of 16 or
24 (a deeper gates' tree), and BUFx16f or BUFx24 on the SRAM branch (slower).

Top
---

The top was built through its clock stage against the abstract of a 16-entry slice after its tree
(a stand-in for the slice then being designed). The tree builder's one tree over the 100 x 400 um
spine drove leaf buffers up to 110 um away and then mended those wires with buffers, so about 70 AXI,
core and spill registers sat 85 ps behind the rest, and the spine alone spread 105 ps.

The trunk script now hangs the four slice pins on equal branches from one buffer at their middle,
with a trim that swaps an early branch's buffer for a weaker one, and cuts the spine into 50 um bands
north and south of the centre point, each split west and east, twelve taps in all. Each tap gets a
tree of its own. The balancing script delays the spine's root, then each early tap, then each early
leaf, to the mean slice pin arrival plus the middle of the slice model's rising clock-tree-path arcs.
The update-port registers stay 25 ps after that target, and the reference-clock registers keep their
alignment with the core in shift.

=====================================  ===============  ===============
figure, after the clock stage          stock tree       new tree
=====================================  ===============  ===============
slice pin spread                       1.2 ps           0.6 ps
whole spine                            417.1-522.2 ps   393.5-427.1 ps
estimated flat skew, slice arcs        142.8 ps         56.8 ps
latest sink                            522.2 ps         427.1 ps
setup WNS                              +4.5 ps          +2.8 ps
hold WNS, FF                           +10.0 ps         +10.0 ps
clock buffers                          362              439
hold buffers                           921              677
=====================================  ===============  ===============

At global route the new tree read +5.0 ps of setup, +10.0 ps of hold at FF and no overflow, with an
estimated flat skew of 57.4 ps and the latest sink at 456.5 ps. The estimate adds the slice's arcs to
the top's arrivals. The flat check on routed, extracted layouts of both levels has not run with
either new tree.

The 16-entry slice
------------------

The same report on the 16-entry slice, with the stock tree routed and extracted (slice-route-16) and
with the new tree at global route on the same placement (slice-route-17, flow of 83b3cb5; its
detailed route ended with 1 marker after 21 iterations, and its ECO had not finished when this record was written)::

    slice-route-16, stock tree, extracted:  8,975 sinks, insertion 240.9 .. 337.3 ps, skew 96.4 ps
      free flops 259.2-325.3, gated 240.9-275.5, SRAM pins 276.3-337.3 ps
    slice-route-17, new tree, global route: 8,975 sinks, insertion 269.0 .. 308.6 ps, skew 39.6 ps
      free flops 270.2-308.6, gated 269.0-304.1, SRAM pins 272.3-303.9 ps

The new tree read +0.1 ps of setup after the clock stage and +5.3 ps at global route (hold +9.8 ps at
FF), against -2.6 and +5.1 ps for the stock tree.
