mutants-2: after the first bench improvements
=============================================

Commit 7a08ba2. `signoff run signoff/mehsana_l2p.toml --only mutants -j 8` took 1,001 s, and
`signoff run signoff/l2p_slice.toml --only mutants -j 6` took 388 s::

    mehsana_l2p  fail all: 73.333 % (at least 85), 22 of 30 caught
                 fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)
    l2p_slice    fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
                 control passed

================  =============  =============
draw              mutants-1      mutants-2
================  =============  =============
top, all          20 of 30       22 of 30
top, control      11 of 20       12 of 20
slice, all        20 of 30       21 of 30
slice, control    passed         passed
================  =============  =============

Two map bases now run, with address bit 28 set and clear. A write-back of a line that no update has
touched now fails the run. A final pass in miss_fill evicts two lines in every set of every slice and
compares the DRAM image with the model. These changes catch the stuck map-base bit and two of the
dirty-bit mutants.

Still surviving: a dirty bit stuck at 1, because a filled line is marked dirty by its held update at
once, so the ports never show a clean line being evicted. Also surviving: the delta merge's
round-robin pointer, the coalescer's two-lane send, the error-log queue, the counter copy handshake and
the reservation count. These need runs that observe order and rate at the ports, and stay listed in
signoff/pending.
