Tile route
==========

The tile was routed on M2 to M5 from its clock tree database (``make grt-tile route-tile``), with M1
left to the cells' pins and the rails.

Congestion
----------

The first global route took the stock reserve of 25% on every layer and ended with 45 overflowing
gcell edges, all horizontal, over the accumulator in the south middle of the die (about x 50 to 65 um,
y 9 to 20 um). There the 64 word clock gates and their buffers drive the 2,048 accumulator flops, and
the congestion map (``make congestion-tile``) shows the only hot area. The vertical layers stayed
lightly used:

======= =========== ================== ==================
layer   direction   use, 25% reserve   use, kept reserve
======= =========== ================== ==================
M2      horizontal  29.9%              23.9% (10%)
M3      vertical    33.4%              33.2% (25%)
M4      horizontal  55.2%              40.6% (0%)
M5      vertical    19.3%              19.6% (25%)
======= =========== ================== ==================

Spreading the accumulator's cells by one site, or placing each clock gate at the middle of its flops,
left 9 and 13 overflowing edges. Giving the horizontal layers most of their capacity cleared them, so
the reserve is now 10% on M2, none on M4 and 25% on M3 and M5. The router's own estimate still puts
0.7% of the die over what the detailed route can fill, around (63, 17) um.

Repair on the global routes took setup at SS from -19.9 ps to +0.7 ps and added 341 hold buffers.

Detailed route
--------------

The detailed route started with 2,717 violations and closed them in its sixth pass, with no violation
left after the filler cells were placed. It took 17 s on 8 threads.

====================== ============ ===============
                       global route detailed route
====================== ============ ===============
setup WNS at SS        +0.7 ps      +3.1 ps
hold WNS at FF         +7.5 ps      +7.3 ps
overflow               0            n/a
router violations      n/a          0
wire length            228,012 um   167,771 um
====================== ============ ===============

Slack after the detailed route is the flow's own, on its extraction with one set of rules. Sign-off's
figures are in the sign-off records.
