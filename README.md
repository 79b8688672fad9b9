# Mehsana-L2P

Mehsana-L2P is the chunk-map remapper of an inline-dedup flash array controller. For every 4 KiB write
that the dedup index resolves, it swaps the LBA's map entry for the physical chunk that now holds the
data and emits a reference-count decrement for the old chunk and an increment for the new one. Four
hardened map slices, each with a two-way map cache in nine 256x64 SRAMs, sit either side of a spine that
hashes updates to the slices, merges their deltas onto a credit-based output, spills map lines to DRAM
over AXI4, and holds the APB registers and the control of an integrated PLL. The target is ASAP7 at
1.0 GHz, about 108,000 cells.

![placed top level](runs/img/top_place.png)

## Targets and results

Status: not signed off. The table below is filled from the runs in `runs/`.

| target | limit | measured | run |
|---|---|---|---|

## Building

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, and rumur for the models.

| command | what it does |
|---|---|
| `make test` | the CI checks: bench and constraints at both levels, the slice through placement, the floorplan checks |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make signoff` | every level from RTL to GDS, then the sign-off runs |

CI runs `.ci/run`, which calls `make test`.
