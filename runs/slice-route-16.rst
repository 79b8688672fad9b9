slice-route-16: the slice with the delta queue and 16 coalescer entries, routed clean
=====================================================================================

The first layout of the RTL with the delta queue (commit 36551b8, merged as 143671e), with the bench
of 55f5734. The flow is that of 143671e with no placement blockage and no padding (the settings of
83b3cb5), and the stock clock tree. Run by `make THREADS=8 slice-final` with those two settings
empty on the command line; the sign-off ran on the same checkout (`signoff run --record -j 9`).

The slice synthesized to 45,350 cells with its nine macros, against 56,565 at depth 40
(slice-route-15). Its outline follows from the cell area at 53%: die 132.408 x 198.180 um
(26,241 um2), core 131.328 x 197.100 um. The coalescer of 16 entries is about a third of the
earlier one, and the placed slice routed globally with no overflow (35.3% of the resources used)
without the blockage that slice-route-15 needed over the coalescer.

=============================  ===============  ===============
figure, SS unless named        slice-route-15   slice-route-16
=============================  ===============  ===============
cells after synthesis          56,565           45,350
die area                       29,040 um2       26,241 um2
placement setup WNS            +13.8 ps         +9.5 ps
after the clock tree           +5.8 ps          -2.6 ps
global route, overflow         -3.1 ps, 0       +5.1 ps, 0
detailed route                 48.4 min, 2      35.6 min, 0
routed setup / hold FF         -6.1 / n/m       +8.1 / +3.6 ps
after the ECO                  +12.7 / +10.0    +16.4 / +10.0 ps
=============================  ===============  ===============

The detailed router (8 threads) went from 18,698 violations to 3,351, 2,536, 120, 11, 1 and 0 in
eight iterations. The ECO resized 2 cells for setup, added 45 hold buffers and 9 slew buffers, and
routed 115 nets again, 404 markers to 0 in four rounds.

Sign-off
--------

`signoff run signoff/l2p_slice.toml --record -j 9` on 55f5734, 40.0 minutes. The tool's verdict::

    FAIL  electrical   11 of 13 items passed, 297 s
            fail slew/func/SS: 2 pins over; worst u_map_cache/place3713/A 0.3469 ns (at most 0.32),
              u_pipeline/wire8197/A 0.3446 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 303 s
    PASS  coverage     5 of 5 items passed, 1840 s
    PASS  ir           2 of 2 items passed, 1964 s
    PASS  bench        15 of 15 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 2033 s
    PASS  gatesim      24 of 24 items passed, 2137 s
    FAIL  mutants      1 of 2 items passed, 2389 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL l2p_slice (not signed off): 26 passed; failed: mutants, electrical

Setup +16.4 ps at SS and hold +10.0 ps at FF, no router marker, short or open, no deck marker in the
56 of 280 windows sampled, bench 15 of 15 with both rate figures at 1,000, coverage 99.8% of lines and
98.5% of branches, IR drop 0.41% on VDD, 61.5 mW on the workload. Control mutants 17 of 20.

Mutant survivors of the whole design (a new draw on the new RTL): 1 (a tracker entry's buffer bit in
the way-wait release), 4 (one coalescer entry's limit flag), 9 (the SEC-DED correction forcing a tag
bit to 1, which passes while every injected tag error flips a 1), 11 (the flush walk enable), 18 (a
tracker free-entry index bit), 24 (the reservation's count of port updates in cycle 2) and 29 (a
tracker release condition). Control survivors 90, 94 and 95. None has a test yet; each is the next
bench work.

The two pins over the slew limit are buffer inputs at the end of long nets (a BUFx3 driving 100 um
to u_map_cache/place3713, and a scan flop driving 56 um to u_pipeline/wire8197). The ECO's slew
repair reads global-route estimates, which put both under the limit, so it left them. The ECO now
takes a slew margin of 15% (ECO_SLEW_MARGIN, commit fb1ffbc).

A second ECO with that margin (run on a copy of the routed database, 6 threads) took place3713 under
the limit, but u_pipeline/wire8197/A stayed at 346.0 ps, and hold at FF came to +8.3 ps (setup
+9.7 ps). That net is a scan flop (SDFHx2) driving a BUFx12 56 um away, which the repair leaves
alone under either estimate. It needs a scripted ECO that sizes the driver or the buffer, not yet
written. The sign-off was not run on the second ECO's database.
