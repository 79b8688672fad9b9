# Mehsana-L2P

Mehsana-L2P is the chunk-map remapper of an inline-dedup flash array controller. For every 4 KiB write
that the dedup index resolves, it swaps the LBA's map entry for the physical chunk that now holds the
data and emits a reference-count decrement for the old chunk and an increment for the new one. Four
hardened map slices, each with a two-way map cache in nine 256x64 SRAMs, sit either side of a spine that
hashes updates to the slices, merges their deltas onto a credit-based output, spills map lines to DRAM
over AXI4, and holds the APB registers and the control of an integrated PLL. The target is ASAP7 at
1.0 GHz.

<img src="runs/img/top_route10_final.png" width="320" alt="routed top level: four slices with their SRAMs beside the spine, the PLL and its keep-out ring at the south end, and the core clock trunk">

The picture is the routed top level as `make picture` draws it, with the routed slice shown in each of
its four placements. Cells are drawn as outlines, and fill, tap and decap cells and the power grid are
left out. The nine SRAM macros of each slice are dark blue, the slices' own cells light grey and the
spine's cells orange. The PLL is the dark red square at the south end of the spine, inside its hatched
10 um keep-out ring. The green lines are the routed core clock nets from the PLL output through the
trunk buffers to the four slice clock pins and to the spine's leaf buffers. The leaf nets from there to
the spine's registers are not drawn.

## Status

Neither level is signed off on the present RTL. The RTL was reopened for two changes, each with its
reason from a report or a review: a delta queue ahead of the coalescer, so that one slice takes one
hit update per cycle at every coalescer depth from 16 to 48 and the depth could drop to 16 (the slice
from 56,565 to 45,350 cells), and the fill and write-back responses registered at the centre line,
for the read-response path that top-route-10 missed by 22.2 ps. The RTL is frozen again (see the
specification's section on RTL freeze). The slice on the new RTL (slice-route-16, sign-off on 55f5734, RTL frozen at 7e8c8a8) routed clean with setup +16.4 ps and hold +10.0 ps at sign-off, and fails two checks: two pins 25 ps over the slew limit, and mutants at 23 of 30 against 26 (seven survivors of a new draw, without tests yet). The top has not been rebuilt on the new RTL.
Its figures below are those of top-route-10 (sign-off on 9389304) on the earlier RTL, and its open rows stand in
`signoff/pending`. The slice's clock tree, the top's clock tree and the slice's timing views were
reworked for the skew and view-against-flat findings, and judged at the tree and global route on
placements (runs/clock-trials-1.rst), not yet on a routed pair.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| hit updates accepted per 1,000 cycles | 1,000 | 1,000 | top-route-10 (9389304 sign-off) |
| hit updates per 1,000 cycles into one slice | 1,000 at every depth from 16 to 48 | 1,000 at depth 16 (the default, in CI) and at depth 48 (`make bench-depth DEPTH=48`, outside CI) | slice-route-16 (55f5734), bench-depth on 55f5734 |
| bench runs passing | all | 15 of 15 at the slice (slice-route-16 sign-off, 55f5734); 16 of 16 at the top on the present RTL (`signoff --only design,bench`, same bench), not yet in a full top sign-off | slice-route-16 (55f5734) |
| line and branch coverage | 90% each | slice 99.8% and 98.5%; top 99.87% and 98.37% on the earlier RTL | slice-route-16 (55f5734), top-route-10 (9389304) |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | slice 23 of 30 (missed; survivors 1, 4, 9, 11, 18, 24, 29 have no test yet) and 17 of 20; top 26 of 30 and 16 of 20 on the earlier RTL | slice-route-16 (55f5734), top-route-10 (9389304) |
| slice setup and hold, routed, sign-off | 0 | setup +16.4 ps at SS, hold +10.0 ps at FF | slice-route-16 (55f5734 sign-off) |
| slice slew at every pin | at most 320 ps | two pins at 346.9 and 344.6 ps (missed) | slice-route-16 (55f5734) |
| slice global route overflow | 0 | 0, without a placement blockage | slice-route-16 (55f5734) |
| slice detailed route violations | 0 | 0 after 8 iterations (35.6 min), 0 after the ECO; at sign-off no router marker, short or open, and no deck marker in the 56 of 280 windows sampled | slice-route-16 (55f5734) |
| top setup WNS at SS, func, sign-off | 0 | -22.2 ps on one endpoint, the slice input u_slice0/fill_rsp_buffer (slice views now take setup at a 150 ps input); +18.2 ps in top-route-8 against views at an ideal input | top-route-10 (9389304 sign-off) |
| top hold WNS at FF, sign-off | 0 | +10.2 ps in func, +42.2 ps in shift | top-route-10 (9389304) |
| top global route overflow | 0 | 0 | top-route-10 (9389304) |
| top detailed route violations | 0 | 0 after 7 iterations (58.6 min), 0 after the second ECO round; at sign-off no router marker, short or open, and no deck marker in the 327 of 1,634 windows sampled | top-route-10 (9389304) |
| insertion delay, PLL pin to every core flop and SRAM | at most 595 ps | 420.5 to 530.6 ps at SS, flat on the sign-off folders (scripts/clock_tree.tcl) | top-route-10 (9389304) with slice-route-15 (4a4d54c) |
| skew | at most 100 ps | 110.1 ps flat over 41,283 flops and 36 SRAMs: 87.0 ps inside each slice, 18.7 ps between the slices' clock pins, 60.5 ps in the spine | top-route-10 (9389304) with slice-route-15 (4a4d54c) |
| PLL configuration paths, setup and hold | 0 | worst of the 22 checks at FF a hold of +311.9 ps (+597.1 ps at SS), flat on the sign-off folders | top-route-10 (9389304) with slice-route-15 (4a4d54c) |
| slice utilization | 53% | 52.1% at placement (sign-off: 7,528 um2 of cells and 6,320 um2 of macros in 25,885 um2 of core); the floorplan check on the final database was not run | slice-route-16 (55f5734) |
| slice aspect ratio and outline | 1.5:1, die at most 29,040 um2 | die 132.408 x 198.180 um (26,241 um2), core 131.328 x 197.100 um, 1.50 | slice-route-16 (55f5734) |
| plain channels in a slice | at most 12 um | held (floorplan check); outer logic channel 12.1 um, macro row gaps 6.05 um | slice-route-15 (4a4d54c) |
| routing layers | slice M1-M5, top M1-M7, power M8-M9 | set in the flow and held by the floorplan checks | slice-route-15 (4a4d54c), top-route-7 (8ce3b0b flow) |
| SLVT share of cells | at most 28% | 0% of 261,436 cells (the top once and four slices; scripts/vt_share.tcl on the sign-off netlists); the flow uses LVT and RVT only | top-route-10 (9389304) with slice-route-15 (4a4d54c) |
| slice cells after synthesis | plan 23,000 (limit file: 46,000, size bar 1.5 x, so 69,000) | 45,350 at coalescer depth 16 with the delta queue (56,565 at depth 40) | slice-route-16 (55f5734) |
| spine cells after synthesis | plan 16,000 (limit file: 32,000, size bar 1.5 x) | 20,513 (18,531 without buffers and ties, sign-off's size check) | top-route-10 (9389304) |
| scan shift through every chain | all pass | slice 4 of 4; top 22 of 22 with both levels, 4,810 shift cycles (scripts/scan_shift.sh on the flow's final netlists) | slice-route-15 (4a4d54c), top-route-10 (9389304) |
| static IR drop, VDD and VDDPLL | 0.5% slice, 1.5% top | slice VDD 0.41% (61.5 mW on the workload, slice-route-16); top VDD 1.15%, VDDPLL 0.59% with the bump feed points, 1.56% from bump to slice cell against 2% (scripts/ir_rails.py, top-route-10 with slice-route-15) | slice-route-16 (55f5734), top-route-10 (9389304) |
| flat timing on extracted parasitics | met | func setup -44.3 ps at SS (13 endpoints in the trackers of u_slice0 and u_slice2, behind the read response buffer flag from the spine's AXI pipeline), func hold +3.0 ps at FF, shift passes (hold +26.4 ps at SS, -17.5 ps before), no pin over its slew limit (228 before) (scripts/flat_timing.tcl) | top-route-10 (9389304) with slice-route-15 (4a4d54c) |

The slice's cell count is still about twice the plan, because every flop is a scan flop, the tracker
keeps sixteen 80-bit held updates, and the delta queue holds 14 pairs. The specification's section on
the coalescer depth gives the count by unit. Rows that name top-route-10 or slice-route-15 were
measured on the earlier RTL (coalescer depth 40, responses not registered at the centre line).

## Building

Tools the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with
read_slang; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, used for synthesis); Verilator; Icarus
Verilog (netlist and scan shift simulations); the OpenSTA `sta` command (flat timing); KLayout (GDS and layout pictures); and rumur for the protocol models (Debian package).

| command | what it does |
|---|---|
| `make -j 4 test` | the CI checks, side by side: bench and mutants at both levels, the four-state reset simulation, the slice through placement with its floorplan check and abstract, the top's synthesis, and `signoff --early` at both levels |
| `make slice-place`, `make slice-check` | slice synthesis, floorplan, power grid, scan, placement; the floorplan and scan targets |
| `make top-place`, `make top-check` | the same for the top, against the views of the routed slice, which they build first (`SLICE_ABSTRACT_STAGE=place` or `cts` takes the earlier slice) |
| `make slice-final`, `make top-final` | clock tree, global and detailed route, fill, and GDS at each level |
| `make signoff` | both levels from RTL to GDS, the sign-off command at each level, then the own checks (`make -k own-checks`): scan shift, flat timing, insertion delay and skew, SLVT share, IR per rail, floorplan checks on the final databases. Hours; outside CI |
| `make coverage` | line and branch coverage at both levels alone (CI runs it with the bench and mutants since RTL freeze) |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make bench-depth DEPTH=48` | the slice's bench on a copy of the RTL at another coalescer depth (outside CI) |
| `make check-view-flat` | the slice views against flat timing at every slice pin (one of the own checks) |

CI runs `.ci/run`, which installs what is missing and calls `make -j 4 test`, the test command. The
two levels' function checks (bench, coverage and mutants, `FUNCTION_JOBS` jobs each), the reset
X-check and the layout checks (the slice through placement with its floorplan check, the top's
synthesis, `signoff --early` at both levels) run side by side. A whole `.ci/run` of 511abf5 in a clean
clone with an empty HOME passed in 3,235 s (54 minutes) at nice 10, on a machine that was routing the
top and the slice with 16 threads at the same time, so the time on an idle machine was not measured.
Its bench items took about 18 minutes each there, most of it the Verilator build, and the mutant
items ended at 34 minutes (slice) and 54 minutes (top) from the start of their runs. The bench runs take 48 s (slice) and 54 s (top) of simulation, over the 40 s that
sign-off suggests.

Build output goes to `build/`. Documents are in `doc/` (reStructuredText), run records in `runs/`.

## Hand-off views

`make views` collects what chip integration receives into `build/views/`, from the final databases of
both levels and the parasitics of their sign-off runs. It starts no stage of the flow, and it stops
before building anything while one of its inputs is missing. `build/views/MANIFEST` lists every file
with its size in bytes and its SHA-256.

| view | top | slice |
|---|---|---|
| GDS | `mehsana_l2p.gds`, checked for the four slices and the PLL | `l2p_slice.gds` |
| LEF | `mehsana_l2p.lef`, abstract of the final database | `l2p_slice.lef`, as the top used it |
| Liberty | `mehsana_l2p_ss.lib`, `_tt`, `_ff` | `l2p_slice_ss.lib`, `_tt`, `_ff`, as the top used them |
| netlist | `mehsana_l2p.v` | `l2p_slice.v` |
| SPEF | `mehsana_l2p_ss.spef`, `_tt`, `_ff` | `l2p_slice_ss.spef`, `_tt`, `_ff` |
| SDC | `mehsana_l2p_func.sdc`, `mehsana_l2p_shift.sdc` | `l2p_slice_func.sdc`, `l2p_slice_shift.sdc` |

The PLL's cell in the top's GDS is empty, because its layout comes from the analog group. The top's
Liberty models the functional mode on the extracted wires, one corner a session and without port
drivers. The core clock starts at the PLL output inside the top, so only the ports on `pclk` and
`ref_clk` have arcs, and the ports on the core clock are timed from the SDC. Note that
write_timing_model builds an output arc from the last buffer's own table, which leaves out the
wire between that buffer and the pin, so the output arcs come out early. Each SDC is its mode's
constraints written flat on the final netlist, with the port budgets counted from the clock arrival
at SS, in ps and fF. The three SPEF files of a level are the same, because sign-off extracts with
the kit's one set of rules.
