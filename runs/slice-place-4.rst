slice-place-4: the slice meets the placement target
===================================================

Commit ac18a8d, `make slice-abstract slice-check`, 4 threads.

.. image:: img/slice_place.png

==========================  ====================  ====================
figure                      slice-place-1         slice-place-4
==========================  ====================  ====================
cells after synthesis       not recorded          53,217
cells after placement       57,598                57,760
cell area                   8,039 um2             8,109 um2
utilization                 53.1%                 52.4%
setup WNS, SS               -204.7 ps             -3.1 ps
setup TNS, SS               -32.0 ns              -0.010 ns
hold WNS, FF (ideal clock)  -7.1 ps               +2.4 ps
==========================  ====================  ====================

What changed. The coalescer's oldest pick compares ages with a registered minimum, cycle 5 compares the
new chunk with the raw old chunk and fixes up with the syndrome formed in cycle 4, the tracker registers
its line compare against the write-back buffers, and the placement stage ends with repair_timing
-setup. The remaining worst paths are a few picoseconds short::

    u_pipeline/s2_lba[4]                 -> u_line_buffers/wb_state[3]       -3.1
    u_coalescer/merge_match[0][65]       -> u_coalescer/entry_valid[7]       -2.7
    u_coalescer/g_entry[30].count_q[9]   -> u_coalescer/g_entry[18].count_q  -2.1

Stage times: synthesis 117 s, floorplan 10 s, power grid 46 s, scan swap 12 s, global placement
349 s, stitch 9 s, repair and detailed placement 64 s.

The floorplan check (scripts/check_slice_floorplan.tcl) passed every item: 52.4% utilization against
53 +/- 2, aspect 1.50, nine macros R0 or MY, channels at most 12 um, pins on the east edge in its south
half, no signal above M5, four complete chains, every supply pin connected.

Noted and left for the clock-tree and routing runs. The placer leaves the 24 um strip between the west
macro column and the middle pair without cells, so those two columns' pins face each other across it
and their nets run east to the logic. Hold is judged here with ideal clocks only.
