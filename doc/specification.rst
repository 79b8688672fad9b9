Mehsana-L2P specification
=========================

Mehsana-L2P is the chunk-map remapper of the inline-dedup flash array
controller. When the dedup index has resolved a 4 KiB write, it sends us the
LBA and the chunk that now holds the data. We swap the LBA's map entry for the
new chunk ID and report a reference-count decrement for the old chunk and an
increment for the new one. The block runs at 1.0 GHz in ASAP7 and takes one
update per cycle as long as updates hit in the map cache, which is the rate
that journal replay at mount needs.

The map is in DRAM and is cached in four identical slices, each owning a
quarter of the LBA space by hash. A spine between the slices dispatches
updates, merges the slices' deltas onto the output, arbitrates their DRAM
traffic onto one AXI4 master, and holds the APB registers and the control of
the PLL that makes the core clock. Ports, registers, formats and the outcome
of every request are specified in *Mehsana-L2P interface*, and this document
does not repeat them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Cells (synthesis)
     - SRAMs
   * - Slice (hardened)
     - ``l2p_slice``
     - ``u_slice0`` NW, ``u_slice1`` SW, ``u_slice2`` NE, ``u_slice3`` SE
     - 23,000 each
     - 45,341 each
     - 9 each (``fakeram_256x64``)
   * - Top
     - ``mehsana_l2p`` (spine and PLL)
     - 1
     - 16,000
     - 19,400
     - none
   * - PLL (black box)
     - ``clk_pll``
     - ``u_pll``
     - none
     - none
     - none

The slice count is from the synthesis of the RTL with the delta queue and a
coalescer of 16 entries, and the spine's from run top-place. The counts leave
out the SRAMs. Both are far above the plan's estimates, mostly because of
storage and compare logic that the estimates undercounted:

* Every flip-flop is mapped so that it has a scan equivalent and is swapped
  for it before placement. The slice has 8,966 flip-flops against the 6,600
  of the estimate, and the spine 4,183.
* The tracker's buffer of sixteen held updates keeps an LBA and a chunk ID per
  slot, and the tracker is the largest unit.
* The coalescer probes both deltas against every open entry in one cycle,
  which takes 2 x ``COALESCE_DEPTH`` + 4 comparators of 36 bits with their
  entry registers.
* In the spine of run top-place, the update input, the AXI4 channels and each
  slice's delta lanes entered through skid buffers of two registers each.
  The update input and the AXI4 channels have since been reduced to single
  registers at the pins, and the delta lanes keep their skid buffers.

The slice's cells and area after synthesis, by unit, are these. Synthesis
merges the reservation into the slice's own level. The last column is the
synthesis at a coalescer depth of 40 without the queue.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
     - Flip-flops
     - Cells at depth 40 (slice-route-15)
   * - Map cache (nine SRAMs of 688.0 um\ :sup:`2` each not included)
     - 7,835
     - 1,082.2
     - 1,555
     - 7,836
   * - RMW pipeline
     - 6,905
     - 898.1
     - 1,163
     - 6,819
   * - Ordering tracker
     - 11,429
     - 1,607.1
     - 2,125
     - 11,149
   * - Delta queue
     - 3,507
     - 556.2
     - 1,122
     - none
   * - Refcount coalescer
     - 10,299
     - 1,361.5
     - 1,298
     - 25,312
   * - Line buffers
     - 4,193
     - 661.3
     - 1,550
     - 4,221
   * - Error log
     - 1,090
     - 130.6
     - 143
     - 1,090
   * - Reservation, flush sequence and the slice's own registers
     - 83
     - 9.9
     - 10
     - 138
   * - Slice
     - 45,341
     - 6,306.9
     - 8,966
     - 56,565

The sign-off configurations are named after the two modules, and the modes
are ``func`` and ``shift``.

Data flow
---------

An update enters at the north edge and is registered by the spine's dispatch,
which checks the opcode and the line address against MAP_LINES, hashes the
line address to a slice and carries the update over two register stages to
that slice. The slice looks up the line in its map cache. On a hit it writes
the new entry and gets the old one back from the same SRAM access, forms the
two deltas and merges them into its refcount coalescer. A pair of deltas that
finds no room there waits in the slice's delta queue. The coalescer sends
deltas to the spine when they have waited long enough or when it runs short
of room, and the spine merges the four slices' deltas onto the two lanes of
the delta output at the north edge.

On a miss the slice's ordering tracker holds the update and any later ones
to the same line, and a fill is requested. The spine's spill arbiter turns
fills into AXI4 reads and write-backs into AXI4 writes, and routes each
response back by its ID. When the fill data arrives the line is installed,
the victim line goes to a write-back buffer if it was dirty, and the held
updates replay in order.

The slice is chosen by LBA[3:2] XOR a two-bit fold of LBA[39:4], so that
consecutive lines go to different slices. Inside a slice the set is
LBA[11:4] and the tag LBA[39:12]. Because the slice index, set and tag
together give back the full line address, a tag needs only 28 bits and the
two tags of a set fit one SEC-DED word.

Slice
-----

A slice has six units, each in its own files: the map cache, the
read-modify-write (RMW) pipeline, the ordering tracker, the delta queue, the
refcount coalescer and the line buffers. Every slice port is registered, and no
combinational path runs from an input port to an output port.

Map cache
~~~~~~~~~

The map cache has 256 sets of two ways, and each way of a set holds one map
line. One tag macro holds the tag word of each set, with both ways' tags under
one code. Eight entry macros hold the entries. Entry macro ``4*way + offset``
holds entry ``offset`` of every line of that way, so a hit touches exactly one
entry macro and a fill touches the four macros of one way in the same cycle.
Valid, dirty and LRU state (256 sets x 5 bits) is kept in flip-flops, so a
hit never writes the tag macro. A state write is registered first and reaches
the 1,280 flops one cycle later, so that the set decode and its fanout start
from flops. A read of the same set in that cycle takes the registered write's
bits through a bypass, so the pipeline sees the same state as with a direct
write. The read is equally kept off the set address: the set to be read in
cycle 2 is decoded in cycle 1 into a registered one-hot select, and the read is
an AND-OR of the state flops.

Every macro is reached through ``map_sram``. The map write is one access that
writes the new word and returns the word it overwrote (read-before-write), so
back-to-back updates to one entry see each other in the macro and need no
bypass. The kit's simulation model of ``fakeram_256x64`` ORs the write data
into the stored word, so we use our own model (plain overwrite,
read-before-write, unknown output after a cycle without ``ce_in``) at both
levels.

Hit pipeline
~~~~~~~~~~~~

Cycle 0 is the handshake at the slice's update port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Update registered. Set, offset and tag split. New entry encoded.
       Tracker lookup starts.
   * - 1
     - Tag macro read. Tracker match registered.
   * - 2
     - Tag word corrected and compared for both ways. Hit, miss or hold
       decided. LRU and dirty state updated.
   * - 3
     - Map write. The entry macro is written and returns the old word.
   * - 4
     - Old word registered at the macro output.
   * - 5
     - Syndrome, correction and the delta pair. Equal chunks cancel.
   * - 6
     - Coalescer probe of the queue head, or of the new pair when the queue
       is empty, and its admission.
   * - 7
     - Deltas merged or allocated, or the new pair waiting in the delta
       queue.

A hit is complete in cycle 7, the eighth cycle counting the handshake, when
its deltas are merged, allocated or queued. This is the end point that the
architecture sets for the bound of 8 cycles. The bound is met with no spare
cycle, so no stage can be added behind the map write. Assertions in the slice
check it.

The forwarding paths are few because the macro orders same-entry accesses by
itself. They are the tag and state bypass from fill operations to the
operations behind them, the in-flight miss bypass into the tracker, and the
merge-stage bypass in the coalescer.

Fills and write-backs
~~~~~~~~~~~~~~~~~~~~~

A miss allocates a tracker entry and reserves a way of its set, chosen by LRU
among the ways that are not already reserved. Once a fill buffer is free the
fill is requested with the line address and the buffer number. The slice has
two fill buffers and two write-back buffers, each 256 bits wide.

When the data arrives, the fill runs through the same pipeline as an update
and takes two slots, a tag read and a tag write. The tag write puts the new
tag into its way and the other way's current tag into the same word, so the
other tag is never stale. If the victim is dirty the fill claims a write-back
buffer with the victim's line address at its tag write, and it waits for a
free one if both are busy. In its map-write cycle the fill writes the four
entries of the victim way and receives the victim's four words, one access
per macro. Operations ahead of the fill finish on the old line before the
victim is read, and operations behind it see the new tag.

The write-back buffer then issues the write and stays busy until the write is
acknowledged. A miss to a line that is still in a write-back buffer waits for
that acknowledgement before its fill is requested, because AXI4 does not
order a read behind a write. Claiming the buffer at the tag write, and not
at the map write, closes the window in which an update right behind the fill
could miss on the victim before its write-back is visible.

The flush walk (see Flush below) writes back dirty lines through the same
buffers and the same path from the entry macros, but the line stays cached.

A fill or a replay needs a free pipeline slot, but the slice must take every
push that its ``upd_ready`` has allowed. When a fill or replay is waiting, the
slice therefore lowers ``upd_ready``, and the fill or replay takes the first
cycle after the lag window in which nothing is pushed. A replay also needs a
free slot in the delta queue (see Reservation and the update port).

Ordering tracker
~~~~~~~~~~~~~~~~

The tracker has eight pending-miss entries keyed by line address and a buffer
of sixteen held updates. Its rules are these:

#. An update to a line with a pending miss is held in arrival order and
   replayed after the fill. The update that missed is the first one held.
   Every other update, hit or miss, passes.
#. The lookup compares against the valid entries and also against the misses
   decided in the two cycles ahead of it. An update accepted one or two cycles
   behind a miss to its line is therefore held, not turned into a second miss.
#. An entry stays allocated until its last held update has replayed, and new
   updates to its line are held until then.
#. A miss to a set whose two ways are both reserved takes an entry that waits
   for a way, and holds its followers like any other entry.
#. Held updates of one line replay in arrival order. Replays of different
   lines may interleave in any order.

Rule 2 and rule 3 close the two ways in which one line could be filled twice
and an older update could overwrite a newer one.

Delta queue
~~~~~~~~~~~

The delta queue sits between delta formation in cycle 5 and the coalescer's
probe in cycle 6. It holds the delta pairs that the coalescer could not take
yet, one pair per update, in the order in which cycle 5 formed them. It has
``QUEUE_DEPTH`` = 14 slots, derived under Reservation and the update port.
A slot holds the two chunk IDs and their valid bits, 74 bits, because a
decrement always counts -1 and an increment +1. While the queue is empty it
is bypassed and adds no cycle. The pair to be probed is registered at the end
of cycle 5, either the next head or the new pair, so the comparators start
from a register. Its rules are these:

#. In cycle 6 the coalescer probes one pair. It is the head of the queue
   when the queue holds a pair, and otherwise the pair formed in cycle 5.
#. The pair formed in cycle 5 joins the tail at the end of cycle 6, unless it
   was the pair probed and was admitted. While the queue holds pairs, every
   new pair therefore goes behind them. A pair without a valid delta (equal
   chunks, or an UNMAP of an unmapped entry) never joins.
#. The coalescer admits a pair whole or not at all, and decides it in the
   probe cycle (see Refcount coalescer). An admitted head leaves the queue at
   the end of that cycle and merges in the next one. A head that is not
   admitted stays at the head and is probed again in the next cycle.
#. While the coalescer admits its head, the queue drains by one pair in
   every cycle in which cycle 5 brings no new pair. In a cycle that brings
   one, the new pair takes the place of the one that left.

Because admission is decided in the probe cycle, an admitted pair cannot fail
in its merge cycle, so a head leaves the queue only when its merge is
certain. A refused pair leaves no trace. Its compare results are discarded,
the merge stage sees neither its matches nor its deltas, and it keeps no
coalescer entry, because rules 3 and 4 of the coalescer count admitted probes
only. Nothing is probed behind a refused head. The pair probed in the head's
merge cycle sees the head through the merge-stage comparison, as any pair
right behind another one does. A waiting pair has allocated nothing, so the
queue cannot give a chunk a second open entry. The counts would come out
right in any order (the pipeline model also passes when a new pair overtakes
the queue), but the queue keeps the order, because that bounds the wait of
every pair and needs only one read port.

Refcount coalescer
~~~~~~~~~~~~~~~~~~

The coalescer has ``COALESCE_DEPTH`` entries, 16. The value is set once, in
the package ``l2p_pkg``, and it is the default of the ``l2p_slice`` parameter
of the same name. The top's register file takes the same package value,
because the slice is hardened on its own and the top's synthesis sees it as a
black box, to which no parameter can be passed. Each entry holds a chunk ID,
a 12-bit signed count and an age, and is free, open or closed. An open entry
takes the deltas of its chunk. A closed entry waits for a lane and matches no
probe. Coalescer entries are never reserved. A pair that finds no room waits
in the delta queue instead. The rules of the probe and the merge are these:

#. In cycle 6 both deltas of the probed pair are compared against every open
   entry and against the pair being merged in that cycle. In cycle 7 each
   delta of an admitted pair is merged into its match or allocates a free
   entry. A pair never carries two deltas of one chunk, because equal chunks
   cancel in cycle 5, so its two deltas are not compared with each other (an
   assertion checks that they differ).
#. The pair is admitted in cycle 6 when the free entries, less the entries
   that the merging pair allocates in that cycle, are at least as many as its
   valid deltas. The test ignores the compare results, so it is settled from
   registers at the start of the cycle and stays off the compare path. A pair
   whose deltas would all merge can therefore wait while fewer than two
   entries are free, which does not happen while the slice's lanes keep up.
#. An entry matched by an admitted probe cannot leave until that merge is
   done, so no chunk ever has two open entries. An assertion checks this. The
   compare results of a refused probe are discarded, and an assertion checks
   that the merge stage is empty in the cycle after a refusal.
#. A count that merges to zero frees its entry without output, unless the
   admitted probe of the same cycle matched the entry. The entry then stays
   for the probed delta. An entry that closes with a count of zero is freed
   without output, so no delta with a count of zero ever leaves, which an
   assertion checks at the lanes.
#. Every delta is +1 or -1, because a pair holds the decrement of the old
   chunk and the increment of the new one, so a merge moves a count by one. A
   merge that brings a count to the limit of the field (+2047 or -2048)
   closes the entry in the same cycle, and the next delta of that chunk
   allocates a new entry. This holds for a delta probed in that same cycle
   too. The entry's registered flag for one short of the limit, with the sign
   of the merging delta, closes the entry, so the probe does not match it,
   and the probed delta counts as unmatched and allocates. The admission has
   already counted that allocation, because it counts every valid delta. No
   count passes the limit, which an assertion checks.

Closed entries are sent on the slice's two lanes, up to two per cycle, and
are free in the next cycle. An open entry closes in any of these cases:

* its count reaches the limit of the field (rule 5),
* more than *L* = min(HIGH_WATER, ``COALESCE_DEPTH`` - 10) entries are open
  after the closes and allocations of a cycle, and it is the chosen entry, or
  the second chosen one with more than *L* + 1 open. It then closes in the
  next cycle. The choice is made among the open entries whose age is within
  one tick of the oldest open entry's age, the lowest-numbered first and the
  highest-numbered second. The oldest age is registered a cycle before the
  choice. In the cycle after an age tick every age has moved on by one tick
  while the registered one has not, so the choice is then made among the
  entries within two ticks of the oldest, and in a cycle after every such
  entry has been chosen, among all open entries. Which open entry closes is
  therefore not fixed by age,
* its age passes COAL_HOLD (0 sends it at once). The age is counted in ticks
  of about COAL_HOLD / 8 cycles, so four bits suffice, and an entry closes
  after more than COAL_HOLD and at most COAL_HOLD + ceil(COAL_HOLD / 8) + 7
  cycles. It then leaves as credits and the lanes allow, after the deltas of
  an urgent slice,
* a flush is in progress.

The count of open entries is registered, so the second case holds the open
entries at *L* plus the two allocated in the cycle of the choice. A chosen
entry closes in the next cycle, is sent in the one after, and is free for the
admission in the third. At one update per cycle with two new chunks in every
pair, each cycle therefore starts with *L* + 2 open and 2 closed entries, and
the merging pair allocates two more, so the probed pair finds
``COALESCE_DEPTH`` - *L* - 6 entries for its two deltas (see the table under
Coalescer depth). A limit of ``COALESCE_DEPTH`` - 8 would leave exactly two.
The limit of ``COALESCE_DEPTH`` - 10 leaves two to spare, one cycle of
allocations.

HIGH_WATER is in COAL_CTRL, and it follows the depth. Its reset value is
``COALESCE_DEPTH`` - 10 (6 at depth 16), and a write above that value is
stored as ``COALESCE_DEPTH`` - 10, so the register reads the value in use. The
slice clamps ``cfg_high_water`` to the same value, because it is hardened on
its own. The earlier reset value of 24 would never be passed at depth 16, and
entries would then leave only by age.

There are 2 x ``COALESCE_DEPTH`` + 4 comparators of 36 bits (36 at depth
16), and they get all of cycle 6.

A slice asks the spine for lane priority with ``dlt_urgent``. It is a
register, 1 in the cycle after one that began with fewer than eight free
entries (neither open nor closed). The spine serves the lanes of urgent
slices first, and uses the round-robin among them. A slice that takes one
update per cycle, with most of its deltas allocating, keeps about six entries
free, so it is urgent for as long as its stream lasts, and its closed entries
leave at two per cycle. Without the flag, another slice's leftover deltas
would take one lane in every cycle of the round-robin, and the busy slice's
pairs would start to wait. A slice that has stopped taking updates holds at
most ``COALESCE_DEPTH`` - 10 open entries once its last choices have closed,
so it is urgent only until the few closed entries that it still holds have
left. Its leftover deltas wait while another slice is urgent, which delays
them but changes no count.

Reservation and the update port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice cannot stall its pipeline, because the hit bound has no spare
cycle. Space that an accepted update may claim is therefore reserved when the
update is accepted, in each table for the cycles in which the claim can still
come. An update claims a tracker entry or a held slot when its hit, miss or
hold decision takes effect with the map write in cycle 3, and a queue slot if
its pair is not admitted in cycle 6. Coalescer entries are not reserved, so
the rate does not depend on the depth.

``upd_ready`` is a register. When it is high in cycle *r*, the slice accepts a
push in each of cycles *r* + 1 to *r* + ``UPD_LAG`` on top of all that it has
accepted, with ``UPD_LAG`` = 4. The lag covers the spine's registers between
the slice's ``upd_ready`` and its ``upd_valid``. The dispatch holds an update
in its port register until its slice allows a push, so a slice that is short
of space stops the update port. In cycle *c* the slice raises ``upd_ready``
for cycle *c* + 1 only if each table below has room for what operations in
flight hold plus ``UPD_LAG`` + 2 = 6 arrivals. The arrivals are the slot of
cycle *c* and the pushes of cycles *c* + 1 to *c* + 5, which the new value and
the values before it can still allow. It also keeps ``upd_ready`` low while
``cfg_valid`` is low, while a fill or a replay waits for a slot, and during a
flush.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 36 16

   * - Table
     - Size
     - Free space used in cycle *c*
     - Held by operations in flight
     - Hit stream at one per cycle
   * - Tracker entries
     - 8
     - Entries free at the end of cycle *c* - 1
     - Port updates in cycles 1 and 2, a port update in cycle 3 whose tag
       compare missed, and an allocation made in cycle *c* - 1
     - 2 + 6 = 8
   * - Held slots
     - 16
     - Slots in use, counted two cycles late
     - Port updates in cycles 1 to 3, and an append made in cycle *c* - 1
     - 3 + 6 = 9
   * - Queue slots
     - 14
     - Pairs in the queue at the start of cycle *c*
     - Updates and replays in cycles 1 to 3, hits in cycles 4 and 5, and the
       pair in cycle 6 if it has a valid delta
     - 6 + 6 = 12

Each count sees freed space late and claimed space early, so it errs on the
safe side. The queue count is exact, because it gates the rate.

The tracker row is as conservative as the others, because every update may
miss until its compare shows otherwise. A hit stream holds 2 + 6 = 8 entries
in it, the whole tracker, so one update per cycle is the rate of a hit stream
into a slice with no pending miss. A pending miss slows the hits that pass
it. With the spine's three registers between ``upd_ready`` and the push, a
stream of hits into one slice is taken at 545 updates per 1,000 cycles (6 of
every 11 cycles) while one miss is pending there, and at 455 (5 of 11) while
two are. With three or more the port stays closed until the oldest miss has
filled and its held updates have replayed, and the third miss also waits for
one of the two fill buffers, so this can take two DRAM round trips. The
dispatch holds an update for the slow slice in its port register, so the
other slices wait as well. This is a limitation of the eight-entry tracker,
which we keep. The bench's hit-rate runs have no pending miss.

The queue depth follows from the last row. Cycles 1 to 6 hold up to six pairs
and six more can arrive, so a slice takes one update per cycle only while the
queue holds at most ``QUEUE_DEPTH`` - 12 pairs. At one update per cycle a
waiting pair leaves the queue only in a cycle without a new pair, so waiting
pairs stay. With 14 slots the slice keeps its full rate with two pairs
waiting, and a third closes the port until the queue is back to two. Each
slot costs 74 flip-flops, 1,036 for the queue, and with its probe register
and pointers the queue has 1,122.

A replay needs a queue slot that is not already promised to the port. The
slice therefore starts a replay in cycle *c* only when both hold:

#. ``upd_ready`` is low in cycles *c* - ``UPD_LAG`` to *c*, so no push can
   arrive in cycle *c* or later under a value already sent. This is the slot
   condition of fills, which start on the same test.
#. In cycle *c* - 1, the pairs in the queue, the pairs held by operations in
   cycles 1 to 6 (counted as in the table), the operation that entered cycle 0
   and the replay itself come to at most 14. This test is registered.

A waiting replay keeps ``upd_ready`` low, so the first condition holds
``UPD_LAG`` cycles after the replay is ready. Back-to-back replays pass the
second while the queue holds at most six pairs. We chose this rule over a
queue slot kept for every held update. Sixteen held updates would need 16
more slots (1,184 flip-flops), or would close the port whenever more than two
updates are held. A replay waits for the queue only while seven or more pairs
wait there, which takes a stall of the lanes, and the replay would then wait
for the lanes in any case.

During a flush the slice keeps ``upd_ready`` low from the second cycle after
``cfg_flush`` until the flush has ended, so every slot is free for the walk.

Coalescer depth
~~~~~~~~~~~~~~~

The requirements accept a depth of 16 to 48 and plan a slice of 23,000
cells. At depth 40 the coalescer was 45% of the slice's 56,565 cells after
synthesis (slice-route-15), and it decided whether the slice could be routed.
At depth 48 it held 48% of the cells and the detailed router stopped with
26,266 violations, most of them over the coalescer (slice-route-10). A global
route of the placed slice with about the room that the detailed router finds
(layer adjustments of 0.5 on M2, 0.4 on M3, 0.25 on M4 and 0.15 on M5, no
repair) gave these overflows for the same flow and floorplan
(slice-route-12):

=====  =======================  ===========================
depth  cells after synthesis    overflowing gcells
=====  =======================  ===========================
48     60,618                   23,631
40     55,879                   8,952
36     53,561                   4,391
32     51,374                   2,984
=====  =======================  ===========================

The depth is therefore 16, the value of the accepted range nearest the
planned size. With the delta queue the slice comes to 45,341 cells after
synthesis, of which the coalescer has 10,299 and the queue 3,507 (see the
table at the start of this document). The coalescer holds 23% of the slice's
cells, against 45% at depth 40.

The one-slice rate is the same at every depth, because the reservation holds
no coalescer entry and the closing rule leaves the same number of entries free
or closed at any depth. Take a warm hit stream into one slice at one update
per cycle, with credits always available, where every pair brings two chunks
that no entry holds, which is the worst case. At depth 16 with the reset
HIGH_WATER of 6, every cycle in the steady state looks the same:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - At the start of the cycle
     - Entries
   * - Open (6 after the closes, and 2 allocated in the previous cycle)
     - 8
   * - Closed, sent in this cycle
     - 2
   * - Free
     - 6
   * - Allocated by the merging pair in this cycle
     - 2
   * - Free for the admission of the probed pair, which needs 2
     - 4

In the cycle the two oldest open entries close, the two closed ones leave,
and the merging pair allocates two, so the next cycle starts the same. The
probed pair is always admitted, the queue stays empty and the port's
reservation stays at 12 of 14, so ``upd_ready`` stays high and the slice
takes 1,000 updates per 1,000 cycles. At depth 48 with the reset HIGH_WATER
of 38 the open row reads 40 and every other row is the same. Deltas that
merge into open entries only add to the free entries. A stream that merges
none sends exactly two deltas per cycle, which is the most the delta port
carries, so a lost lane cycle in such a stream cannot be made up. The
streams of the bench merge part of their deltas (the rate condition of the
interface), and the two spare queue slots and the two spare entries absorb
short losses.

With the credits withheld the lanes stop, and no entry becomes free. Within
two cycles the free entries run out, and every pair from then on joins the
queue. The coalescer then holds at most L + 2 open entries (eight at depth 16) and the rest
closed. ``upd_ready`` falls once three pairs wait, and the updates that were
already in flight or promised bring at most eleven more, so the queue fills to
at most its 14 slots. No pair is lost and the pipeline never stops. Replays
wait under the second replay condition, and a flush started in this state
completes after the credits return. When they return, two closed entries
leave per cycle, the queue drains one pair per cycle, and the port opens
again once the queue is down to eight pairs with the pipeline empty, about
seven cycles later. By the time the first new pairs reach cycle 6 the queue has
drained, and the stream runs at full rate again.

Flush
~~~~~

A flush reaches the slice as a one-cycle ``cfg_flush``. The spine sends it
only after its update port has stopped and its dispatch holds no update, so
no push follows it. The slice then goes through three phases:

#. Drain. The updates already taken complete, with their fills and replays.
   The phase ends when the pipeline is empty and the tracker holds no entry
   and no held update.
#. Walk. The pipeline runs one walk operation for each way of each set, way 0
   before way 1, 512 in all. Each dirty line is written back and stays cached.
#. Send. Once the last walk operation has left the pipeline, the slice waits
   until every write-back buffer is free, the delta queue is empty and the
   coalescer is empty with nothing at its outputs. The flush then ends.

A walk operation takes a free slot like a fill's tag read. It reads the tag
word in cycle 0 and corrects it in cycle 2. In cycle 3, if its way is valid
and dirty, it claims a write-back buffer with the line address built from the
way's tag, the set and the slice, clears the dirty bit, and reads the four
entry macros of the way without writing them. The words reach the buffer in
cycle 5 like a victim's and are written as stored, without correction. The
line stays valid and keeps its LRU bit. A clean or invalid way costs a slot
and nothing else.

The walk claims in cycle 3, one cycle later than a fill's tag write, so a
claim can still be on its way when the next operation starts. A walk
operation therefore starts only when no other walk operation is in cycles 1
to 3 and a buffer is free, or when one is and both buffers are free. Two
claims can then wait for their words at the same time, so the pipeline
carries the buffer number from each claim to its victim. With clean lines the
walk starts two operations every four cycles and takes about 1,000 cycles.
With dirty lines it is paced by the write responses.

No miss is pending during the walk, because the drain has finished them. A
write-back of an earlier eviction may still hold a buffer, and the walk uses
the other one. A walked line is never in a write-back buffer already, because
a miss on a line waits for its write-back to be acknowledged before the line
is filled again. So at most one write per line is outstanding, as before.

A walk write-back is retried and can fail for good like a victim's. Because
the line is still cached, a final failure also invalidates its way. The
buffer keeps the set and way and stays busy until the pipeline has cleared
the way's valid and dirty bits, which it does in a cycle in which no other
operation writes the way state. A later update then misses and reads the
DRAM image, which is the line's content after the failure. An uncorrectable
tag word is handled as on a lookup, so both ways are invalidated and their
dirty lines are dropped and counted. A corrected tag word is used but not
counted, because CORRECTED counts tag reads by lookups, replays and fills,
and the walk is none of these.

The coalescer closes every entry while the flush lasts, including the entries
that replays create during the drain, so every held delta leaves as credits
allow, and the pairs in the delta queue follow as entries come free.
``upd_ready`` stays low for the whole flush, and ``sts_idle`` is 0 from the
second cycle after ``cfg_flush`` until the flush has ended. A ``cfg_flush``
during a flush is ignored, and a core reset ends the flush. Assertions in the
slice check that no push arrives during a flush, that ``upd_ready`` and
``sts_idle`` stay low while it lasts, that the walk starts only after the
drain, and that each walk claim loads its own buffer. The message model (see
Model checking) contains the flush, with the write-back of a line that stays
cached and the invalidation after its last failed retry.

Errors in a slice
~~~~~~~~~~~~~~~~~

A tag word with a single error is corrected before the compare result is
used. An uncorrectable tag word invalidates both ways of its set, drops their
dirty lines (counted) and is logged with the set. An old entry with an
uncorrectable error gives no decrement and is logged with its LBA. A fill or
write-back error response is never taken as success. A failed fill installs
nothing and a failed write-back keeps its buffer. Both are retried up to the
programmed count, then logged with the line address, and the updates that
waited for a failed fill are dropped, counted and logged.

A write-back that fails for the last time frees its buffer, because a buffer
kept for good would leave the next miss to that line waiting for an
acknowledgement that never comes. The line's newest contents are lost, and
the line counts once as dropped. Updates waiting for a fill of that line are
dropped as after a failed fill. From then on the DRAM image is the line's
content, and a later update to the line starts a new fill that reads it. The
outcomes and counters are listed in *Mehsana-L2P interface*, section Errors.

Slice ports
~~~~~~~~~~~

The slice's ports are below. The budget is the input or output delay
outside the slice, in ns of the 1.0 ns period, derived under Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - in 0.35
     - Synchronous reset from the spine, registered once in the slice
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 80
     - in 0.35
     - Push of one update (cycle 0), opcode MAP or UNMAP only
   * - ``upd_ready``
     - out
     - 1
     - out 0.35
     - Registered permission for ``UPD_LAG`` more pushes
   * - ``dlt_valid``, ``dlt_data``
     - out
     - 2, 96
     - out 0.35
     - Two delta lanes, lane 0 in bits 47:0
   * - ``dlt_ready``
     - in
     - 2
     - in 0.35
     - A lane transfers when valid and ready
   * - ``dlt_urgent``
     - out
     - 1
     - out 0.35
     - Registered. Fewer than eight coalescer entries are free (neither open
       nor closed), so the spine serves this slice's lanes first
   * - ``fill_req_valid``, ``fill_req_line``, ``fill_req_buffer``
     - out
     - 1, 38, 1
     - out 0.35
     - Read one line into a fill buffer
   * - ``fill_req_ready``
     - in
     - 1
     - in 0.35
     -
   * - ``fill_rsp_valid``, ``fill_rsp_buffer``, ``fill_rsp_data``,
       ``fill_rsp_error``
     - in
     - 1, 1, 256, 1
     - in 0.35
     - Fill data or error for one buffer, always accepted
   * - ``wb_req_valid``, ``wb_req_line``, ``wb_req_buffer``, ``wb_req_data``
     - out
     - 1, 38, 1, 256
     - out 0.35
     - Write one line from a write-back buffer
   * - ``wb_req_ready``
     - in
     - 1
     - in 0.35
     -
   * - ``wb_rsp_valid``, ``wb_rsp_buffer``, ``wb_rsp_error``
     - in
     - 1, 1, 1
     - in 0.35
     - Write acknowledgement or error, always accepted
   * - ``cfg_valid``, ``cfg_hold_cycles``, ``cfg_high_water``,
       ``cfg_retry_limit``, ``cfg_flush``, ``cfg_inject``
     - in
     - 1, 16, 6, 4, 1, 3
     - in 0.35
     - Configuration and one-cycle commands from the spine.
       ``cfg_high_water`` is used clamped to ``COALESCE_DEPTH`` - 10
   * - ``sts_event``, ``sts_log_valid``, ``sts_log_code``,
       ``sts_log_address``, ``sts_idle``
     - out
     - 8, 1, 3, 40, 1
     - out 0.35
     - Counter events, error records and the idle flag, which is 0 during a
       flush
   * - ``test_mode``
     - in
     - 1
     - constant
     - Forces the clock gates on, 0 by case analysis in ``func``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - 3.5 ns
     - Four scan chains, used in ``shift`` only

The slice accepts ``upd_valid`` only while ``cfg_valid`` is high, which the
spine guarantees through ``upd_ready``.

Spine
-----

The spine holds these units:

* **Dispatch** (north). The ``upd_*`` input register with the hash to a
  slice in front of it, the opcode and range check behind it, and two
  register stages to the slices.
* **Delta merge** (north). Round-robin over the four slices' delta outputs
  onto the two lanes, with the credit counter of the ``dlt_*`` output. It
  fills both lanes whenever two deltas are waiting and two credits are
  available, and it uses lane 1 only together with lane 0. Lanes of a slice
  that raises ``dlt_urgent`` are taken before all others, so that a slice
  running at one update per cycle keeps both lanes while another slice sends
  its leftover deltas (see Refcount coalescer). Those deltas wait, which
  delays them but changes no count.
* **Spill arbiter** (centre). Round-robin over the slices' fill requests (AR)
  and write-backs (AW and W), single-beat 256-bit transfers, with responses
  routed back by ID. The granted request is registered here, next to the
  slices, before it goes south to the pin registers, and every response is
  registered here again on its way from the pin registers to the slices.
* **AXI4 pipeline** (south). Register slices at the ``m_axi_*`` pins, split
  around the PLL keep-out with the write channels on its west side and the
  read channels on its east side.
* **Register file** (``pclk``). The registers of the interface, the error log,
  the interrupt, and ``pclk``-side copies of the counters.
* **PLL control** (``ref_clk``). Registers that drive the PLL's configuration
  pins, loaded from the register file by a handshake, and the settle count
  that holds the core in reset after each load (see PLL).
* **Reset and clock control**. A reset synchronizer per domain, lock
  synchronizers into ``clk`` and ``pclk``, the core reset logic and the test
  forcing of the PLL bypass.

Configuration crosses from ``pclk`` to ``clk`` by a request and acknowledge
handshake. The whole configuration is sent again each time the core leaves
reset, and the core accepts no update until its configuration-valid bit is
set. Counters are copied into ``pclk`` registers continuously, so an APB
access never waits for another clock domain. PLL configuration writes are
accepted only while the core is held in reset by CTRL.CORE_RESET, and the
PLL settings are sent to ``ref_clk`` again each time the APB domain or the PLL
control domain leaves reset.

STATUS.IDLE is registered in ``clk`` from the four slices' ``sts_idle`` and the
idle flags of the dispatch and the delta merge, and synchronized into
``pclk``. A slice's ``sts_idle`` is registered, so it shows the slice a cycle
late, and it leaves out the push in the slice's cycle 0. The spine's own flags
are therefore taken both in the current cycle and in the one before, so that
an update on its way from the dispatch into a slice is counted in every
cycle.

Only the slice hash, five levels of two-input XOR, sits between the
``upd_data`` pins and the dispatch's port register. The opcode and range
check, with its 38-bit compare against MAP_LINES, works on the register
instead, because from the pins it was the worst path of the top after
clock-tree synthesis. The register still knows one cycle ahead whether it
will be free, from the next ``upd_ready`` of the update's slice, so the port
takes one update per cycle while the slices are ready. A rejected update
leaves the register whatever its slice shows and is counted, but it costs one
idle port cycle when that slice is not ready, because the port's next
``upd_ready`` was decided before the check. The path from a slice's
``upd_ready`` to its ``upd_valid`` keeps its three registers, within
``UPD_LAG``.

The spill arbiter grants a request with a one-cycle ready pulse to its slice.
In the pulse cycle the granted line, ID and write data are registered in the
arbiter, and in the next cycle the DRAM address (MAP_BASE + 32 x line address)
is formed from that register and loaded into the pin registers. The slices'
pins meet the spine at the die's centre line, about 220 um north of the AXI4
pins with the PLL keep-out in between. The select of the granted slice, that
wire and the 40-bit add missed setup at SS by 54 ps on the routed top when
they shared one cycle. A grant is given only when the arbiter's register for
its channel will be empty at the end of the cycle, because it is empty or its
request moves into the pin registers in that cycle, so the pulse never meets a
full register. A write leaves the register only when both the AW and the W pin
registers can take it, so AW and W of one write reach their pins in the same
cycle. Each channel takes one request every two cycles, and without other
traffic ``m_axi_arvalid`` or ``m_axi_awvalid`` rises in the third cycle after
the slice raises its request valid.

Responses take two registers on the way back. The AXI4 pipeline registers R
and B at the pins, and the spill arbiter registers them again at the centre
line. It decodes the slice from the top two ID bits in front of that register,
so every ``fill_rsp_*`` and ``wb_rsp_*`` input of a slice is driven by a
flip-flop with no logic behind it. A response transferred at the pins in
cycle *n* is at the slice's ports in cycle *n* + 2. Driven straight from the
pin registers, about 220 um away, these inputs missed setup at SS by 22.2 ps
into ``u_slice0`` on the routed top (run top-route-10). The slices have no
ready on these ports and take every response, which is why ``m_axi_rready``
and ``m_axi_bready`` are high whenever the core is out of reset and the
register at the centre line needs no skid entry.

The delta merge keeps its slice pointer one-hot. From the pointer and the
registered urgent flags it forms the order of the four slices, urgent slices
first and the rest round-robin from the pointer, without looking at the lane
buffers. The head of a slice lane then goes out on output lane 0 when no delta
waits ahead of it, and on output lane 1 when exactly one does, where lane 0 of
a slice counts as ahead of its lane 1. This is the same choice as a search
through the sixteen positions of the urgent round and the plain round, which
missed setup by 28 ps after global routing on its way from the pointer to the
lane buffers' registers.

A flush is sequenced in the core half of the register file. A write of
COAL_CTRL.FLUSH sets FLUSH_BUSY in ``pclk`` and marks a request, which goes
to the core with the next configuration handshake. The register file clears
both while it sees the core in reset, so the full configuration sent after a
core reset never carries a flush, and a flush written during a core reset
completes at once. A FLUSH write while FLUSH_BUSY is 1 is ignored. In the
core the flush goes through these steps:

#. The dispatch lowers ``upd_ready``. Once ``upd_ready`` is low and the port
   register and both stages to the slices are empty, ``cfg_flush`` is sent to
   all four slices, so no push follows it.
#. ``sts_idle`` is ignored in the cycle of ``cfg_flush`` and the four after
   it, because a slice may still show its idle from before the flush.
#. The spine waits until all four ``sts_idle`` are 1, the delta merge holds
   no delta, and neither the spill arbiter nor the AXI4 pin registers hold a
   request or response.
#. A completion bit goes to ``pclk`` with the next event handshake and clears
   FLUSH_BUSY. The dispatch takes updates again if CTRL.ENABLE is 1.

A core reset clears the sequence at any step. An assertion in the dispatch
checks that the stopped port stays drained, so no push leaves after
``cfg_flush``.

PLL
---

The PLL is a black box of 40 x 40 um with its pins on the north edge, facing
the spine logic. Its views are written from the PLL's specified figures: a LEF,
Liberty for each corner and a behavioural model that gives the multiplied
clock after lock and the reference clock in bypass. The pins are ``REFCLK``,
``CLKOUT``, ``LOCK``, ``BYPASS``, ``PD``, the divider inputs and the supplies
``VDDPLL`` and ``VSS``. Every configuration input is sampled on ``REFCLK``
with 150 ps setup and 80 ps hold, which is why the PLL control registers sit
in the ``ref_clk`` domain. ``LOCK`` is asynchronous and is synchronized into
``clk`` and ``pclk``. The Liberty has a bypass arc from ``REFCLK`` to
``CLKOUT``, which the ``func`` constraints disable. ``BYPASS`` itself keeps
its setup and hold checks in ``func``, because PLL_CTRL.BYPASS drives it from
a ``ref_clk`` register. In ``shift`` it is held at 1 by ``test_mode``.

We assume that the PLL, when a configuration pin (``PD`` or a divider)
changes, drops ``LOCK`` within 8 reference cycles if it loses lock, and that
its output may already follow the new setting before that. The behavioural
model keeps ``LOCK`` high for ``LOCK_DROP_CYCLES`` reference cycles (8 by
default) after a change, which is the worst case, and holds it high in bypass
as before. The *Integration notes* state the same assumption for whoever
supplies the PLL.

The spine therefore does not trust ``LOCK`` until a settle count has run out
after each new setting. The count is derived as follows, in reference cycles
from the edge at which the PLL control registers load the setting:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - The PLL samples the new pins at the next ``REFCLK`` edge
     - 1
   * - ``LOCK`` still shows the old setting at most
     - 8
   * - ``LOCK`` through the two-flop synchronizer into ``pclk`` (at most
       three ``pclk`` periods of 10 ns)
     - 3
   * - Total, after which STATUS.PLL_LOCK shows the new state
     - 12
   * - Settle count, rounded up to a power of two (four cycles of margin)
     - 16

The core reset synchronizer takes the raw ``LOCK``, so for the core alone 9
cycles would be enough. The count of 16 also covers the ``pclk`` view, so
software that reads PLL_STATUS.PENDING = 0 and LOCK = 1 sees the lock of the
new setting. The PLL control domain acknowledges a setting only after the
count, which keeps PENDING at 1 until then.

The register file's sender can be reset by ``presetn`` while the PLL control
domain is still settling a setting. Its request toggle then returns to 0, and
when it sends the reset values after the release, the toggle can come back to
the level that is being settled. Acknowledging that level would end the
handshake without loading the reset values. The sender can toggle only after
an acknowledge, so the PLL control domain takes any change of the request
during the settle as a reset of the sender. At the end of that settle it
loads the sender's current setting again and starts a new settle, and it
acknowledges only a settle in which the request did not change. PENDING
stays 1 until then. A ``presetn`` of the minimum length holds the request at
0 for more than three ``ref_clk`` periods, so the synchronizer sees it.

The core is held in reset from each accepted PLL write until the count has
run out and ``LOCK`` is high, by two register outputs that feed the core
reset synchronizer. The register file's core reset request is CTRL.CORE_RESET
ORed with PENDING, registered in ``pclk``. It covers the time from the write
until the setting reaches ``ref_clk``, which is why clearing CORE_RESET right
after a PLL write cannot release the core on the old ``LOCK``. The PLL
control domain's ``pll_settled`` is 0 from its own reset and from each load
until the count has run out. It covers ``ref_rst_n``, after which the
``pclk`` side sees the lost setting only a few cycles later. An assertion in
the register file checks that the core is in reset whenever PENDING is 1.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
   * - ``clk``
     - ``func``
     - ``u_pll/CLKOUT``
     - 1.000 ns
   * - ``ref_clk``
     - both
     - port ``ref_clk`` (pad reference)
     - 10 ns
   * - ``pclk``
     - both
     - port ``pclk``
     - 10 ns
   * - core clock
     - ``shift``
     - ``ref_clk`` through the PLL bypass
     - 10 ns

The three functional clocks are asynchronous to each other. Every crossing
goes through ``sync_cell`` or a handshake built on it, and each is bounded by
``set_max_delay`` in the constraints, with the reason written beside it.
The core clock is the 1:2 controller clock of the DDR5-4000 map DRAM, so
spill traffic crosses no domain. It also leaves on ``clk_out``, one buffer
after the PLL, for the DRAM controller and flash datapath.

In ``shift`` mode ``test_mode`` is 1, which forces the PLL bypass, bypasses
the reset synchronizers and enables every clock gate, and ``scan_en`` is 1.
Every clock then runs at 100 MHz. Chains never cross a clock domain. Each
slice has four chains, and the spine has four chains in ``clk``, one in
``pclk`` and one in ``ref_clk``. Scan flip-flops are swapped in and stitched
by our own OpenROAD script, because the flow's scan replacement does not work
on ASAP7.

Clock gates, synchronizers and SRAMs are used only through ``clock_gate``,
``sync_cell``, ``reset_sync`` and ``map_sram``.

Resets
------

Each reset input is asserted asynchronously and released through a two-flop
``reset_sync`` in its own domain. The logic behind the synchronizers uses
synchronous reset, so every functional flip-flop has a scan equivalent, and
its clock must run for the reset to act. The core reset is the OR of
``rst_n``, the register file's request (CTRL.CORE_RESET or a PLL setting
still pending), the PLL control domain's reset, a PLL setting that has not
yet settled, and the loss of PLL lock, synchronized into ``clk``. Apart from
``rst_n`` and ``LOCK``, every source is a register output, so the OR cannot
glitch into a reset. In bypass
the PLL holds its lock output high. As released
it leaves on ``rst_out_n``, which chip integration uses to reset the DRAM
controller, the dedup index and the refcount engine. The partners therefore
leave reset together with the core, and the credit counter is out of reset
before the first credit comes back. While a domain is in reset its ports
accept nothing.

After power-up the PLL is powered down, so the core clock does not run and
the synchronous resets of the port registers cannot act. The spine therefore
gates the core's control outputs (``upd_ready``, ``dlt_valid``, the AXI4
valids, ``m_axi_rready`` and ``m_axi_bready``) with the core reset as it is
asserted, the signal that also drives ``rst_out_n``. They are 0 from
power-up, whether or not the clock runs. ``apb_pready`` and ``irq`` are gated
by the APB reset in the same way.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the core. It clears the map cache state, the tracker and its
held updates, the coalescers with their pending counts, the line buffers, the
counters and REJECT_COUNT, and the credit counter. Updates that were accepted
but not yet applied are lost, dirty lines that were not written back are
lost, and held deltas are never sent. Error records that are still on their
way to the log are cleared and not counted in LOST. The AXI transactions that
are outstanding are abandoned, and it is the DRAM controller's job to drop
them, which it does because ``rst_out_n`` resets it too. The register file keeps
its values, and it sends the configuration again when the core leaves reset.
The PLL keeps running. A flush in progress ends, and FLUSH_BUSY falls once
the register file sees the core in reset. Because the map cache and the
coalescers lose state, software must reload or rebuild the map state and
reference counts that it needs after a core reset.

``presetn`` resets the register file, the interrupt and the error log. The
reset value of CTRL sets CORE_RESET, so the core is reset as above. The reset
values of PLL_CTRL and PLL_DIV are then sent to the PLL control domain, which
powers the PLL down. ``rst_out_n`` falls first, because the PLL settings
reach the PLL only through the handshake. Software must repeat the whole
bring-up.

``ref_rst_n`` resets the PLL control registers to their reset values, which
powers the PLL down, and it resets the core directly. When it is released the
register file sends the programmed PLL settings again. The core stays in
reset until they are loaded, the settle count of 16 reference cycles has run
out and the PLL has locked, and then leaves reset without software action if
CTRL.CORE_RESET is 0. The core has lost its state as for ``rst_n``. The APB
side sees STATUS.CORE_IN_RESET, and it sees the lock fall (IRQ bit 6) only if
the reset lasts long enough for the PLL to drop ``LOCK``.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough to be seen by every clock domain that holds
state about it. A two-flop synchronizer is certain to capture a level that
spans two periods of its clock whatever the phase, and one more period lets
the first stage settle, so a reset must last three periods of the slowest
clock that has to see it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Reset
     - Domains that must see it
     - Slowest clock
     - Minimum
   * - ``rst_n``
     - ``clk``, and ``pclk`` to restart the configuration and counter
       handshakes
     - ``pclk``, 10 ns
     - 30 ns
   * - ``presetn``
     - ``pclk``. The core and PLL follow through CTRL and PLL_CTRL.
     - ``pclk``, 10 ns
     - 30 ns
   * - ``ref_rst_n``
     - ``ref_clk``, ``clk`` through the core reset, and ``pclk`` to resend
       the PLL settings
     - ``ref_clk`` and ``pclk``, 10 ns
     - 30 ns

In bypass the core clock is ``ref_clk``, so ``clk`` too needs 30 ns, and the
figure is the same in both cases. At 1 GHz the core alone would need 3 ns,
but the ``pclk`` side would miss such a pulse and never resend the
configuration. A core reset is also held until PLL lock is seen, so after the
first power-up the core leaves reset only once the PLL has locked.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice is sized from its measured cell area at 53% utilization with an
aspect ratio of 1.5:1, long edge vertical, beside nine macros of
16.72 x 42 um (702 um\ :sup:`2` each, 6,320 um\ :sup:`2` in all). The plan's
first estimate of 6,600 flip-flops and 4,300 um\ :sup:`2` of cells gave
(4,300 + 6,320) / 0.53 = 20,040 um\ :sup:`2`, or about 116 x 174 um. The
measured cell area is about 1.6 times that estimate, so the outline grew. The
floorplan of the 16-entry slice (run slice-route-16) was sized as follows:

* cells 6,960.5 um\ :sup:`2` after synthesis, counting every flip-flop at the
  size of its scan equivalent, and 6% more for taps, port buffers and repair,
  which gives 7,378.1 um\ :sup:`2`,
* core area (7,378.1 + 6,320.2) / 0.53 = 25,846 um\ :sup:`2`, height
  sqrt(25,846 x 1.5) = 196.9 um and width 131.3 um,
* width rounded up to a multiple of 0.432 um (eight sites and nine M5
  tracks), and height to a multiple of two rows (0.54 um) so that mirrored
  copies keep their rails in step, which gives a core of 131.328 x 197.100 um,
* a margin of 0.54 um on every side, which gives an outline of
  132.408 x 198.180 um (26,241 um\ :sup:`2`).

After placement the slice holds 7,158.5 um\ :sup:`2` of cells, 52.1% of the
core with the macros. A macro has its pins on M4 along one long side, and a
rotated macro would lose access to them, so the macros stand upright in R0 or
MY only. They form three columns of three, flush with the north edge of the
core. The rows of a column are 6.048 um apart, so a column is
3 x 42 + 2 x 6.048 = 138.1 um tall and leaves 59.0 um of the height for logic
across the full width. The gaps have no cell rows and carry wires only. They
are needed because a macro blocks M2 to M4 and the slice has no horizontal
layer above M4, so without them the back-to-back pair is a 126 um wall for
horizontal wires, and global route overflowed over it (run slice-route-1). One column stands at the slice's outer edge facing
inward, and the other two stand back to back in the middle and face logic on
both sides. No macro's pins face another macro, and every plain channel is at
most 12 um wide. Beside the macro rows there is a logic strip of about 12 um
between the outer column and the middle pair, and about 68 um on the spine
side. The outer strip was 24 um until the placer was seen to leave it nearly
empty, and at 12 um the global route overflowed less (slice-route-12).

All slice pins are on the spine-facing long edge, in the half nearest the
die's centre line, with the clock pin in the middle of that group. Signals use
M1 to M5, power straps M5 and M6, and the power pins are on M6.

The coalescer of 40 entries gathered its entry compares around one spot, where
the detailed router left 131 markers (slice-route-14), and global placement
then saw a partial blockage of 80% over the spot (slice-route-15). The
coalescer of 16 entries is about a third of that size, and the placed slice
routes globally with no overflow and no blockage (slice-route-16), so none is
set. The flow keeps the blockage and the padding at legalisation as settings.

The slice's timing views are written from the final database, one session a
corner, with ideal drivers on the ports, and carry the cell libraries' slew
limit of 320 ps at every pin, so that the top repairs and checks the nets into
the slice. The timer's model writer sets the derates aside, so its setup values
left out the 5% that flat timing adds to the data and clock paths inside: the
fill response input read 22 ps better in the view than flat in top-route-10.
The views of the routed slice are therefore timed again with the derates. Each
input's setup and hold values become tables over the data transition at the
pin (20 to 320 ps), setup taken with the clock edge inside at the fast end of
its range and hold at the slow end, and each output gets a latest and an
earliest arc timed at every load of the model. Inputs carry their net's range
of capacitance. Against flat timing of top-route-10 with slice-route-15, the
largest optimism of a view at any slice pin went from +62.7 to -0.3 ps at SS
setup and from +18.1 to -0.5 ps at FF hold (scripts/view_flat_compare.tcl).
The views of the placed slice and of the slice with its tree keep one value at
a 150 ps input. The placed slice's views serve CI only. The top's stages up to
detailed route read the views of the slice with its tree, so that the top is
laid out while the slice routes, and its ECO rounds, final stage and sign-off
read those of the routed slice.

Top floorplan
~~~~~~~~~~~~~

The spine runs north to south between two columns of slices. Its width of
100 um is set at the south end, where the PLL keep-out (40 um plus a 10 um
ring on each side, 60 um) sits between the two AXI corridors of about 20 um
each. A 20 um corridor offers 416 vertical tracks on M5 (48 nm pitch) and 312
on M7 (64 nm), and the wider half of the AXI interface (the write channels)
needs about 360 signals, so it fits in about half of them.

.. list-table::
   :header-rows: 1

   * - Slice
     - Position
     - Orientation
     - Pin edge
   * - ``u_slice0``
     - NW
     - R0
     - east
   * - ``u_slice1``
     - SW
     - MX
     - east
   * - ``u_slice2``
     - NE
     - MY
     - west
   * - ``u_slice3``
     - SE
     - R180
     - west

With these orientations the four pin groups meet at the die's centre line,
where the spill arbiter and the register file sit. NW and SW are separated by
a plain channel of at most 12 um, through which APB enters from the west
edge. The top routes signals on M1 to M7 and power on M8 and M9.

The die is two slice columns beside the spine, with the channel between the
north and south slices. The spine is 100.008 um wide (1,852 sites of
0.054 um) and the channel 10.26 um (38 rows of 0.27 um), so the slices stay
on the site and row grid:

* die width = 2 x slice width + 100.008 um,
* die height = 2 x slice height + 10.26 um.

The plan estimated about 350 x 370 um from the first slice estimate of
116 x 174 um. Run top-place used slice columns of 135.432 um by 202.5 um,
which gave a die of 370.872 x 415.26 um. With the placed slice outline of
136.296 x 203.58 um the same rule gives 372.6 x 417.42 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``upd_*``, ``dlt_*``
   * - South
     - ``m_axi_*`` (writes west of the PLL, reads east), ``ref_clk``,
       ``ref_rst_n``, ``rst_n``, ``clk_out``, ``rst_out_n``
   * - West
     - ``apb_*``, ``pclk``, ``presetn``, ``irq``

The PLL sits at the south end of the spine. Its 10 um ring is a placement
blockage and a signal routing blockage on every layer. Only the PLL's own pin
nets enter it, straight and perpendicular to the PLL's north edge where its
pins are. The VDDPLL and VSS straps cross it on M8 and M9.

Clock tree
----------

The insertion delay from ``u_pll/CLKOUT`` to every core flip-flop and SRAM
clock pin must be at most 595 ps, with skew within 100 ps, because the DRAM
controller and the flash datapath are balanced to the same figure. The tree
is built as a buffered trunk on M6 and M7 from ``u_pll/CLKOUT`` north to the
die's centre line, then equal branches to the four slice clock pins, which
sit next to each other at the centre line. The north slices are the farthest
from the PLL and set the trunk length.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - PLL pin to slice clock pin
     - 300 ps
   * - Slice clock pin to flip-flop or SRAM
     - 250 ps
   * - Total against the 595 ps limit
     - 550 ps, 45 ps spare
   * - Skew inside a slice
     - 50 ps
   * - Skew between the top's branches
     - 50 ps

The spine's register groups branch from the same centre point and are
balanced to the slice pin latency plus the slice's measured internal latency,
so every register sees the clock at the same time. Equal branches alone would
leave spine registers at about 300 ps against 550 ps in the slices. SRAM
clock pins are taken off the macro tree and put on the register tree.

The trunk is three BUFx12f buffers on the spine's centre line, the first
2 um north of the PLL's ring and the last at the die's centre point
(``flow/top/clock_trunk.tcl``). Every core sink but the ``clk_out`` buffer is
moved to the last trunk net, and the tree builder then works below it. The
tree builder balances the slice clock pins against the spine's registers and
does not add the slice's internal latency, so the clock stage then puts
buffers in front of the spine's register branch
(``flow/top/balance_spine.tcl``). It reads the internal latency from the
slice's timing model, as the middle of its minimum and maximum
clock-tree-path arcs at SS, adds the mean arrival at the four slice clock
pins, and adds BUFx4 buffers until the mean arrival at the spine's registers
reaches that sum. In run top-cts-2 the slice pins were reached at 213.5 ps
on average, the slice model gave 256.9 ps inside, and seven buffers took the
spine's registers from 308.6 ps to 480.0 ps against the 470.4 ps sought.
Without them the slices' outputs reached the spine's AXI registers about
160 ps late and setup missed by 183 ps (run top-cts-1). The ``clk_out`` buffer
stays on the PLL's own net, so ``clk_out`` leaves about one buffer after the
PLL, and chip integration adds the insertion delay to its trees.

The same stage makes four more changes to the built tree. Each slice clock
pin gets a driver of its own, because one BUFx12f on two slice pins gave the
pins about 250 ps of slew at SS (top-route-6). Leaf nets whose registers span
more than 40 um are cut at their widest gap, and the smaller part gets a copy
of the leaf buffer. The dispatch's registers are clocked about 25 ps after
the spine's mean arrival, inside the port window, because the update port's
input delay counts from that mean and the slice hash lies between the pin and
those registers. The ``ref_clk`` registers of the PLL control get a chain of
buffers in front of their tree, so that in ``shift``, where the core runs on
``ref_clk`` through the PLL bypass, they are clocked with the core and not
over 500 ps ahead of it. At placement the slices' ``rst_n`` pins are moved to
one buffer of their own at the root of the core reset tree, which took them
out of the tree's last levels.

Inside a slice the tree builder would put the SRAM clock pins on a tree of
their own, balanced apart from the registers. The clock stage therefore
disconnects them before the tree is built, and afterwards gives each SRAM a
copy of the nearest register leaf buffer, fed from that buffer's own input
net and placed at the SRAM's clock pin, so SRAMs and flip-flops sit at the
same level of the tree.

Power
-----

Bumps are on M9, with each rail's bumps 50 um apart, which makes a 35 um
checkerboard of VDD and VSS. A mesh on M8 and M9 feeds M7 straps down to the
slices' M6 pins and to the spine's grid. The VDD mesh stops at the PLL's
ring. VDDPLL is a separate net at core voltage, fed by two dedicated bumps at
the PLL and joined by M8 and M9 straps across the ring. The PLL draws 6 mW.
VSS is shared.

The static drop must stay within 2% on VDD and on VDDPLL. The drops of the two
levels add, so the budget is split into 1.5% at the top and 0.5% in a slice.
The SRAM columns are the densest load on the die (3 mW per 702 um\ :sup:`2`,
27 mW per slice), so the top's share is checked there.

Timing
------

Timing is signed off at SS 0.63 V 100 C with 5% OCV, and hold also at FF. The
core clock has 30 ps setup and 8 ps hold uncertainty. At the top the external
delays are 400 ps for the update port, 500 ps for the delta port, 350 ps for
AXI4 and 5 ns for APB, measured from the mean clock arrival at the registers,
and every such port has a register at the pin. SLVT cells are used only where
repair needs them, at most 28% of cells.

The SRAM views are typical only, so we derate them by 10%. The macro's
clock-to-output of 218 ps becomes 240 ps, and a macro read leaves about 700 ps
of the period (1,000 - 240 - 30 ps less OCV) before the register that takes it
at once. The tag correction and compare get a cycle of their own, and the
coalescer comparators get a full cycle before the merge. The queue's bypass
select and the admission test come from registers, so neither lies behind the
comparators.

Port budgets
~~~~~~~~~~~~

The slice is hardened once and placed four times, so one set of budgets must
hold in every placement. Every input of the slice is constrained to arrive
350 ps after the clock edge, and every output must be valid 350 ps before the
next edge, which is 35% of the period outside the slice and 65% inside. The
same share gives 3.5 ns in ``shift``. Minimum delays are 0, so hold is checked
at the pin. Inputs are driven by a ``BUFx4`` and outputs carry 10 fF. The
sign-off configuration of the slice states the same budgets as
``input_pct`` and ``output_pct`` of [0, 35].

The figures follow from the top floorplan. With the orientations above, every
slice pin faces a spine register near the die's centre line. In run
slice-place the pins lie 9 to 93 um along the spine-facing edge from the
slice's inner corner, so with half of the 10 um channel they are at most
about 100 um from the centre line. A spine register is at most half the
spine's width (50 um) across, so a boundary net runs up to about 150 um. The
top drives and receives each such net through ``BUFx4`` repeaters, one within about 40 um of the slice pin,
which is where the 10 fF load comes from (about 7 fF of wire and one buffer
input). The plan figures for an input path at SS are these:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outside the slice
     - Plan figure
   * - Spine register clock-to-output
     - 60 ps
   * - Two ``BUFx4`` repeaters
     - 50 ps
   * - Up to 150 um of M4 and M5 wire
     - 60 ps
   * - Skew between the top's clock branches
     - 50 ps
   * - Total, against the 350 ps budget
     - 220 ps

An output path has the same wire, repeaters and skew, and ends in the spine
register's setup time instead of starting with its clock-to-output. Either
way about 130 ps is left for detours and OCV. The slice side keeps 650 ps,
for the buffering from an input pin to its first register, for the
clock-to-output and buffering of the register behind an output pin, and for
the output-stage select that the ready inputs (``dlt_ready``,
``fill_req_ready``, ``wb_req_ready``) drive. The spine registers are balanced
to the slice's internal latency, so the budgets need no latency term beyond
that skew. Flat timing across both levels on extracted parasitics confirms
the budgets.

Closure on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last setup, hold and slew misses of each level are repaired on its routed
database (``flow/common/eco.tcl``), with the parasitics of the routed wires.
Cells that the repair resizes, adds or moves, and nets that gain or lose a
pin, lose their wires, and so do the nets at the detailed router's last
markers. The incremental global route gives them guides and the detailed
router routes them while keeping the wires of every other net. Two things
matter here. The parasitics are extracted in a session of their own, because
after an extraction in the same session the router read the kept wires
wrongly, with over a million markers in its first round. And the router can
stop on a pin of a kept net that has lost its last access point (DRT-1231),
so that net loses its wires as well and the router starts again inside its
old guides. At the top the stage closed setup and hold with no marker left
(top-route-7). In the slice it first did not converge, because the repair
resized and added cells in the coalescer's densest spot (1,973 markers after
ten rounds in slice-eco-1). Once that spot was placed at a lower density, the
slice's ECO went from 1,390 markers to none in six rounds and took setup from
-6.1 to +12.7 ps (slice-route-15), so it is part of both levels' flows. The
top runs the stage twice, because in top-route-10 the first round's router
kept 420 markers on nets that the round had added or resized, and a second
round that routed those nets again reached none.

Every stage before that reads the functional constraints only, where the
core reset synchronizer runs on ``clk`` and ``rst_n`` into it has no hold
relation. In ``shift`` the synchronizer runs on ``ref_clk`` through the PLL
bypass and ``rst_n`` is a plain input, so the top runs one more round with the
shift constraints, which repairs hold only. Its inputs take a margin of 20 ps
for the flow's own reference register of the port budgets, which read
``rst_n``'s removal 15 ps better than sign-off did on top-route-12.

The technology LEF gives V1 an 18 nm spacing and no corner rule, while the
kit's rule deck asks for 23 nm from corner to corner between two cuts with M2
end caps (V1.S.2). The router keeps its rule against the V1 cuts inside the
scan flops, the clock gates and a few logic cells, and on slice-route-19 it
reached one clock gate's clock pin through M1 with a cut 18.5 nm from the
pin's own. After its ECO rounds the slice therefore looks for router cuts
closer than 23 nm to a cell's cut (``flow/common/cut_spacing.tcl``), puts a V1
blockage over each, routes its net again and takes the blockages out. The top
has no such cut.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking top-level testbench is written from *Mehsana-L2P interface* and
this document, independently of the RTL, and checks every delta,
map entry, AXI transfer and register against its reference model. Its runs
are these:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - A warm, hit-only stream with credits always available. Prints ``FIGURE
       hit_updates_per_kcycle N`` over at least 2,000 steady cycles (target
       1,000) and gives the activity for power.
   * - ``same_lba``
     - Back-to-back updates to one LBA and one line on a cold cache, repeated
       chunks, and one entry remapped twice. Then the window in which held
       deltas leave, with COAL_HOLD counted in ticks (600) and in cycles (6),
       for four entries per slice at a time. Then a walk that closes up to
       twelve blocker entries at either end of each coalescer and holds four
       deltas beside them, so that every entry of a 16-entry coalescer must
       keep its delta for more than COAL_HOLD and send it within the window,
       at holds of 8 and 600. The blockers and the held deltas fit in 16
       entries, because a blocker left in the delta queue would be admitted
       open and close the held deltas early.
   * - ``miss_fill``
     - Misses, evictions, misses on a line in the cycles after its eviction,
       and the DRAM image after write-back.
   * - ``full_tables``
     - Fills the tracker, the held buffer and, in each slice, the coalescer
       from both ends, and withholds credits. A chunk that already holds an
       entry, while no age, high-water, flush or count limit can send it,
       must leave as one merged delta. The case keeps at most six entries
       open, the most that the high-water mark leaves open at depth 16. When
       72 decrements fill a coalescer and its delta queue with no credit, the
       port must hold the last of them back. At depth 48 the slice, its
       lanes and the dispatch hold at most 69 (48 entries, 14 queued pairs,
       six deltas in the lanes and the spine's buffers, and one update).
   * - ``lane_turns``
     - With one credit per cycle, two slices that each hold twelve closed
       decrements must take turns on the delta port, with at most two deltas
       in a row from one slice. Twelve leave ten of 16 entries free, so
       neither slice raises ``dlt_urgent``.
   * - ``ladder``
     - With credits withheld, each step takes one more entry of every
       coalescer, from the top with increments and then from the bottom with
       decrements, and gives it a merge of +1, a merge of -1 and a pair that
       merges to zero. Net counts are compared after each pass. Twelve steps
       fit in 16 entries and reach every entry from the two ends.
   * - ``ecc_errors``
     - Single and double errors injected in entry and tag words.
   * - ``axi_errors``
     - SLVERR and DECERR on fills and write-backs, retries, drops and the log.
   * - ``held_replay``
     - In each slice, with credits withheld, a miss whose fill is held back
       and nine updates held behind it, then hits with new chunks until the
       update port stops. The fill then returns, so the held updates replay
       while the coalescer and the delta queue are full. After the credits
       return and a flush, every chunk's net count must match the model.
   * - ``config_writes``
     - A write to the read-only ID, followed at once by six STATUS reads that
       must all show CFG_VALID. Then CTRL.ENABLE is cleared alone while
       updates stream in. From 12 ``pclk`` periods plus 16 core cycles after
       the write, ``upd_ready`` must stay low for 200 core cycles, and once
       ENABLE is set again the rest of the stream must be taken.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, power-up with early credits, an access
       in the first cycle after the reset.
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, an access in the first cycle after.
   * - ``reset_rate``
     - After ``presetn``, only PLL_CTRL, the map registers and CTRL are
       written, so COAL_HOLD and HIGH_WATER keep their reset values. The map
       lines are filled, and a hit stream then goes into each slice in turn,
       with no flush between. Every slice must take 1,000 updates per 1,000
       cycles over 2,000 steady cycles.
   * - ``reset_ref``
     - ``ref_rst_n`` alone in mid-traffic, an access in the first cycle after.
   * - ``reset_min``
     - Each reset at its minimum length, alone and together, from a random
       state and in each cycle of a transfer between clocks.
   * - ``pll_program``
     - PLL writes with and without CTRL.CORE_RESET, bring-up and bypass.
   * - ``leftover_rate``
     - At a COAL_HOLD of 600, one slice takes 32 updates whose 64 deltas are
       all of different chunks, and a hit stream into the next slice follows
       at once. The first slice's held entries age out together about 300
       cycles into the measured window, and the streamed slice must still take
       1,000 updates per 1,000 cycles over 2,000 steady cycles. Each slice is
       measured once.
   * - ``flush_writeback``
     - Dirty lines in all four slices, a flush, and the DRAM image and delta
       port when FLUSH_BUSY falls. The lines must stay cached and clean, and
       after a planned core reset every update must read its old entry from
       DRAM. Also a flush written into a stream of updates, a second FLUSH
       write during a flush, a flush with credits withheld and a core reset
       during a flush.
   * - ``delta_order``
     - A decrement on a hit that overtakes the increment of the same chunk on
       a miss. Prints the order, which is free, and checks the net count. A
       flush written with fills pending and deltas held must leave nothing
       behind when it completes.
   * - ``hot_chunk``
     - 2,200 increments of one chunk in one slice with no credit, then 2,048
       hits that merge into the chunk in every cycle. The limit value 2,047
       must leave while the merges go on, and no count may wrap. In the first
       part four open chunks hold the top of the coalescer, and the count
       rests at 2,046 for 100 cycles, where the entry must stay open.
   * - ``one_slice_rate``
     - A warm hit-only stream into each slice alone, with credits returned in
       the cycle after each delta, from the reset values of the registers.
       Prints ``FIGURE one_slice_hit_updates_per_kcycle N``, the lowest of the
       four slices over 2,000 steady cycles each (target 1,000).
   * - ``pll_retune``
     - ``ref_rst_n`` alone at its minimum length in mid-traffic, and a PLL_DIV
       write followed 20 ns later by a write that clears CTRL.CORE_RESET. The
       core runs at 800 MHz in between, so its clock shows the PLL's setting.
       ``rst_out_n`` must fall at once and rise once, after LOCK and PENDING
       show the PLL ready, and the core must never run at another setting.

The last five share one bench run after a single power-up, because sign-off
allows twelve runs. A drain, after which the bench compares net counts, ends
when a flush completes. The bench can neither change nor read parameters, so
sign-off runs it at the default ``COALESCE_DEPTH`` of 16, and every case must
hold at any depth from 16 to 48. The cases that walk the coalescer's entries
are sized for 16 entries and reach all of them there. At a larger depth they
reach the entries nearest either end. ``make bench-depth DEPTH=48`` builds
the bench on a copy of the RTL whose package sets another depth and runs all
its runs outside CI, which checks the one-slice rate at the top of the
accepted range.

The slice's sign-off also runs the slice's own bench, which drives its ports
directly. It flushes two lines of one set, so that one flush ends with a dirty
line in the last walk operation, and checks ``upd_ready``, the idle status and
the write-back acknowledgements against the Flush rules. It then pushes in
every cycle that the ``UPD_LAG`` rule allows, with every fill held back.
Twelve misses to new lines must take exactly the eight tracker entries, and 16
updates to two such lines exactly the 16 held slots, while 12 more wait at the
port. The eighth line's fill returns last with a double error injected into
its tag word, so its held update misses again and the last entry must fill the
line a second time. Once the fills return, every chunk's net count must be
right. The spine delivers a push three cycles after ``upd_ready``, one cycle
inside ``UPD_LAG``, so the top's runs fill at most seven entries and 15 held
slots.

Our own scripts cover what sign-off does not measure: a scan shift simulation
through every chain, a four-state reset simulation in Icarus in which no
control output is unknown after reset, insertion delay and skew flat across
both levels, flat timing on extracted parasitics, the SLVT share, slice
utilization and channel widths, the PLL keep-out and the placement targets.

Model checking
~~~~~~~~~~~~~~

The ordering and replay rules of the tracker and the fill path are
model-checked in Murphi before the slice RTL is written, in a model of the
messages between a slice and DRAM and a cycle-by-cycle model of the slice
pipeline with its tables, reservations and bypasses, the delta queue
included. The models, what they
leave out and what they found are described in *Protocol models*. They are
run by ``make model``, outside CI.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 63728c4, with a coalescer of 40 entries.
Two changes reopened it, each with its reason from a report or a review:

* the delta queue ahead of the coalescer and the depth of 16, so that one
  slice takes one hit update per cycle at every depth of the accepted range
  and the slice comes nearer its planned size (design review findings DR-20
  to DR-31),
* the fill and write-back responses registered at the centre line, because
  the response flags missed setup on their way from the south pins to the
  north slices in top-route-10 (DR-32).

The RTL is frozen again at commit 7e8c8a8, the merge that holds both. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and is
listed with it in the run record that brings it in. Coverage runs in CI
(``make test``).

The slice outline for the locked limits follows from the synthesized cell area
at 53% utilization and an aspect of 1.5, and is die 132.408 x 198.180 um
(26,241 um2) and core 131.328 x 197.100 um in run slice-route-16. The die-area
goal of 29,040 um2 is the outline at the first freeze.
