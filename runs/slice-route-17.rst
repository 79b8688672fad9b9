slice-route-17: the new slice tree routed, and what its sign-off checks found
============================================================================

The placement of slice-route-16 with the slice tree of 83b3cb5 (SRAM branches, gates driving their
registers directly with ICGx4, early leaves delayed), routed by `make THREADS=8 slice-final`. The
detailed route (60.7 minutes at 5 threads) ended with one marker after 21 rounds. The ECO then ran on
the flow of 369aad9, which sizes drivers of nets over the slew limit on the extracted wires and adds
a second ECO round. The sign-off checks of the layout (all but the function checks) ran on that
database with `signoff run --only` on 369aad9.

=============================  ===============  ===============
figure, SS unless named        slice-route-16   slice-route-17
=============================  ===============  ===============
clock tree, setup WNS          -2.6 ps          +0.1 ps
global route, overflow         +5.1 ps, 0       +5.3 ps, 0
detailed route                 35.6 min, 0      60.7 min, 1
first ECO round                404 to 0         346 left
second ECO round               not run          1 left
setup / hold FF (sign-off)     +16.4 / +10.0    +16.8 / +9.7 ps
clock skew (sign-off)          n/m              50.7 ps
insertion delay (sign-off)     n/m              282.2 ps
slew over the limit            2 pins           0
clock-pin slew at TT           within 60 ps     80.3 ps
static drop on VDD             0.41%            0.52%
=============================  ===============  ===============

First ECO round
---------------

The slew step sized nine drivers on the extracted wires (four victim data flops from SDFHx1 to
SDFHx2, two inverters, two buffers and an AO22), and after the round no pin was over the slew limit.
The repair added 63 hold buffers. The round's router stopped at 346 markers, held from its seventh
to its twentieth round::

    [INFO DRT-0199]   Number of violations = 897.
    [INFO DRT-0199]   Number of violations = 377.
    ...
    [INFO DRT-0199]   Number of violations = 346.

They lay along the macro columns' pin edges, on nets of new and resized cells. The top had shown the
same in top-route-10, where a second round on the first one's database, with the nets at its markers
routed again, took 420 markers to 0. The slice got that second round (`5_3_eco2.odb`): 1,339 markers
in its first pass, 59, 32, and then one marker that stayed.

The last marker
---------------

::

    violation type: Metal Spacing
        srcs: inst:u_map_cache/u_tag/u_macro net:u_map_cache/g_entry\[2\].u_entry/net4083
        bbox = (62.9440, 76.9410) - (62.9590, 76.9590) on Layer M2

`place4083` is a BUFx2 that drives one pin, `wd_in[38]` of entry macro 2 in the west column at
x = 17.25 um, but it was placed at x = 64.7 um, east of the middle columns. M5 runs north to south
in the slice, so its net must go round two macro columns on M2 to M4, and the router could not settle
the turn beside the tag macro's obstruction. The ECO now moves a buffer that drives one macro pin
alone, on a net at a marker beside a macro, in front of that pin (commit 5e00497).

Sign-off checks of the layout
-----------------------------

`signoff run signoff/l2p_slice.toml --only ...` (every check but the function checks) on the
second round's database::

    FAIL  routing      4 of 5 items passed, 1510 s
            fail rules/Metal_Spacing/M2: 1 ... u_map_cache/u_tag/u_macro and
            u_map_cache/g_entry[2].u_entry/net4083 at 62.952 76.950 um
    FAIL  clocks       8 of 10 items passed, 1015 s
            fail slew/func/TT: 80.316 ps (at most 60), u_tracker/g_slot[7].lba_q[30]$_DFF_P_/CLK;
            1961 of 8966 pins over
    FAIL  ir           1 of 2 items passed, 1839 s
            fail drop/VDD: 0.51952 % (at most 0.5), 3.27 mV at
            clkbuf_sram_u_map_cache_g_entry[0]_u_entry_u_macro (18.9, 197.37)
    FAIL  electrical   13 of 14 items passed, 389 s
            fail pending/*: nothing fails under the pending row l2p_slice:electrical: remove the row

Slack, corners, parasitics, LVS, DRC, equivalence, crossings and the rest passed. Setup +16.8 ps at
SS, hold +9.7 ps at FF, skew 50.7 ps, 62.4 mW on the workload. The electrical item fails only
because its pending row is stale: the slew step fixed both pins of slice-route-16.

The clock pins over the limit are the registers behind the clock gates. Each ICGx4 drives up to 32
registers with no buffer below it. On the same wires, an OpenSTA session at TT with every gate
swapped to ICGx8DC read 55.9 ps at worst and no pin over 60 ps.

The drop is at the SRAM clock buffers (BUFx12f). They stand at the start of the rows beside their
macros, 3.5 um from the first M5 strap outside the macro's halo, so their current runs along the M1
and M2 rails to it. The three entry macros of the west column gave 0.520%, 0.516% and 0.510%. The
ECO now moves the SRAM clock buffers under the nearest M5 strap over their row (commit 7c087ef).

Gate swap after routing
-----------------------

The first attempt swapped the 178 gates to ICGx8DC in the ECO (commit 5e00497). With the gates
legalized anew and their 733 nets routed again, the ECO's router stood at 4,983 markers for three
rounds after restarting twice on pins without access points, and it was stopped. The gates are now
ICGx8DC from the tree on (commit f276ba8), and the slice is routed again from the tree as
slice-route-18.

Not run on this layout: the function checks (bench, gate simulation, coverage, mutants), and the
record.
