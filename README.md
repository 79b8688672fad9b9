# Mehsana-L2P

Mehsana-L2P is the chunk-map remapper of an inline-dedup flash array controller. For every 4 KiB write
that the dedup index resolves, it swaps the LBA's map entry for the physical chunk that now holds the
data and emits a reference-count decrement for the old chunk and an increment for the new one. Four
hardened map slices, each with a two-way map cache in nine 256x64 SRAMs, sit either side of a spine that
hashes updates to the slices, merges their deltas onto a credit-based output, spills map lines to DRAM
over AXI4, and holds the APB registers and the control of an integrated PLL. The target is ASAP7 at
1.0 GHz.

<img src="runs/img/top_route7_final.png" width="320" alt="routed and filled top level: four slices beside the spine, PLL with its keep-out at the south end">

The picture is the routed and filled top level of run top-route-7, whose layout top-route-8 keeps
apart from its ECO cells: the four slices either side of the spine, and the PLL with its keep-out
ring at the south end.

## Status

Not signed off. The slice of slice-route-14 misses setup by 12.2 ps at SS (48.4 ps in slice-route-13),
after the coalescer's expired and closed flags were registered and global route was given the wire
RC fitted to the slice's extraction. It passes the RTL check and the deck in the windows sampled, and
stays open on 145 router markers, 131 of them in one 16 x 30 um spot of the coalescer, 19 shorts
there, and 8 pins over the slew limit on the test enable net. The top (top-route-8) is top-route-7's
routed database with its ECO run again against the new slice's views. It passes setup, hold, routing,
LVS, IR and clocks, and fails one pin over the slew limit (372 ps against 320 ps) that the ECO's setup
repair left behind. Two tries at a second slew repair in the ECO stage did not mend it. The top also
stays open on the slice's level and on the slice's deck markers. Flat timing, insertion delay, skew, SLVT share,
static drop and scan shift ran on the two sign-off folders. The RTL is frozen at 63728c4 (see the
specification's section on RTL freeze). Open items stand
in `signoff/pending`, one row per failing check with its figure.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| hit updates accepted per 1,000 cycles | 1,000 | 1,000 | top-route-8 (158d0c0 sign-off) |
| hit updates per 1,000 cycles into one slice | 1,000 | 1,000 in each of the four slices, coalescer depth 40 | slice-route-14 (729372f) |
| bench runs passing | all | 16 of 16 at the top, 15 of 15 at the slice | top-route-8, slice-route-14 |
| line and branch coverage | 90% each | slice 99.8% and 98.2%; top 99.87% and 98.37% | slice-route-14, top-route-8 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | slice 26 of 30 (2 more proved equivalent) and 16 of 20; top 26 of 30 and 16 of 20 | slice-route-14, top-route-8 |
| slice setup and hold, routed, sign-off | 0 | setup -12.2 ps at SS (8 endpoints, TNS -0.056 ns: the coalescer's send path, the write-back guard, one probe path), hold +5.9 ps; -48.4 ps in slice-route-13 | slice-route-14 (729372f) |
| slice global route overflow | 0 | 0 | slice-route-14 |
| slice detailed route violations | 0 | 144 after 21 iterations, 131 of them in one 16 x 30 um spot of the coalescer; at sign-off 145 router markers and 19 shorts, and no deck marker in the 59 of 294 windows sampled (slice-route-13: 15 markers) | slice-route-14 |
| top setup WNS at SS, func, sign-off | 0 | +18.2 ps; +17.8 ps in top-route-7, -21.2 ps in top-route-6 | top-route-8 (158d0c0 sign-off) |
| top hold WNS at FF, sign-off | 0 | +10.1 ps in func and shift; -16.6 ps in top-route-6 | top-route-8 |
| top global route overflow | 0 | 0 | top-route-7 |
| top detailed route violations | 0 | 0 after 6 iterations (38.8 min, top-route-7), and 0 after the ECO of top-route-8; at sign-off 0 router markers, shorts and opens, and the slice's own 6 deck markers in u_slice0 and u_slice3 | top-route-8 |
| insertion delay, PLL pin to every core flop and SRAM | at most 595 ps | 424.8 to 532.1 ps at SS, flat on the routed netlists (scripts/clock_tree.tcl) | top-route-8 with slice-route-14 |
| skew | at most 100 ps | 107.3 ps flat over 41,283 flops and 36 SRAMs (86.0 ps inside each slice, 59.5 ps in the spine); 103.7 ps with slice-route-13 | top-route-8 with slice-route-14 |
| PLL configuration paths, setup and hold | 0 | worst of the 44 checks a hold of +310.9 ps at FF (+598.9 ps at SS), flat on the routed netlists | top-route-8 with slice-route-14 |
| slice utilization | 53% | 53.7% of the core on the final database (floorplan check) | slice-route-14 |
| slice aspect ratio and outline | 1.5:1 | 1.500; die 139.320 x 208.440 um (29,040 um2), core 138.240 x 207.360 um, on the final database | slice-route-14 |
| plain channels in a slice | at most 12 um | held (floorplan check); outer logic channel 12.1 um, macro row gaps 6.05 um | slice-route-14 |
| routing layers | slice M1-M5, top M1-M7, power M8-M9 | set in the flow and held by the floorplan checks | slice-route-14, top-route-7 |
| SLVT share of cells | at most 28% | 0% of 260,987 cells (the top once and four slices; scripts/vt_share.tcl on the final netlists); the flow uses LVT and RVT only | top-route-8 with slice-route-14 |
| slice cells after synthesis | plan 23,000 (limit file: 46,000, size bar 1.5 x, so 69,000) | 56,565 at coalescer depth 40 (sign-off's count) | slice-route-14 |
| spine cells after synthesis | plan 16,000 (limit file: 32,000, size bar 1.5 x) | 20,513 (18,531 without buffers and ties, sign-off's size check) | top-route-8 |
| scan shift through every chain | all pass | slice 4 of 4 on its final netlist; top 22 of 22 on the final netlists of both levels, 4,810 shift cycles (scripts/scan_shift.sh) | slice-route-14, top-route-8 |
| static IR drop, VDD and VDDPLL | 0.5% slice, 1.5% top | slice VDD 0.42% (62.3 mW on the workload); top VDD 1.15%, VDDPLL 0.59% with the bump feed points; 1.56% from bump to slice cell against 2% (scripts/ir_rails.py) | slice-route-14, top-route-8 |
| flat timing on extracted parasitics | met | func setup -36.9 ps at SS (49 endpoints, the slice inputs from the dispatch, launched at 539 ps and captured at 415 ps), func hold +4.9 ps at FF, shift hold -17.5 ps at SS on the ref_clk reset synchronizer's RESETN pins from ref_rst_n (scripts/flat_timing.tcl); with slice-route-13, -48.4 ps inside the slices | top-route-8 with slice-route-14 |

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
| `make coverage` | line and branch coverage at both levels alone (CI runs it with the bench and mutants since RTL freeze) |
| `make model` | the Murphi models of the ordering rules (outside CI) |

CI runs `.ci/run`, which installs what is missing and calls `make test`. A run of it in a clean clone of 8ce3b0b, with an empty HOME and 4 threads, passed in 42 minutes (the earlier failure of f56839b was the reset X-check, which Icarus could not compile; 473818e fixed it). Since RTL freeze, CI also runs coverage, in the same sign-off runs as the bench and the mutants. The mutant draws and the slice's synthesis and placement are most of the time.

Build output goes to `build/`. Documents are in `doc/` (reStructuredText), run records in `runs/`.
