# Mehsana-L2P

Mehsana-L2P is the chunk-map remapper of an inline-dedup flash array controller. For every 4 KiB write
that the dedup index resolves, it swaps the LBA's map entry for the physical chunk that now holds the
data and emits a reference-count decrement for the old chunk and an increment for the new one. Four
hardened map slices, each with a two-way map cache in nine 256x64 SRAMs, sit either side of a spine that
hashes updates to the slices, merges their deltas onto a credit-based output, spills map lines to DRAM
over AXI4, and holds the APB registers and the control of an integrated PLL. The target is ASAP7 at
1.0 GHz.

<img src="runs/img/top_route7_final.png" width="320" alt="routed and filled top level: four slices beside the spine, PLL with its keep-out at the south end">

The picture is the routed and filled top level of run top-route-7: the four slices either side of
the spine, and the PLL with its keep-out ring at the south end.

## Status

Not signed off. The top (top-route-7) now passes every sign-off check of its own: setup +17.8 ps
and hold +10.1 ps, no slew violation, clock slew and port skew within their limits, a static drop of
1.14% against 1.5%, and no router, short or open marker. It stays open on the slice: the deck finds
the slice's own two M4 spacing markers in two of the four copies, and the slice has no passing run of
its own. The slice is still that of slice-route-13, open on 15 router markers, those two deck
markers, 2 shorts, setup -48.4 ps in the coalescer, 61 pins over the slew limit and one register of
the RTL check. The ECO stage that closed the top did not converge in the slice's router
(slice-eco-1). Flat timing, insertion delay, skew, SLVT share, static drop and scan shift ran on the
two sign-off folders. The RTL is not frozen. Open items stand in `signoff/pending`, one row per
failing check with its figure.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| hit updates accepted per 1,000 cycles | 1,000 | 1,000 | top-route-7 (8ce3b0b) |
| hit updates per 1,000 cycles into one slice | 1,000 | 1,000 in each of the four slices, coalescer depth 40 | slice-route-14 (729372f) |
| bench runs passing | all | 16 of 16 at the top, 15 of 15 at the slice | top-route-7, slice-route-14 |
| line and branch coverage | 90% each | slice 99.8% and 98.2%; top 99.87% and 98.37% | slice-route-14, top-route-7 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | slice 26 of 30 (2 more proved equivalent) and 16 of 20; top 26 of 30 and 16 of 20 | slice-route-14, top-route-7 |
| slice setup and hold, routed, sign-off | 0 | setup -12.2 ps at SS (8 endpoints, TNS -0.056 ns: the coalescer's send path, the write-back guard, one probe path), hold +5.9 ps; -48.4 ps in slice-route-13 | slice-route-14 (729372f) |
| slice global route overflow | 0 | 0 | slice-route-14 |
| slice detailed route violations | 0 | 144 after 21 iterations, 131 of them in one 16 x 30 um spot of the coalescer; at sign-off 145 router markers and 19 shorts, and no deck marker in the 59 of 294 windows sampled (slice-route-13: 15 markers) | slice-route-14 |
| top setup WNS at SS, func, sign-off | 0 | +17.8 ps (upd_valid to the dispatch's upd_ready register); -21.2 ps in top-route-6 | top-route-7 (8ce3b0b) |
| top hold WNS at FF, sign-off | 0 | +10.1 ps in func and shift; -16.6 ps in top-route-6 | top-route-7 |
| top global route overflow | 0 | 0 | top-route-7 |
| top detailed route violations | 0 | 0 after 6 iterations (38.8 min), and 0 after the ECO; at sign-off 0 router markers, shorts and opens, and the slice's own 4 deck markers in two copies | top-route-7 |
| insertion delay, PLL pin to every core flop and SRAM | at most 595 ps | 431.8 to 535.5 ps at SS, flat on the routed netlists (scripts/clock_tree.tcl) | top-route-7 with slice-route-13 |
| skew | at most 100 ps | 103.7 ps flat over 40,971 flops and 36 SRAMs (85.7 ps inside each slice, 59.8 ps in the spine) | top-route-7 with slice-route-13 |
| PLL configuration paths, setup and hold | 0 | worst of the 44 checks a hold of +310.9 ps at FF (+598.9 ps at SS), flat on the routed netlists | top-route-7 with slice-route-13 |
| slice utilization | 53% | 53.7% of the core on the final database (floorplan check) | slice-route-14 |
| slice aspect ratio and outline | 1.5:1 | 1.500; die 139.320 x 208.440 um (29,040 um2), core 138.240 x 207.360 um, on the final database | slice-route-14 |
| plain channels in a slice | at most 12 um | held (floorplan check); outer logic channel 12.1 um, macro row gaps 6.05 um | slice-route-14 |
| routing layers | slice M1-M5, top M1-M7, power M8-M9 | set in the flow and held by the floorplan checks | slice-route-14, top-route-7 |
| SLVT share of cells | at most 28% | 0% of 260,276 cells (the top once and four slices; scripts/vt_share.tcl on the final netlists); the flow uses LVT and RVT only | top-route-7 with slice-route-13 |
| slice cells after synthesis | plan 23,000 (limit file: 46,000, size bar 1.5 x, so 69,000) | 56,565 at coalescer depth 40 (sign-off's count) | slice-route-14 |
| spine cells after synthesis | plan 16,000 (limit file: 32,000, size bar 1.5 x) | 20,513 (18,531 without buffers and ties, sign-off's size check) | top-route-7 |
| scan shift through every chain | all pass | slice 4 of 4 on its final netlist; top 22 of 22 on the final netlists of both levels, 4,772 shift cycles (scripts/scan_shift.sh) | slice-route-13, top-route-7 |
| static IR drop, VDD and VDDPLL | 0.5% slice, 1.5% top | slice VDD 0.42%, VSS 0.38% (62.2 mW on the workload); top VDD 1.14%, VSS 1.14%, VDDPLL 0.59% with the bump feed points; 1.56% from bump to slice cell against 2% (scripts/ir_rails.py) | slice-route-13, top-route-7 |
| flat timing on extracted parasitics | met | func setup -48.4 ps at SS (218 endpoints, all inside the slices: the slice's own miss), func hold +2.8 ps at FF, shift hold -10.6 ps at SS on the ref_clk reset synchronizer's RESETN pins from ref_rst_n (scripts/flat_timing.tcl) | top-route-7 with slice-route-13 |

The slice's cell count is far above the plan, because every flop is a scan flop, the coalescer holds
2 x 40 + 4 comparators of 36 bits, and the tracker keeps sixteen 80-bit held updates. The
specification's section on the coalescer depth explains why the depth is 40 and not the planned 32.

## Building

Tools the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with
read_slang; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, used for synthesis); Verilator; Icarus
Verilog (netlist and scan shift simulations); the OpenSTA `sta` command (flat timing); KLayout (GDS and layout pictures); and rumur for the protocol models (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI checks: bench and mutants at both levels, the four-state reset simulation, the slice through placement with its floorplan check and abstract, the top's synthesis, and `signoff --early` at both levels |
| `make slice-place`, `make slice-check` | slice synthesis, floorplan, power grid, scan, placement; the floorplan and scan targets |
| `make top-place`, `make top-check` | the same for the top, against the slice abstract |
| `make slice-final`, `make top-final` | clock tree, global and detailed route, fill, and GDS at each level |
| `make signoff` | both levels from RTL to GDS, the sign-off command at each level, then the own checks (`make -k own-checks`): scan shift, flat timing, insertion delay and skew, SLVT share, IR per rail, floorplan checks on the final databases. Hours; outside CI |
| `make coverage` | line and branch coverage at both levels (in CI again from RTL freeze) |
| `make model` | the Murphi models of the ordering rules (outside CI) |

CI runs `.ci/run`, which installs what is missing and calls `make test`. A run of it in a clean clone of 8ce3b0b, with an empty HOME and 4 threads, passed in 42 minutes (the earlier failure of f56839b was the reset X-check, which Icarus could not compile; 473818e fixed it). Coverage, which takes about 10 minutes a level, stays out of CI until RTL freeze, as the requirements allow. The mutant draws and the slice's synthesis and placement are most of the time.

Build output goes to `build/`. Documents are in `doc/` (reStructuredText), run records in `runs/`.
