mutants-1: first mutant draw on the passing bench
=================================================

Commit ac18a8d, `signoff run signoff/mehsana_l2p.toml --only mutants -j 4`, 25.5 minutes::

    FAIL  mutants      0 of 2 items passed, 1527 s
      fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
      fail control: 55 % (at least 70), 11 of 20 caught (2 others proved equivalent)

The survivors group as follows:

* Dirty state of the map cache (five mutants on ``dirty_q`` and its write enable). The bench checked the
  DRAM image only for lines that were written back, so a dirty line that was dropped, or a clean line
  that was written, went unseen.
* The round-robin pointers of the delta merge and the spill arbiter, which change only the order and
  not the content of what leaves.
* The spill arbiter's address sum with one MAP_BASE bit stuck, because the bench used one base.
* The error-log queue, the counter copy handshake, the reservation count and the coalescer's
  two-lane send, whose changes the eleven runs do not reach.

These need better tests; the design is not changed for them. The row stays in signoff/pending until
a later draw meets both bars.
