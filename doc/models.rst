Models of the ordering and replay rules
=======================================

The slice keeps a map line in exactly one place at a time (a way, a write-back
buffer or DRAM), holds updates behind a pending miss and replays them after the
fill, and merges deltas in the coalescer one cycle after probing them, or keeps
them in the delta queue until the coalescer has room. These
rules were checked in two Murphi models before the slice RTL was written. The
first covers the messages between a slice and DRAM. The second follows the slice
pipeline cycle by cycle with all of its tables. Both are run with ``make model``
(rumur, then ``cc -O2 -mcx16``, 4 threads unless ``MODEL_THREADS`` says
otherwise) and must finish within five minutes.
``make model-fault`` runs a copy of each model with one rule removed and passes
only if the copy fails.

Message model
-------------

The message model contains one slice, two lines that compete for one way, one
fill buffer, one write-back buffer and a workload of three updates. Each update
writes its own sequence number, so a stale value can never look current. DRAM
serves reads and writes on separate channels in either order, because AXI4 does
not order a read after a write. Every response can be OKAY, SLVERR or DECERR. A
read with an error returns garbage, and a write that ends in SLVERR may or may
not have reached the array. A response that the buffer's state does not expect
stops the run as an error.

The checks are:

* a line is never both installed and held in the write-back buffer, and is never
  installed twice;
* the copy that owns a line (way, write-back buffer or DRAM) holds the value of
  the last update applied to it, and a fill returns that value;
* no read request is outstanding for a line held in the write-back buffer;
* every update is applied or dropped before the workload ends, and no state
  other than the end of the workload is without a move (deadlock).

The model also contains the flush. Once no miss is pending it may start, and
no update is taken until it ends. A dirty cached line is then written back
through the write-back buffer and stays cached, clean. Such a write-back is
the one case in which a line is both cached and in the buffer, and an
invariant allows it only during a flush and only with equal data in both. A
flush write-back that fails its last retry also invalidates the cached line,
so that DRAM owns the line from then on. At the end of a flush every cached
line must equal its DRAM image.

Pipeline model
--------------

The pipeline model steps the slice one clock cycle per transition. It keeps the
stages where state is read or written (tracker lookup in cycle 0, tag compare
and decision in cycle 2, map write in cycle 3, delta formation in cycle 5, probe
and admission in cycle 6, merge in cycle 7) and carries every operation up to
the probe, so the distances between operations are exact. A pair that the
coalescer does not admit waits in the delta queue, and the admitted pair sits in
a merge stage of its own. In each cycle the environment chooses whether an
update is pushed (while ``upd_ready`` permits), whether an idle slot takes a
fill or a replay, the DRAM responses, and which coalescer entry, if any, leaves
on a lane with a credit. Withheld credits are the choice to send nothing. The
model contains:

* two lines in one set, line X with two LBAs and line Y with one, and one way
  open to them (the other way is held by a line the model never touches), so
  the lines evict each other;
* a tracker of two entries, a held-update buffer of two slots, one fill buffer
  and one write-back buffer, and a retry limit of one;
* the way's valid, dirty and tag state and its entries, and the DRAM image;
* a delta queue of two slots and a coalescer of two entries, chunk values C0,
  C1 and C2 and the UNMAP opcode, with every map entry at C0 after reset and
  one coalescer entry holding +1 for C2 from before the workload, so that
  three updates can fill both the coalescer and the queue;
* the admission rule of the coalescer (a pair is admitted when the free
  entries, less those that the merging pair allocates, cover its valid
  deltas), with the compare results of a refused pair discarded, the queue's
  bypass while it is empty, and its order;
* ``upd_ready`` with a lag of one cycle, low while a fill or a replay waits,
  the reservations of the specification (tracker entries and held slots
  until the decision, queue slots until the probe) and the replay's queue
  condition.

A reference map is advanced at every map write. The checks are:

* the old entry returned by every map write is the last value written to that
  LBA, and updates to one line are written in arrival order;
* a replay always finds its line installed, and a fill returns current data;
* one tracker entry per line, one copy of a line, and the owning copy holds the
  reference value;
* for every chunk, the deltas emitted plus those held in the coalescer plus
  those in the merge stage, the delta queue and the pipeline equal the sum
  expected from the reference map;
* no chunk has two coalescer entries, no table overflows (the delta queue
  included), no merge or allocation of an admitted pair lands on the wrong
  entry or finds no entry, and no entry leaves with a count of zero;
* every accepted update completes or is dropped after the last retry, and no
  state other than the end of the workload is without a move.

Five cover properties make sure that the run reaches the collisions that the
queue is there for: the queue full, a pair waiting while every coalescer entry
is in use, a merge while a pair waits, a refused pair that matches an entry
which the merge brings to zero, and a replay held back by the queue
condition. A cover that is never reached fails the run.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Rules fired
     - Time (4 threads)
   * - Message
     - 2 lines, 1 way, 1 fill and 1 write-back buffer, 3 updates, retry limit 1
     - 6,458
     - 11,066
     - under 1 s
   * - Pipeline
     - 3 LBAs on 2 lines, 1 way, tracker 2, held 2, delta queue 2,
       coalescer 2 (one entry in use at the start), 3 updates, 3 chunks,
       retry limit 1, lag 1
     - 2,538,921
     - 10,769,728
     - 91 s

Both models pass with the rules as decided below.

What the models leave out
-------------------------

* SEC-DED on entries and tags, the uncorrectable cases and their logs.
* The second way and its LRU choice. The tag word is treated as current at the
  decision, which is what the fill's two slots and the tag bypass provide, so a
  stale tag read is not modeled.
* The coalescer's reasons for sending an entry (hold time, high-water mark,
  saturation, flush), and ``dlt_urgent``. Any entry that the merge does not
  touch may leave in any cycle, one per cycle, which covers every policy. The
  entry that leaves matches no probe in that cycle, like an entry that closes
  in the RTL. Closing and sending are one step, so an entry is never closed
  and still waiting for a lane.
* The rate. The model checks that the reservations are sufficient, not that
  they let one update per cycle through. The rate at depth 16 is derived under
  Coalescer depth in the *Mehsana-L2P specification*.
* Two fill and two write-back buffers and the AXI IDs, which only matter with
  more than one buffer. The pipeline model also merges SLVERR and DECERR and
  writes DRAM at the acknowledgement.
* ``UPD_LAG`` is 1 instead of 4, because at the model's table sizes a lag of 4
  would keep ``upd_ready`` low. The reservation formulas are the same. With a
  lag of one, no push is ever promised beyond the next cycle, so the model
  cannot show why a replay must wait until ``upd_ready`` has been low for the
  whole lag. The specification gives that reason.
* The order of the delta queue. A copy of the model in which a new pair
  overtakes the waiting ones passes as well (2,895,455 states), so the counts
  do not depend on the order, and the model does not check it.
* Starvation. Only deadlock is checked. An update that could wait forever while
  other work goes on is not reported.

Counterexamples and decisions
-----------------------------

The first run of each model used the rules as the architecture plan states them.
Where the plan says nothing, it took the narrowest reading: the way is reserved
only until the fill's tag write, an entry is freed when its last held update is
decided on replay, a failed write-back keeps its buffer, and a zero count frees
its entry. Every counterexample was then fixed in the model and the run repeated.
The pipeline model ran at two coalescer entries until the reservation fix, after
which two entries admit only one update at a time, so it was enlarged to four.
The delta queue removed that reservation, and the model is back at two
entries.

**CE-1, entry freed between lookup and decision** (pipeline model, deadlock after
10,163 states). Updates to X and Y miss, and Y's entry waits for the way. X's
fill fails twice, its updates are dropped and Y's entry gets the way. A third
update, to Y, is accepted while Y's entry is live, and Y's fill fails for the
last time in the cycle when that update is decided. The update is held into the freed entry and never
replays. Decision: the registered match counts only if that entry is still
allocated to the same line, checked in cycle 2 against the one entry the match
names. The comparison against misses decided in the two cycles ahead is
qualified in the same way.

**CE-2, way released at the tag write** (pipeline model, assertion "replay missed
its line" after 46,688 states). Update U1 misses on X and U2 misses on Y, which
waits for the way. X's fill writes its tag and releases the way. Y's fill gets it
and evicts X before U1 has replayed. Decision: the tracker entry keeps its way
until its last held update has been decided on replay, and only then are the
entry and the way freed.

**CE-3, coalescer overflow on replay** (pipeline model, two entries, after 51,674
states). U1 (x1 to C2) misses and U2 (x0 to C1) is held behind it. After the fill
both replay back to back and bring C0, C2 and C1 to a two-entry coalescer. The
reservation counted one entry per update, and replays entered without any check.
Decision at the time: the coalescer reservation counts two entries for every
update that has not yet been probed and for every update that can still arrive,
and a replay enters only when that reservation also holds for it. The delta
queue has since replaced this reservation. A pair that finds no room waits in
the queue, and a replay enters only when the queue has a slot for it beyond
the pairs in flight.

**CE-4, write-back buffer lost after the last retry** (message model, deadlock
after 128 states, and pipeline model, deadlock after 131,169 states). Updates to
A and B miss, A's fill evicts dirty B, and B's write-back ends in SLVERR on both
attempts. The buffer stays claimed, so nothing can free it, and a later miss to B
would wait for an acknowledgement that never comes. Decision: after its last
failed attempt the write-back buffer is freed, the failure is logged with the
line address (log code 4), and the line is counted once as dropped, however
many of its entries were changed. The DRAM image is taken as the line's
content from then on. In the models a miss that was waiting on the line goes
on to read that image. The RTL is stricter and drops the updates held behind
such a miss, as after a failed fill, because the line they would read back is
stale. A later update to the line starts a new fill, which reads the DRAM
image. The models were not run again with the RTL's choice.

**Zero count under a probe** (pipeline model, found with a seeded fault). A
count that merges to zero frees its entry unless the admitted probe in the
same cycle matched that entry. While coalescer entries were reserved, no run
came close enough to this case. The present model reaches it: U1 maps LBA 0 to C1 and
misses, U2 unmaps LBA 0 and is held behind it, both replay after the fill, and
U3 maps LBA 0 to C1 again one cycle behind U2. U2's -1 brings the entry of C1
to zero in the cycle in which U3's probe matches it. A copy of the
model without the exception fails with "merge into an empty coalescer entry"
after 337,864 states.

**Refused probe under a zero count** (found by reading the rules, then shown
in the pipeline model). The rule above first counted any probe, and a probe
that the admission refuses matches entries as well. Credits are withheld, a
merge brings the entry of C1 to zero, and the head of the queue, refused for
want of free entries, carries +1 C1. The entry stays open with a count of
zero for a merge that never comes, and once it closes, by age or by a flush,
it is sent with a count of zero, which the delta format forbids. With the
check that no entry leaves with a count of zero, the model fails with
"delta with count 0 sent" after 519,884 states. Decision: rules 3 and 4 of
the coalescer count admitted probes only, the compare results of a refused
pair are discarded, and an entry that closes with a count of zero is freed
without output. A cover shows that the passing model reaches the case.

Other rules that the passing model relies on:

* The held buffer replays the oldest held update whose entry has been filled, so
  a filled line never waits behind a line that is still waiting for a way.
* A fill enters the pipeline behind an empty slot (its tag read) and only while
  a write-back buffer is free for its victim. It claims that buffer with the
  victim's line address at its tag write in cycle 2.
* A DRAM response is acted on before the decision of the same cycle, so a
  decision sees an entry that the response frees, and an acknowledgement in the
  cycle of a miss decision releases that miss.

Reservations at full size
-------------------------

With the decided rules, ``upd_ready`` is high only while there are at least
``UPD_LAG`` + 2 = 6 free tracker entries of 8 and 6 free held slots of 16
beyond those already reserved, and while the delta queue has room for six
arrivals beyond the pairs that it holds and the pairs of cycles 1 to 6. At one
update per cycle that is 12 of its 14 slots. No coalescer entry is reserved.
Before the queue, the coalescer needed two entries for each of the thirteen
updates in flight or still allowed, 26 in all, which set a lower bound on the
depth. The *Mehsana-L2P specification* derives the present figures under
Reservation and the update port, and shows under Coalescer depth that a slice
of 16 entries takes one update per cycle.

Seeded faults
-------------

``make model-fault`` runs the first two faults below. The others were seeded by
hand in copies of the pipeline model when the delta queue was added (the last
one when refused probes were excluded from rules 3 and 4), and each copy
failed as listed. The number of states at a failure changes from run to
run with the scheduling of the threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - Result
   * - Message
     - A miss ignores a write-back buffer that is claimed but not yet loaded
       (the gap of DR-10)
     - invariant "read waits for the write to its line" failed after 358 states
   * - Pipeline
     - The decision ignores misses decided in the two cycles ahead (DR-01)
     - invariant "one tracker entry per line" failed after 128 states
   * - Pipeline
     - A replay starts without the queue condition
     - error "delta queue overflow" after 75,199 states
   * - Pipeline
     - ``upd_ready`` ignores the delta queue
     - error "delta queue overflow" after 48,828 states
   * - Pipeline
     - The admission counts the entries that the merging pair allocates as
       free
     - assertion "admitted delta without an entry" after 65,131 states
   * - Pipeline
     - A count merged to zero frees its entry although the probe matched it
     - assertion "merge into an empty coalescer entry" after 337,864 states
   * - Pipeline
     - A refused probe keeps an entry that merges to zero
     - assertion "delta with count 0 sent" after 519,884 states

Bench scenarios
---------------

Each counterexample is a directed case in a run of the top testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run
     - Scenario
   * - CE-1
     - ``+test=axi_errors``
     - Fill of a line fails on every attempt while more updates to that line
       are between acceptance and decision. Each is dropped or becomes a new
       miss that completes.
   * - CE-2
     - ``+test=same_lba``
     - Misses to three lines of one set back to back, fills returned at once.
       Every held update is applied before its line is evicted.
   * - CE-3
     - ``+test=full_tables``
     - Credits withheld, one cold miss with held updates that each bring new
       chunks. Replays wait for a delta queue slot and no delta is lost.
   * - CE-4
     - ``+test=axi_errors``
     - Dirty line evicted, its write-back answered with SLVERR on every
       attempt, and a miss to that line waiting for the write. The buffer is
       freed, the line and the waiting update are counted and logged as
       dropped, and a later update to the line reads the DRAM image.
