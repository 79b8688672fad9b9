bench-1: first bench runs against the full RTL
==============================================

Commit 2703506, `signoff run signoff/mehsana_l2p.toml --only lock,design,bench`.

All eleven runs failed. Most failures were bench readings of the counter rules that the interface
states differently, and the bench was corrected to the interface's Counters section. One failure was
in the design. The workload run printed::

    FIGURE hit_updates_per_kcycle 202

against the goal of 1,000, with ``upd_ready`` low in 1,994 of the 2,500 cycles of the window while
credits returned at once.

Cause. Each slice reserves two coalescer entries for every update it has accepted and not yet merged,
plus 2 x (UPD_LAG + 2) for the lag window (the pipeline model's counterexample CE-3). Entries left the
coalescer only above HIGH_WATER (24 of 32 at reset) or when they aged out, so the free entries never
covered the reservation and the slice held its update port closed.

Fix. The coalescer closes its oldest entries while the free entries do not cover the slice's current
reservation (specification, Refcount coalescer, rule 6; design review DR-14). A hit stream into one
slice then gave, by depth:

=========  ====  ====  ====  ====  ====
depth      16    24    32    36    48
=========  ====  ====  ====  ====  ====
per 1,000  400   600   800   999   999
=========  ====  ====  ====  ====  ====

These come from a slice-level directed bench outside the repository, so they are engineering figures
and not a sign-off run. The default COALESCE_DEPTH became 36, the smallest depth that holds one update
per cycle in one slice. After the fix (commit ac18a8d) all eleven runs pass and the workload prints
1000 (run bench-2).
