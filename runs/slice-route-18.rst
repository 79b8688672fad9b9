slice-route-18: ICGx8DC gates from the tree on, one check left
==============================================================

The placement of slice-route-16 and -17, with the clock tree built again on the flow of f276ba8: the
clock gates are ICGx8DC from the tree on, and the ECO moves the SRAM clock buffers under the nearest
M5 strap over their row, moves a buffer that drives one macro pin in front of that pin when its net
is at a marker, and sizes drivers of nets over the slew limit on the extracted wires. Run by
`make THREADS=8 slice-final` from the tree on; the sign-off ran on ea807c7 (`signoff run --record
-j 7`, 38 minutes), whose slice flow is that of f276ba8.

=============================  ===============  ===============
figure, SS unless named        slice-route-17   slice-route-18
=============================  ===============  ===============
clock gates                    ICGx4            ICGx8DC
clock tree, setup / hold FF    +0.1 / +9.7 ps   +4.5 / +9.3 ps
global route, overflow         +5.3 ps, 0       +5.1 ps, 0
detailed route                 60.7 min, 1      34.4 min, 0
first ECO round                346 left         0 left, +18.1 / +4.6 ps
second ECO round               1 left           0 left, +19.0 / +10.0 ps
setup / hold FF (sign-off)     +16.8 / +9.7     +19.0 / +10.0 ps
clock skew (sign-off)          50.7 ps          58.2 ps
insertion delay (sign-off)     282.2 ps         272.5 ps
clock-pin slew at TT           80.3 ps, 1,961   70.8 ps, 21 pins
static drop on VDD             0.52%            0.41%
=============================  ===============  ===============

The detailed router (8 threads) went from 18,781 violations to 0 in 13 rounds. The first ECO round
sized six drivers for slew on the extracted wires, moved the 17 SRAM clock buffers under their straps
and added hold buffers, 83 cells and 166 nets in all, and its router finished with no marker. The
second round moved six of those buffers again (legalization had left them more than 0.5 um off their
strap), 14 cells and 28 nets, again with no marker.

Sign-off
--------

::

    FAIL  clocks       8 of 10 items passed, 1604 s
            fail slew/func/TT: 70.795 ps (at most 60), u_delta_queue/g_slot[6].slot_q[38]$_DFF_P_/CLK;
            21 of 8966 pins over
            fail slew/shift/TT: 70.795 ps (at most 60), u_delta_queue/g_slot[6].slot_q[38]$_DFF_P_/CLK;
            21 of 8966 pins over
    PASS  slack        36 of 36 items passed, 974 s
    PASS  routing      5 of 5 items passed, 1393 s
    PASS  ir           2 of 2 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 1953 s
    PASS  gatesim      24 of 24 items passed, 2010 s
    PASS  mutants      2 of 2 items passed, 2286 s
    SIGNOFF FAIL l2p_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Setup +19.0 ps at SS and hold +10.0 ps at FF, no pin over the slew, capacitance or fanout limits, no
router marker, short or open, no deck marker, 0.41% of static drop at 62.8 mW on the workload, bench
15 of 15 with both rate figures at 1,000, coverage 99.8% of lines and 98.5% of branches, mutants 27
of 30 (90%) and 18 of 20 in control logic. The slice's own bench catches survivors 4, 18, 24 and 29
of this draw, so the top's bench alone gives 24 of 30 and 17 of 20, which is what binds at a release.
Survivors 1, 9 and 11 have written arguments beside their cases in the bench.

The 21 clock pins over the limit are all in two slots of the delta queue, `g_slot[3]` and
`g_slot[6]`, from 61.9 to 70.8 ps at TT. A slot's 74 registers stand behind one enable, which the
tree stage cuts into groups of at most 32 (CLOCK_GATE_FANOUT), each with its own gate. Why these two
groups and no others reach 60 ps (their spread or their wires) was not looked into. The next run
takes a smaller group, or cuts a group by the spread of its registers as well as their number. The cross-level IR check (`scripts/ir_rails.py`) of this slice
with the sign-off of top-route-11 passed: 0.413% in the slice, 1.406% on the top's VDD, 0.587% on
VDDPLL, and 1.819% from bump to slice cell against 2%.

A trial of 16 registers a gate (CLOCK_GATE_FANOUT=16) on the same placement, taken to global route
(`make THREADS=8 slice-grt`): 310 gates against 178, the worst clock pin at TT 33.1 ps on placement
estimates against 44.2 ps with 32 (the same OpenSTA session on both trees' databases; slice-route-18's
44.2 ps came out at 70.8 ps once extracted), setup -0.5 ps at SS (one endpoint) and hold +9.7 ps at FF
at global route against +5.1 and +10.0 ps, and no overflow. The flow takes 16 from
6b98729 on; the trial was not routed.

Not run on this slice: its timing views (the top of this landing used slice-route-17's), the scan
shift simulation, and the floorplan check on the final database.
