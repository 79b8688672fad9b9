slice-place-2: hierarchical against flat synthesis
==================================================

An uncommitted RTL snapshot between commits 2703506 and fd7e132, `make slice-place`, 4 threads.

The same RTL was synthesized flat and with SYNTH_HIERARCHICAL = 1 and placed both ways:

==============  ==========  ==========
synthesis       WNS, SS     TNS, SS
==============  ==========  ==========
flat            -356 ps     -363 ns
hierarchical    -224 ps     -170 ns
==============  ==========  ==========

Hierarchical synthesis keeps the units apart, so the placer does not spread the coalescer's compare
tree through the tracker. flow/slice/config.mk now sets it. The later run on this snapshot placed at
-193.9 ps WNS and -102.1 ns TNS over 1,681 endpoints, with the write-back guard (-194 ps), the set
decode into the valid, dirty and LRU flops (-123 ps) and the tag compare (-168 ps) as the worst groups.
These two figures come from RTL that was never committed, so they are not reproducible from the
repository.
