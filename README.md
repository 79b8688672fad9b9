# Mehsana-L2P

Mehsana-L2P is the chunk-map remapper of an inline-dedup flash array controller. For every 4 KiB write
that the dedup index resolves, it swaps the LBA's map entry for the physical chunk that now holds the
data and emits a reference-count decrement for the old chunk and an increment for the new one. Four
hardened map slices, each with a two-way map cache in nine 256x64 SRAMs, sit either side of a spine that
hashes updates to the slices, merges their deltas onto a credit-based output, spills map lines to DRAM
over AXI4, and holds the APB registers and the control of an integrated PLL. The target is ASAP7 at
1.0 GHz.

<img src="runs/img/top_route13_final.png" width="320" alt="routed top level: four slices with their SRAMs beside the spine, the PLL and its keep-out ring at the south end, and the core clock trunk">

The picture is the routed top level of top-route-13 as `make picture` draws it, with the routed slice
of slice-route-20 shown in each of its four placements. Cells are drawn as outlines, and fill, tap and decap cells and the power grid are
left out. The nine SRAM macros of each slice are dark blue, the slices' own cells light grey and the
spine's cells orange. The PLL is the dark red square at the south end of the spine, inside its hatched
10 um keep-out ring. The green lines are the routed core clock nets from the PLL output through the
trunk buffers to the four slice clock pins and to the spine's leaf buffers. The leaf nets from there to
the spine's registers are not drawn.

## Status

The slice is signed off. The top passes every check but mutants, which stand at 25 of 30 against
26, so the top is not signed off.

- The slice, slice-route-20, gives SIGNOFF PASS (sign-off on e0540d3). It is slice-route-19's
  layout (flow of 6b98729, RTL of 7e8c8a8) with one router via moved by the cut spacing stage,
  because the top's rule deck had found a V1 cut 18.5 nm corner to corner from a clock gate's own
  cut, where V1.S.2 asks 23 nm.
- The top, top-route-13, is top-route-12's layout (RTL and constraints of 507ec43) with a hold
  repair round in `shift`, which put one delay cell on `rst_n` ahead of the core reset
  synchronizer. Its sign-off on e0540d3 ends SIGNOFF OPEN, with 28 checks passed and the mutants
  open. The arguments for the five survivors stand in `signoff/pending`. Three need slice inputs
  that the spine never produces, one only makes a counter copy arrive earlier, and one repeats a
  term of the core reset that another source already holds.
- Both levels were built again from synthesis on e0540d3 after the machine was replaced, in the
  order and at the thread counts of the first build, and every stage summary, router count and the
  picture came out the same. The sign-offs and own checks below are those of the rebuild.
- `make signoff` alone, on 6576e8e and then 7ce1cd3 from an empty build folder (make-signoff-1),
  built the same pair again: every stage summary and router count, the picture byte for byte, and
  both sign-offs' figures equal those of slice-route-20 and top-route-13, with the slice SIGNOFF
  PASS and the top SIGNOFF OPEN on the same five mutants. Its top sign-off read VDD's static drop
  at 1.40% and VSS's at 1.49% of 1.5%, and setup at SS at +23.9 ps on `upd_data[39]` into
  `u_dispatch.upd_ready`. Another layout of the same RTL, as the earlier `make signoff` built at
  one thread count, is not held to these margins.
- Flat timing on the two sign-off folders meets every target, all 23 configuration inputs of the
  PLL included, in `func` and `shift`. Insertion delay, skew, IR per rail, SLVT share and scan
  shift pass. The slice views still read some slice pins up to 2.4 ps better than flat timing
  does, which the own check counts as a miss.

The open items stand in `signoff/pending` with their figures and causes.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| hit updates accepted per 1,000 cycles | 1,000 | 1,000 | top-route-13 (e0540d3 sign-off) |
| hit updates per 1,000 cycles into one slice | 1,000 at every depth from 16 to 48 | 1,000 at depth 16 (the default, in CI and both sign-offs) and at depth 48 (`make bench-depth DEPTH=48`, outside CI) | slice-route-20 (e0540d3 sign-off), bench-depth on 55f5734 |
| bench runs passing | all | slice 15 of 15 and its own flush bench, top 16 of 16 (with status_idle, reset_apb_pll_load and config_writes), on RTL and, in gate simulation, on both netlists | slice-route-20, top-route-13 (both e0540d3 sign-off); config_writes in make-signoff-1 (7ce1cd3 sign-off) |
| line and branch coverage | 90% each | slice 99.8% and 98.5%; top 99.87% and 98.42% | slice-route-20, top-route-13 (both e0540d3 sign-off) |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | slice 27 of 30 and 18 of 20 (survivors 1, 9 and 11 have written arguments; 24 of 30 and 17 of 20 by the top's bench alone, which is what binds at a release); top 25 of 30 (missed, pending; the five survivors are argued to change nothing at the ports) and 17 of 20 | slice-route-20, top-route-13 (both e0540d3 sign-off) |
| slice setup and hold, routed, sign-off | 0 | setup +14.6 ps at SS, hold +8.1 ps at FF; skew 53.4 ps and insertion 278.4 ps at SS (sign-off) | slice-route-20 (e0540d3 sign-off) |
| slice slew, capacitance and fanout | Liberty's | no pin over (the ECO sizes drivers on the extracted wires) | slice-route-20 (e0540d3 sign-off) |
| slice clock-pin slew at TT | at most 60 ps | 37.3 ps, no pin over (at most 16 registers a clock gate) | slice-route-20 (e0540d3 sign-off) |
| slice detailed route violations | 0 | 0 after 8 iterations (21.7 min at 8 threads beside the top's router), 0 after both ECO rounds and the cut spacing stage; at sign-off no router marker, short or open, and no deck marker | slice-route-20 (e0540d3 sign-off) |
| top setup WNS at SS, func, sign-off | 0 | +23.9 ps | top-route-13 (e0540d3 sign-off), the same in make-signoff-1 (7ce1cd3 sign-off) |
| top hold WNS at FF, sign-off | 0 | +10.0 ps in func; shift hold +8.1 ps at FF, and the removal of the core reset synchronizer from rst_n +122.3 ps at SS, +53.9 ps at FF | top-route-13 (e0540d3 sign-off) |
| top global route overflow | 0 | 0 | top-route-13 (stage scripts of 507ec43, rebuilt on e0540d3) |
| top detailed route violations | 0 | 0 after 10 iterations (39.6 min at 7 threads beside the slice's router), 0 after each of the three ECO rounds; at sign-off no router marker, short or open, and no deck marker | top-route-13 (e0540d3 sign-off) |
| insertion delay, PLL pin to every core flop and SRAM | at most 595 ps | 424.2 to 498.1 ps at SS, flat on the sign-off folders (scripts/clock_tree.tcl) | top-route-13 with slice-route-20 (both e0540d3 sign-off) |
| skew | at most 100 ps | 73.9 ps flat over 39,448 registers and 36 SRAMs: 61.9 ps inside each slice, 51.2 ps in the spine | top-route-13 with slice-route-20 (both e0540d3 sign-off) |
| PLL configuration paths, setup and hold | 0 | all 23 inputs timed in func, BYPASS included (46 checks at SS, 23 at FF); worst hold +276.3 ps at FF (REFDIV[4]), BYPASS +285.6 ps; flat on the sign-off folders | top-route-13 with slice-route-20 (both e0540d3 sign-off) |
| flat timing on extracted parasitics | met | func setup +14.6 ps at SS, hold +26.7 ps at SS and +8.1 ps at FF, no pin over its slew limit; shift hold +30.7 ps at SS and +8.1 ps at FF, the core reset synchronizer's removal +124.2 ps at SS (scripts/flat_timing.tcl) | top-route-13 with slice-route-20 (both e0540d3 sign-off) |
| slice views no more optimistic than flat timing | 0 ps at every slice pin | 2.4 ps at SS setup (inputs) and 2.1 ps at FF hold (outputs) (missed, pending) | top-route-13 with slice-route-20 (both e0540d3 sign-off) |
| slice utilization | 53% | 52.1% at placement, 54.3% at sign-off (7,625 um2 of cells and 6,320 um2 of macros in 25,885 um2 of core) | slice-route-20 (e0540d3 sign-off) |
| slice aspect ratio and outline | 1.5:1, die at most 29,040 um2 | die 132.408 x 198.180 um (26,241 um2), core 131.328 x 197.100 um, 1.50 | slice-route-20 (e0540d3 sign-off) |
| plain channels in a slice | at most 12 um | held (floorplan check); outer logic channel 12.1 um, macro row gaps 6.05 um | slice-route-15 (4a4d54c) |
| routing layers | slice M1-M5, top M1-M7, power M8-M9 | set in the flow and held by the floorplan checks on the final databases | slice-route-20, top-route-13 (both rebuilt on e0540d3) |
| SLVT share of cells | at most 28% | 0% of 218,202 cells (the top once and four slices; scripts/vt_share.tcl on the sign-off netlists) | top-route-13 with slice-route-20 (both e0540d3 sign-off) |
| slice cells after synthesis | plan 23,000 (limit file: 46,000, size bar 1.5 x, so 69,000) | 45,341 at coalescer depth 16 with the delta queue | slice-route-20 (e0540d3 sign-off) |
| spine cells after synthesis | plan 16,000 (limit file: 32,000, size bar 1.5 x) | 21,180 | top-route-13 (e0540d3 sign-off) |
| scan shift through every chain | all pass | slice 4 of 4; top 22 of 22 with both levels (scripts/scan_shift.sh on the sign-off netlists) | slice-route-20, top-route-13 (both e0540d3 sign-off) |
| static IR drop, VDD and VDDPLL | 0.5% slice, 1.5% top | slice VDD 0.41% (63.8 mW on the workload); top VDD 1.40% and VSS 1.49% (sign-off, with the bump feed points; make-signoff-1); across the levels VDD 1.81% from bump to slice cell and VDDPLL 0.59% of 2% (scripts/ir_rails.py) | slice-route-20, top-route-13 (both e0540d3 sign-off); the top's rails by rail from make-signoff-1 (7ce1cd3 sign-off) |

The slice's cell count is about twice the plan, because every flop is a scan flop, the tracker
keeps sixteen 80-bit held updates, and the delta queue holds 14 pairs. The specification's section on
the coalescer depth gives the count by unit.

## Building

Tools the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with
read_slang; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, used for synthesis); Verilator; Icarus
Verilog (netlist and scan shift simulations); the OpenSTA `sta` command (flat timing); KLayout (GDS and layout pictures); and rumur for the protocol models (Debian package).

| command | what it does |
|---|---|
| `make -j 4 test` | the CI checks, side by side: bench and mutants at both levels, the four-state reset simulation, the slice through placement with its floorplan check and abstract, the top's synthesis, and `signoff --early` at both levels |
| `make slice-place`, `make slice-check` | slice synthesis, floorplan, power grid, scan, placement; the floorplan and scan targets |
| `make top-place`, `make top-check` | the same for the top, over the views of the slice with its clock tree (`build/slice/abstract_cts`), which they build first (`TOP_LAYOUT_VIEWS` names another folder) |
| `make slice-final`, `make top-final` | clock tree, global and detailed route, fill, and GDS at each level |
| `make signoff` | both levels from RTL to GDS, the sign-off command at each level, then the own checks (`make -k own-checks`): scan shift, flat timing, insertion delay and skew, SLVT share, IR per rail, floorplan checks on the final databases. The top is laid out to detailed route over the slice's clock-tree views while the slice routes, and each stage runs at the thread count that built the signed-off pair, whatever `THREADS` says, because the detailed router gives another layout at another count. About seven and a half hours on 15 cores, by make-signoff-1's stage times; outside CI |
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
