# Mehsana-L2P

Mehsana-L2P is the chunk-map remapper of an inline-dedup flash array controller. For every 4 KiB write
that the dedup index resolves, it swaps the LBA's map entry for the physical chunk that now holds the
data and emits a reference-count decrement for the old chunk and an increment for the new one. Four
hardened map slices, each with a two-way map cache in nine 256x64 SRAMs, sit either side of a spine that
hashes updates to the slices, merges their deltas onto a credit-based output, spills map lines to DRAM
over AXI4, and holds the APB registers and the control of an integrated PLL. The target is ASAP7 at
1.0 GHz.

<img src="runs/img/top_place.png" width="320" alt="placed top level: four slices beside the spine, PLL at the south end">

The picture is the placed top level of run top-place-4: the four slice abstracts (hatched) either side
of the 100 um spine, the spine's cells near the centre line, and the PLL with its keep-out at the
south end.

## Status

Not signed off. Both levels are synthesized at full size and placed; no clock tree, routing or GDS
exists yet, so every timing figure below is from placement with ideal clocks and estimated parasitics,
and the sign-off command has only run its function, mutant and early checks. The mutant bars are not met
and stand in `signoff/pending`. The RTL is not frozen.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| hit updates accepted per 1,000 cycles | 1,000 | 1,000 | bench-2 (ac18a8d) |
| bench runs passing | 11 of 11 | 11 of 11 | bench-2 (ac18a8d) |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | top 22 of 30 and 12 of 20; slice 21 of 30, control met | mutants-2 (7a08ba2) |
| slice setup WNS at SS, placement | 0 (at placement: -50 ps) | -3.1 ps, TNS -10 ps | slice-place-4 (ac18a8d) |
| top setup WNS at SS, func, placement | 0 (at placement: -50 ps) | -19.0 ps, TNS -37.5 ps | top-place-4 (fba32b5) |
| hold WNS at FF, placement, ideal clocks | 0 | slice +2.4 ps, top +2.3 ps | slice-place-4, top-place-4 |
| PLL configuration paths, setup and hold | 0 | setup +9,591.5 ps, hold +4.7 ps at FF | top-place-4 (fba32b5) |
| slice utilization | 53% | 52.4% | slice-place-4 (ac18a8d) |
| slice aspect ratio | 1.5:1 | 1.50 (136.296 x 203.58 um) | slice-place-4 (ac18a8d) |
| plain channels in a slice | at most 12 um | held (floorplan check) | slice-place-4 (ac18a8d) |
| routing layers | slice M1-M5, top M1-M7, power M8-M9 | set in the flow and held by the floorplan checks; nothing is routed yet | slice-place-4, top-place-4 |
| SLVT share of cells | at most 28% | 0% (synthesis and repair use LVT and RVT only) | slice-place-4, top-place-4 |
| slice cells after synthesis | plan 23,000 (limit file: 46,000, size bar 1.5 x) | 53,217 | slice-place-4 (ac18a8d) |
| spine cells after synthesis | plan 16,000 (limit file: 32,000, size bar 1.5 x) | 19,394 | top-place-4 (fba32b5) |
| insertion delay, PLL pin to every core flop and SRAM | at most 595 ps | not measured: no clock tree yet | |
| skew | at most 100 ps | not measured: no clock tree yet | |
| static IR drop, VDD and VDDPLL | 0.5% slice, 1.5% top | not measured: no routed grid or power run yet | |
| flat timing on extracted parasitics | met | not measured: nothing is routed | |

The slice's cell count is far above the plan, because every flop is a scan flop, the coalescer holds
2 x 36 + 4 comparators of 36 bits, and the tracker keeps sixteen 80-bit held updates. The
specification's section on the coalescer depth explains why the depth is 36 and not the planned 32.

## Building

Tools the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with
read_slang; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, used for synthesis); Verilator; Icarus
Verilog; KLayout (layout pictures); and rumur for the protocol models (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI checks: bench and mutants at both levels, the four-state reset simulation, the slice through placement with its floorplan check and abstract, the top's synthesis, and `signoff --early` at both levels |
| `make slice-place`, `make slice-check` | slice synthesis, floorplan, power grid, scan, placement; the floorplan and scan targets |
| `make top-place`, `make top-check` | the same for the top, against the slice abstract |
| `make model` | the Murphi models of the ordering rules (outside CI) |

CI runs `.ci/run`, which installs what is missing and calls `make test`. It took 18 minutes in a clean clone before mutants joined it (commit dab4684); the two mutant draws add about 23 minutes (run mutants-2). `make signoff`, the full
rebuild to GDS with the sign-off runs, does not exist yet, because no stage past placement exists.

Build output goes to `build/`. Documents are in `doc/` (reStructuredText), run records in `runs/`.
