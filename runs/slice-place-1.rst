slice-place-1: first placement of the full slice
================================================

Commit 2703506, `make slice-place`, 4 threads, flat synthesis.

=================  ==========
cells (placed)     57,598
cell area          8,039 um2
macro area         6,320 um2
utilization        53.1%
setup WNS, SS      -204.7 ps
setup TNS, SS      -32.0 ns
hold WNS, FF       -7.1 ps
=================  ==========

The worst paths fell into four groups::

    u_coalescer.entry_valid[13] -> u_coalescer.evict_pick[34]        -204.7
    u_pipeline.s2_lba[4]       -> u_line_buffers.wb_busy_line[1]    -143
    u_pipeline.s5_lba[1]       -> u_pipeline.delta_valid[1]         -132
    u_line_buffers.wb_busy_line -> u_line_buffers.fill_line         -78

The oldest-entry pick compared every entry with every other in one cycle, the write-back guard drove
buffer state from the cycle-2 line compare, and cycle 5 chained the word select, the SEC-DED decode and
the chunk compare. These went back to the RTL (run slice-place-4 has the result). A trial of
repair_timing on this database took WNS from -205 to -38.6 ps in 3 minutes with 643 Vt swaps, so the
placement stage of the slice now ends with setup repair.
