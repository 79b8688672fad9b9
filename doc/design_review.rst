Design review
=============

The architecture of Mehsana-L2P was reviewed against its requirements before
design work began. The review worked concrete cases through the plan and
recomputed its budgets, and kept only faults that it could show with a
failing case. Each is listed below with the fix now in the design and the run
or check that covers it. Bench runs are named by their plusargs, and the
Murphi models are described in *Protocol models*. DR-14 was found later, in
the first bench runs. It and the rules added after the first review had the
same reading with the delta queue change (see the last section).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-01
     - Three updates to one cold line arrive in consecutive cycles. The first
       misses in cycle 2, but the second was looked up before that miss
       existed and becomes a second miss to the same line. The line is
       installed twice and the older update can win. Freeing a tracker entry
       at the fill, before its held updates replay, opens the same gap.
     - high
     - The tracker lookup also compares against the misses decided in the two
       cycles ahead. An entry lives until its last held update has replayed,
       and new updates to its line are held until then.
     - Pipeline model, ``+test=same_lba``
   * - DR-02
     - The tracker is nearly full and several misses to new lines arrive
       back to back, or a third line misses in a set whose ways are both
       reserved. The shortage is seen in cycle 2, after more updates have
       been accepted that have nowhere to go. A coalescer that fills while
       credits are withheld fails the same way.
     - high
     - Space in the tracker, the held buffer and the coalescer is reserved at
       acceptance, and ``upd_ready`` falls when it runs short. A miss to a
       fully reserved set waits in a tracker entry for a way.
     - Pipeline model, ``+test=full_tables``
   * - DR-03
     - Three updates in a row each add one to chunk Z. The second pair probes
       before the first pair's entry exists and allocates a second entry for
       Z. An entry that leaves in the cycle of a matching probe also loses
       that probe's delta.
     - high
     - The probe also compares against the pair being merged, and a matched
       entry cannot leave until its merge is done. An assertion holds that no
       chunk has two open entries.
     - Pipeline model, RTL assertion, ``+test=same_lba``
   * - DR-04
     - The kit's model of ``fakeram_256x64`` ORs the write data into the
       stored word. Remapping an entry from chunk 0x1 to 0x2 stores 0x3 with
       mixed check bits, so every simulation would run on a wrong memory.
     - high
     - The project's own model overwrites, reads before it writes, and gives
       an unknown output after a cycle without ``ce_in``. It is the macro's
       model at both levels. Read-before-write is a stated requirement on any
       replacement memory.
     - Every bench run on RTL and netlists, ``+test=same_lba`` (one entry
       remapped twice)
   * - DR-05
     - Nine 16.72 x 42 um macros do not fit a 110 x 165 um slice with their
       pins facing logic, and rotated macros lose their M4 pins. About 6,600
       flip-flops leave no room for the rest of the logic at 53% in that
       outline.
     - high
     - Nine upright macros in three columns of three, one column at the outer
       edge and two back to back in the middle. The slice is sized from its
       cell area, first estimated at 116 x 174 um.
     - Floorplan check script (orientation, channels), slice utilization
       script at placement
   * - DR-06
     - The DRAM controller, dedup index and refcount engine leave reset
       before the core, which also waits for PLL lock. Credits return while
       the credit counter is still in reset, and no delta can ever leave.
       A PLL reprogram in mid-traffic resets the core alone with AXI
       responses outstanding.
     - high
     - The core reset as released leaves on ``rst_out_n`` and resets the
       partners. PLL configuration writes are accepted only while
       CTRL.CORE_RESET holds the core in reset.
     - ``+test=reset_core`` (power-up with early credits),
       ``+test=pll_program``
   * - DR-07
     - ``rst_n`` pulses alone. The core's copy of the configuration returns to
       its reset value while the register file still reads enabled, and
       nothing sends it again, so ``upd_ready`` stays low. A counter read
       during a core reset waits on a handshake that cannot finish.
     - high
     - The core takes no update until its configuration-valid bit is set,
       and the register file sends the whole configuration each time the
       core leaves reset. Counters are read from ``pclk``-side copies.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_ref``,
       ``+test=reset_min``
   * - DR-08
     - A tag bit flips in a dirty way. At eviction the line is written over
       another line in DRAM with valid check bits, nothing is reported, and
       live chunks are freed later. Two 30-bit tags under SEC-DED do not fit
       64 bits.
     - medium
     - The slice hash lets slice, set and tag give back the line address,
       so tags need 28 bits and both fit one (64,57) SEC-DED word. Single
       errors are corrected, and an uncorrectable word invalidates the set
       and is logged.
     - ``+test=ecc_errors``
   * - DR-09
     - A write-back returns SLVERR and is taken as done, so the next miss
       reads a stale line. A fill with SLVERR installs random data, which
       often decodes as a corrected but wrong chunk that is then decremented.
     - medium
     - Error responses are never success. A failed fill installs nothing, a
       failed write-back keeps its buffer, and both are retried up to a
       programmed count, then logged. Updates that depended on them are
       dropped and counted.
     - Message model, ``+test=axi_errors``
   * - DR-10
     - Fill F evicts dirty line V, and an update to V right behind F misses
       before V's words are in a write-back buffer. The guard does not see V,
       the read of V can reach DRAM ahead of its write, and the fill returns
       the old line.
     - medium
     - The fill claims a write-back buffer with the victim's line address at
       its tag write, and waits for one if none is free.
     - Message model, ``+test=miss_fill``
   * - DR-11
     - With the probe in cycle 7 and the merge in cycle 8, the deltas arrive
       in the ninth cycle counting the handshake. The spare cycle that the
       stage table claimed did not exist.
     - medium
     - The end point is the merge or allocation in the coalescer. Syndrome,
       correction and delta formation share cycle 5, the probe is cycle 6 and
       the merge cycle 7, with no spare cycle.
     - RTL assertion on the bound, latency measured in the slice bench
   * - DR-12
     - With equal branches to the slice pins and the spine registers, slice
       flip-flops see the clock at about 550 ps and spine registers at about
       300 ps, a skew of 250 ps. Branching the AXI registers near the PLL
       would add about 55 ps of OCV to every AXI-to-slice path.
     - medium
     - Spine register groups branch from the centre point and are balanced to
       the slice pin latency plus the slice's internal latency. Skew is split
       50 ps in a slice and 50 ps at the top.
     - Flat insertion delay and skew script on both levels
   * - DR-13
     - Bumps of one rail 50 um apart in a mixed 50 um array end up 71 to 100
       um apart, for 2.6 to 5.2% drop against the top's 1.5%. The second
       VDDPLL bump falls over the PLL ring, which was blocked on every layer.
     - medium
     - Each rail's bumps 50 um apart in a 35 um checkerboard. The ring blocks
       signal routing only, and VDDPLL and VSS straps cross it on M8 and M9.
       The top's drop is checked at the SRAM columns.
     - ``signoff`` IR check at both levels with the bump sources, keep-out
       check script
   * - DR-14
     - Found after the review and not yet reviewed in the same way. Each
       update in flight reserves two coalescer entries (CE-3 of the pipeline
       model), so one slice needs 2 x (``UPD_LAG`` + 2) + 2 x 7 = 26 free
       entries to take one update per cycle. With entries sent only above
       HIGH_WATER (24) or by age, a 32-entry coalescer kept fewer free, and
       the workload bench run took 202 of 1,000 updates per 1,000 cycles.
     - high
     - Coalescer rule 6: the oldest entries leave while the free entries do
       not cover the reservation. A depth below 26 cannot meet the per-slice
       rate, so the accepted range of 16 to 48 is narrowed to 26 to 48, and
       the default depth is 36.
     - ``+test=workload`` (1,000 of 1,000 after the fix),
       ``+test=full_tables``

Rules added after the review
----------------------------

Three rules were added while the specification was written. They change the
architecture and have not yet had the same review:

* A coalescer merge that brings a count to the limit of the 12-bit field
  closes the entry in the same cycle, so that a chunk merged in every cycle
  cannot overflow while probes keep it from leaving. (Until the count update
  was moved into each entry for timing, the merge was split into a closed
  entry with the limit value and an open remainder.)
* Coalescer entries also leave while the free entries do not cover the
  slice's reservation. This is the fix of DR-14.
* The PLL settings are sent to the ``ref_clk`` domain again each time the APB
  or PLL control domain leaves reset, so that the PLL pins never disagree
  with PLL_CTRL and PLL_DIV.

Second review
-------------

A second reading of the plan against the requirements raised five cases,
listed below as DR-15 to DR-19. Each was turned into a case of one combined
bench run (``+test=flush_writeback,delta_order,hot_chunk,one_slice_rate,pll_retune``),
which was run on the design as it stood (commit 686f5de) and after the fixes
(commit e12ebaf, and for DR-17 the depth change after it).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-15
     - Zero-block writes to fresh LBAs of one slice, with credits withheld,
       add +1 to one chunk in every update. A single coalescer entry takes
       them all, so a 12-bit count would wrap after 2,047 updates, and a probe
       that matches the chunk in every cycle keeps the entry from leaving.
     - high
     - Already handled. A merge past the 12-bit range is split: the limit
       value goes into a closed entry that matches no probe and waits for a
       credit, and the rest stays in the one open entry, so nothing wraps.
       The run passed on the design before the review and after it. The
       coalescer now closes an entry in the cycle its count reaches the
       limit, which removed the shared adder from the merge cycle (run
       slice-route-4 found it too slow).
     - ``hot_chunk`` case of the combined run
   * - DR-16
     - LBA B is mapped to chunk X by an update that misses, and LBA A, the
       only other user of X, is remapped by a later update that hits. The
       decrement of X leaves before the increment, so the refcount engine
       sees zero while B still points at X.
     - high
     - Settled in the specification. Deltas are unordered and a running sum
       may pass through zero. A zero count is final only after a flush
       written after it has completed, because a flush sends every delta of
       the updates taken before it (DR-19). The run prints the order seen
       (decrement first) and failed on the earlier design, whose flush did
       not wait for pending fills.
     - ``delta_order`` case of the combined run
   * - DR-17
     - A warm hit to one slice in every cycle. The plan counted ten updates in
       flight against eight tracker entries and one coalescer entry per
       update, so one slice could not take one update per cycle.
     - medium
     - Fixed. The counts in the case were already right in the design:
       a tracker entry is reserved only until the decision in cycle 2, each
       update reserves two coalescer entries, and the depth covers the 26
       that a full pipeline reserves. The one-slice run still measured 997
       of 1,000 at depth 36. When another slice's leftover deltas leave in a
       burst, the spine's round-robin gives the busy slice one lane a cycle,
       its closed entries pile up, and with no spare entries the
       reservation lowers ``upd_ready`` for up to six cycles. The default
       depth became 44, at which the combined run measured 1,000. The case
       run alone then measured 997 at 44 in two slices, so the default is
       now 48, at which it measures 1,000 in all four (run bench-5).
     - ``one_slice_rate`` case of the combined run
   * - DR-18
     - ``ref_rst_n`` alone in mid-traffic, or a PLL_DIV write followed 20 ns
       later by clearing CTRL.CORE_RESET. The core can start while the old
       LOCK is still high and the new divider is still crossing into
       ``ref_clk``.
     - high
     - Fixed. The core is held in reset from each PLL write and from
       ``ref_rst_n`` until the setting is loaded in ``ref_clk``, a settle
       count of 16 reference cycles has run out and LOCK is high. The PLL
       model keeps LOCK high for up to 8 reference cycles after a change.
       On the earlier design the core ran 1.25 ns periods where 1.0 ns was
       programmed and left reset twice.
     - ``pll_retune`` case of the combined run
   * - DR-19
     - Dirty lines are lost at a planned core reset, because the only flush
       emptied the coalescer and lines reached DRAM only by eviction. The
       decrements of their old chunks had already left, and software could
       never learn when the map in DRAM was complete.
     - high
     - Fixed. A flush stops the update port, completes the updates taken,
       writes back every dirty line (which stays cached and clean), sends
       every held delta and reports completion in STATUS.FLUSH_BUSY. A
       planned core reset must follow a flush. The message model contains
       the walk write-back.
     - ``flush_writeback`` case of the combined run

Review of the delta queue
-------------------------

The reservation was moved from coalescer entries to a queue of delta pairs
ahead of the coalescer's probe, so that one slice's hit rate no longer depends
on ``COALESCE_DEPTH``, and the depth was set to 16. A first reading of the
changed architecture raised DR-20 to DR-23, whose fixes were in the plan
before the specification was written. The specification and the interface
document were then read against the requirements by a reviewer with no part
in the change, who worked the cases of credits withheld, a flush, each core
reset, a hot chunk merged in every cycle, count saturation, a burst of another
slice's leftover deltas, the 8-cycle bound, one open entry per chunk and the
queue depth against the reservation window. That reading raised DR-24 to
DR-30. Every fix went into the specification and the pipeline model before
the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-20
     - One window of stages 0 to 7 plus the lag, applied to the eight-entry
       tracker, closes the port whenever more than two updates are in flight,
       about 250 hit updates per 1,000 cycles at every depth.
     - high
     - Each table reserves only for the cycles in which its space can still
       be claimed: tracker entries and held slots until the decision, queue
       slots until cycle 6.
     - ``one_slice_rate`` at depth 16 (CI) and at depth 48
       (``make bench-depth DEPTH=48``)
   * - DR-21
     - Credits withheld, coalescer full of closed entries, queue filled by
       hits. The fill of a pending miss returns and its held updates replay,
       their pairs find neither an entry nor a queue slot, and a delta is
       lost.
     - high
     - A replay starts only when ``upd_ready`` has been low for the whole lag
       and the queue has a slot for it beyond what operations in flight hold.
     - ``held_replay``; pipeline model (queue overflow with the check
       removed)
   * - DR-22
     - At depth 16 the reset high-water mark of 24 is never passed, so
       entries leave only by age, about 31 updates per 1,000 cycles after
       reset.
     - high
     - HIGH_WATER resets to ``COALESCE_DEPTH`` - 10 and a larger write is
       stored as that value. The slice clamps it too.
     - ``reset_rate`` (registers at their reset values)
   * - DR-23
     - At depth 16 a burst of another slice's aged entries takes one lane a
       cycle, and the busy slice's pairs wait.
     - medium
     - ``dlt_urgent`` while fewer than eight entries are free, and the spine
       serves urgent slices' lanes first.
     - ``leftover_rate``
   * - DR-24
     - Credits withheld. A pair refused for want of free entries still matched
       an open entry, whose count the merging pair brought to zero. The entry
       was kept for a delta that never merged, closed later with count 0 and
       was sent as a zero delta, or held the slice busy so that no flush
       could end.
     - high
     - Rules 3 and 4 act only on admitted probes, and the compare results of
       a refused pair are discarded. An entry that closes with count 0 is
       freed without output.
     - Pipeline model (zero delta sent with the old rule, a cover of the
       sequence with the new one); RTL assertions that no zero delta leaves
       and that a refused pair changes no entry
   * - DR-25
     - One pending miss roughly halves the hit rate into its slice, and three
       close the port, because the tracker reserves an entry for every update
       until its decision.
     - medium
     - No change to the tracker's size. The specification states the rate
       with 1, 2 and 3 pending misses (545, 455 and 0 per 1,000 cycles until
       the oldest fill returns) as a limit of the eight-entry tracker. The
       rate target applies to hit streams.
     - Specification, Reservation and the update port (no bench run measures
       the rates with pending misses)
   * - DR-26
     - An entry at +2046 is brought to the limit by the merging delta while
       the probe behind it matches the same chunk. Rule 1 sent the probed
       delta into the closing entry, and rule 5 said it allocates.
     - low
     - The RTL already treats such a delta as unmatched, through the entry's
       registered one-short flag, and it allocates. Rule 5 says so.
     - RTL assertion that no count passes the limit; ``hot_chunk``
   * - DR-27
     - The COAL_HOLD bound was stated without a condition, though a delta can
       wait for a lane or a credit after it.
     - low
     - The interface states the bound as the time at which the delta is
       ready to leave.
     - Interface document, section Deltas
   * - DR-28
     - Rule 1 listed a compare of the two deltas against each other, which
       the comparator count left out.
     - low
     - Rule 1 no longer lists it, because equal chunks cancel in cycle 5.
     - Specification, Refcount coalescer
   * - DR-29
     - The COAL_CTRL table gave a fixed reset value for HIGH_WATER.
     - low
     - The table gives ``COALESCE_DEPTH`` - 10 (6 at depth 16).
     - Interface document, COAL_CTRL
   * - DR-30
     - "The oldest entry" cannot be decided exactly from a four-bit age in
       ticks.
     - low
     - The specification and interface describe the choice as made: an open
       entry within one tick of the oldest, lowest index first.
     - Specification, Refcount coalescer

The same reading found the rest to hold: the one-slice stream at depths 16 and
48, in steady state and from reset values; credits withheld with a pending
fill and its replays; a flush with and without credits; each core reset
alone; the hot chunk at the count limit; lane priority; the 8-cycle bound,
with a pair that joins the queue in cycle 7 counted as complete; one open
entry per chunk; and the queue depth of 14 pairs against the reservation
window. DR-14 is now covered by the depth-independent reservation, and the
rules added after the first review (the count limit, the closing of the
oldest entries, the resend of the PLL settings) held.

Findings from the routed design
-------------------------------

These were found on the routed layouts of slice-route-15 and top-route-10 and
changed the design or its flow.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-31
     - The coalescer needed 26 free entries for the one-slice rate, so the
       depth was 40 and the slice 56,565 cells against the 23,000 planned.
       At depth 16 a hit stream into one slice ran at about 2 updates in 7
       cycles.
     - high
     - The delta queue (DR-20 to DR-30) and a depth of 16. The slice is
       45,341 cells after synthesis.
     - ``one_slice_rate`` at depths 16 and 48
   * - DR-32
     - The fill response flags ran combinationally from the AXI register
       slice at the south pins to the north slices, -22.2 ps at the top's
       sign-off and -44.3 ps in flat timing (top-route-10).
     - high
     - The spine registers every fill and write-back response at the centre
       line beside the slice pins, one cycle more of latency.
     - ``miss_fill``, ``axi_errors``; flat timing of top-route-11 with
       slice-route-17, func setup +15.4 ps at SS
   * - DR-33
     - Skew over every core sink was 110.1 ps against 100: 87.0 ps inside each
       slice and an uneven spine tree (top-route-10 with slice-route-15).
     - high
     - The slice's SRAM pins get branches of their own, the clock gates drive
       their registers directly and early leaves are delayed (91 to 36 ps at
       global route on slice-route-15's placement). The top's spine is fed by
       twelve taps balanced to the slices' mean register arrival (estimated
       flat skew 57 ps at global route). Run clock-trials-1.
     - ``scripts/clock_tree.tcl`` on top-route-11 with slice-route-17:
       60.9 ps flat (54.6 ps inside each slice), insertion 431.5 to
       492.4 ps
   * - DR-34
     - The slice's timing view read the fill response input 22 ps better than
       flat timing, and other pins up to 62.7 ps better at SS setup and
       18.1 ps at FF hold, because the model writer sets the derates aside and
       takes one input transition and an ideal clock edge.
     - medium
     - The routed slice's views are timed again with the derates, as tables
       over the input transition, with the inner clock edge at the end of its
       range that favours neither check (largest optimism -0.3 ps at SS setup,
       -0.5 ps at FF hold on the same pair).
     - ``scripts/view_flat_compare.tcl`` on top-route-10 with rewritten
       slice-route-15 views; on top-route-11 with slice-route-17's views
       the inputs read 11.7 ps better at SS, 3.1 ps once the views took a
       0 ps clock edge (open)
   * - DR-35
     - Two pins of the routed slice were 25 ps over the 320 ps slew limit
       once extracted, because the ECO's repair reads global-route
       estimates (slice-route-16).
     - medium
     - The ECO sizes the drivers of nets over the limit less a 15% margin
       on the extracted wires before its repair.
     - slice-route-17 and slice-route-18: no pin over the limit
       (sign-off's electrical check)
   * - DR-36
     - The clock gates drive up to 32 registers each with no buffer below
       them, and at TT their registers' clock pins reached 80.3 ps against
       the 60 ps limit, 1,961 of 8,966 pins (slice-route-17).
     - high
     - The gates are ICGx8DC from the tree on (55.9 ps at worst on the same
       wires). Swapping them after routing left the ECO's router at 4,983
       markers.
     - slice-route-18: 21 pins at 70.8 ps, behind two delta-queue slot
       gates (open)
   * - DR-37
     - The SRAM clock buffers stand at the row ends beside their macros,
       3.5 um from the first M5 strap, and gave the slice's largest static
       drop, 0.52% against its 0.5% share (slice-route-17).
     - medium
     - The ECO moves them under the nearest M5 strap over their row.
     - slice-route-18: 0.41% at sign-off
   * - DR-38
     - A buffer that drives one entry macro's data pin was placed east of
       the middle macro columns, and its route round two columns left one
       spacing marker beside the tag macro through two ECO rounds
       (slice-route-17).
     - medium
     - The ECO moves a buffer that drives one macro pin alone, on a net at
       a marker beside a macro, in front of that pin.
     - The step moved ``place4083`` in an ECO of slice-route-17 that was
       stopped for other reasons; slice-route-18 had no such marker, and no
       routed result of the step exists yet
   * - DR-39
     - In ``shift`` ``rst_n`` reached both stages of the core reset
       synchronizer 10.0 ps early for their removal check at SS
       (top-route-12). The flow's stages read the functional constraints
       only, where the synchronizer runs on ``clk`` and ``rst_n`` has no hold
       relation.
     - high
     - A hold repair round in ``shift`` on the routed top, after both ECO
       rounds, with a 20 ps input margin for the flow's budget reference.
     - Sign-off of top-route-13, slack in ``shift``; flat timing
   * - DR-40
     - The router reached an ICGx8DC clock pin through M1 with a VIA12
       18.5 nm corner to corner from the pin's own V1 (V1.S.2 asks 23 nm),
       because the technology LEF gives V1 no corner rule (slice-route-19,
       seen in the top's deck inside ``u_slice2``).
     - medium
     - The slice's flow looks for router cuts that close to a cell's cut
       after its ECO rounds, blocks each and routes its net again.
     - ``flow/common/cut_spacing.tcl`` on slice-route-20 (one cut found, none
       left); sign-off drc of slice-route-20 and top-route-13
