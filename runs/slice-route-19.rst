slice-route-19: sixteen registers a clock gate
==============================================

The slice on the flow of 6b98729, whose tree stage cuts every clock gate's group at 16 registers
(ICGx8DC copies of the gate), built in one chain from synthesis by `make slice-final THREADS=8` on
17dfeb4. Its RTL is that of 7e8c8a8, as in slice-route-18, because the repairs of this landing touch
only the spine. The top's detailed route ran beside it with 7 threads, so the stage times are about
half again those of slice-route-18.

===========================  ==============  ==================================
figure, SS unless named      slice-route-18  slice-route-19
===========================  ==============  ==================================
registers a clock gate       up to 32        up to 16
clock gate nets              178             310 (67 swapped, 243 copies)
clock tree, setup / hold FF  +4.5 / +9.3 ps  -3.5 / +9.3 ps
global route, overflow       +5.1 ps, 0      -0.5 ps, 0
detailed route               34.4 min, 0     50.8 min, 0 (8 rounds)
routed, before the ECO       n/m             +5.0 / +6.3 ps
first ECO round              0 left          115 cells, 0 left, +12.7 / +5.0 ps
second ECO round             0 left          32 cells, 0 left, +14.6 / +8.1 ps
setup / hold FF (sign-off)   +19.0 / +10.0   +14.6 / +8.1 ps
clock-pin slew at TT         70.8 ps, 21     37.3 ps, 0 pins over
===========================  ==============  ==================================

The detailed router went from 19,504 violations to 0 in eight rounds (3,550, 2,817, 91, 4, 3, 3,
0). The first ECO round moved the 17 SRAM clock buffers under their straps, sized 12 drivers for
slew on the extracted wires and added hold buffers, and its router finished with no marker. The
second round moved five of those buffers again and sized two more drivers, also with no marker.

Sign-off
--------

`signoff run signoff/l2p_slice.toml --record -j 6` on be7c424, from a checkout of the present RTL and
bench with the slice's database, GDS and netlist copied in, 60 minutes beside the top's ECO. A first
run, started on bcf41c0, failed only because the pending row of the clock-pin slew had nothing left
to cover. The second run::

    PASS  slack        36 of 36 items passed, 1035 s
    PASS  clocks       10 of 10 items passed, 1793 s
    PASS  ir           2 of 2 items passed, 2552 s
    PASS  drc          3 of 3 items passed, 3182 s
    PASS  gatesim      24 of 24 items passed, 3206 s
    PASS  mutants      2 of 2 items passed, 3586 s
    SIGNOFF PASS l2p_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==================
figure (sign-off)           slice-route-18  slice-route-19
==========================  ==============  ==================
setup at SS / hold at FF    +19.0 / +10.0   +14.6 / +8.1 ps
clock-pin slew at TT        70.8 ps         37.3 ps
clock skew                  58.2 ps         53.4 ps
insertion delay at SS       272.5 ps        278.4 ps
port register skew at SS    n/m             22.5 ps (limit 50)
static drop on VDD          0.41%           0.41% (63.8 mW)
cell area                   7,481 um2       7,625 um2
utilization of the core     53.7%           54.3%
coverage, lines / branches  99.8 / 98.5%    99.8 / 98.5%
mutants, all / control      27/30, 18/20    27/30, 18/20
==========================  ==============  ==================

The worst clock pin at TT is now `u_delta_queue/g_slot[0].slot_q[9]` at 37.3 ps, where the two
delta-queue slots of slice-route-18 had 70.8 ps behind one ICGx8DC for 32 registers. The copies
of the gates cost 144 um2 of cells, which takes the sign-off utilization from 53.7% to 54.3% of the
core. The placement stage's own report, which the 53% target is held to, gives 52.1% as
before. The survivors of the mutants are those of slice-route-18 (1, 9 and 11, with
their arguments in the bench). The top's bench alone catches 24 of 30 and 17 of 20, which is what
binds at a release, and the slice's own flush bench the rest. The scan shift through the four
chains of the signed-off netlist passed (`make check-scan-slice`, 4,548 shift cycles).
