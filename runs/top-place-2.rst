top-place-2: the die is sized from the slice outline
====================================================

Top flow between commits 3976502 and fd7e132, with the first abstract of the real slice
(135.432 x 202.5 um in its LEF).

The floorplan stage stopped::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 370.864 415.000 ) um
    [ERROR MPL-0034] Cannot place u_slice0 at (0, 212.5) (135.432, 415), outside of the core
    (0, 0) (370.818, 414.99).

The die had been written as the plan's 350 x 370 um, which the measured slice (about 17% larger on
each side than the plan's 116 x 174 um) does not fit. After the die was computed from the slice's
LEF, the core snapped to whole sites and rows and lost the slice's last row.

Fix. The die is now two slice widths plus a 100.008 um spine (1,852 sites) wide, and two slice heights
plus a 10.26 um channel (38 rows) tall, so every edge lies on the site and row grid. The bump feed
points in flow/top/bumps.toml were written anew from that die (run top-place-3).
