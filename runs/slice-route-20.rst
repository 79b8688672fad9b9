slice-route-20: router cuts beside a cell's own V1 cuts
=======================================================

The routed slice of slice-route-19 (second ECO round's database) taken through the new stage
``flow/common/cut_spacing.tcl`` and again through the final stage and the GDS, with
`make THREADS=4 -o build/slice/5_3_eco2.odb slice-final` on 5f5bfad. The `-o` keeps the ECO rounds of
slice-route-19, which ran with the ECO script of 17dfeb4. That script has since gained only the
sizing-only switch of the top (63c9f93), which the slice does not set, so a full `make signoff` runs
the same rounds again. The RTL is that of 7e8c8a8, as in slice-route-19.

Cause
-----

The top's sign-off of top-route-12 found one V1.S.2 marker (23 nm corner to corner between two V1
cuts with M2 end caps) inside ``u_slice2``. In the slice's layout the two cuts are a VIA12 of the
router at (108.000, 150.462) and the V1 of the clock pin of
``u_coalescer/g_entry[11].u_chunk_gate.u_icg_clone2`` (ICGx8DC, placed MX), 18.5 nm apart corner to
corner. The router reached the pin through its M1 and went up beside the pin's own cut, since the
technology LEF gives V1 an 18 nm spacing and no corner rule. The slice's own sign-off had not drawn
that window. A scan of every V1 cut in the slice's GDS (KLayout, outside the flow) found this pair
and no other under 23 nm, and the same scan of top-route-12's GDS found it in each of the four
placements and nothing in the top's own cells.

Fix
---

After the ECO rounds the slice looks for router cuts closer than 23 nm corner to corner to a cell's
own V1 cut, puts a V1 blockage over each, routes its net again and takes the blockages out. From
the stage's summary::

    round 1: 1 router V1 cuts closer than 23 nm corner to corner to a cell cut
    round 2: 0 router V1 cuts closer than 23 nm corner to corner to a cell cut
    router markers left: 0

The net ``clkbuf_trim_2_11_net`` now lands on the pin's own M2 with a VIA23 and has no V1 of its
own. The stage took 30.4 minutes at 4 threads, most of it one pass of the detailed router over
the whole slice. The same KLayout scan of the new GDS finds no V1 pair under 23 nm corner to corner.

===========================  ==============  ==============
figure, flow's own reports   slice-route-19  slice-route-20
===========================  ==============  ==============
setup WNS at SS              +14.6 ps        +14.6 ps
hold WNS at FF / SS          +8.1 / +26.7    +8.1 / +26.7
router markers               0               0
V1 pairs under 23 nm         1               0
===========================  ==============  ==============

The slice's views (LEF and the three Liberty files, `make -j 4 slice-abstract THREADS=3`) came out
byte for byte the same as slice-route-19's, so the top's stages that read them did not change.

Sign-off
--------

The sign-off run of the database above on 5f5bfad gave SIGNOFF PASS with 28 checks passed. Its
folder was lost with the build when the machine was replaced, so the slice was built again from
synthesis on e0540d3 in one chain, `make slice-cts THREADS=8`, `make build/slice/5_3_eco2.odb
THREADS=8` and `make slice-final THREADS=4`, the thread counts of slice-route-19 and of the cut
stage above. Every stage summary and the router's counts came out the same (clock tree -3.5 ps,
global route -0.5 ps, detailed route 19,504 violations to 0 in the same eight rounds, the two ECO
rounds with 115 and 32 cells, one cut moved), so the figures below are those of the same layout.
`signoff run signoff/l2p_slice.toml --record -j 5` on e0540d3, 50 minutes, beside the top's ECO
rounds::

    PASS  slack        36 of 36 items passed, 896 s
    PASS  routing      5 of 5 items passed, 1840 s
    PASS  clocks       10 of 10 items passed, 1911 s
    PASS  ir           2 of 2 items passed, 2247 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  gatesim      24 of 24 items passed, 2693 s
    PASS  mutants      2 of 2 items passed, 2997 s
    SIGNOFF PASS l2p_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================
figure (sign-off)           slice-route-20
==========================  ==================
setup at SS / hold at FF    +14.6 / +8.1 ps
clock-pin slew at TT        37.3 ps
clock skew                  53.4 ps
insertion delay at SS       278.4 ps
port register skew at SS    22.5 ps (limit 50)
static drop on VDD          0.41% (63.8 mW)
cell area                   7,625 um2
deck markers                0
coverage, lines / branches  99.8 / 98.5%
mutants, all / control      27/30, 18/20
==========================  ==================

Every figure equals slice-route-19's, and `runs/signoff.csv` did not change. Scan shift through the
four chains of the signed-off netlist (`make check-scan-slice`) and the floorplan and scan checks
on the final database (`make check-slice-final`) pass on the rebuild.
