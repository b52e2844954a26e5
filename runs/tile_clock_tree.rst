Tile clock tree
===============

The tree was built on the placed tile (``make cts-tile``) from the ``clk_core`` pin, with the clock
wires estimated on M5 and a skew limit of 25 ps for the builder. It has 6,929 sinks: 6,511 flops behind
372 leaf clock gates from synthesis (9 to 32 flops each, the accumulator's 64 word gates with 32) and
418 free flops. The gates and the free flops are the 790 sinks of the upper tree.

Insertion delay
---------------

The plan gives the tile 180 ps from its pin at SS with 35 ps of skew. The builder reached about 230 to
250 ps at every setting we tried. Each try below is the tree alone on the placed tile, before repair,
with the builder's own latency line (no derates):

=========================================================== ================= ======== ======
settings                                                    latency (ps)      skew ps  levels
=========================================================== ================= ======== ======
LVT BUFx4 to BUFx12, root BUFx12 (kept)                     227.0 to 240.0    13.0     7
same with BUFx16f at the root, slew aim 60 ps               227.6 to 239.6    12.0     7
the builder's own cells, clusters of 32                     279.6 to 299.9    20.4     7
BUFx8 to BUFx24 only                                        257.0 to 279.1    22.1     8
LVT list, clusters of 32                                    228.4 to 246.0    17.6     7
clusters of 64 within 50 um                                 243.3 to 257.2    14.0     9
slew aim 80 ps                                              225.5 to 243.3    17.8     7
CKINVDC inverters only                                      256.5 to 273.3    16.8     13
BUFx24 root, full capacitance of each cell                  232.3 to 248.7    16.4     8
load ratio 1.2                                              245.3 to 258.3    13.0     8
=========================================================== ================= ======== ======

The tree always has the same shape: the pin drives one buffer, that one a second, then 3, about 14 and
about 150 buffers, which drive the clock gates, and a buffer behind each gate drives its flops. That is
five stages of 30 to 40 ps at SS before a gate, and the gate and its buffer add about 55 ps. Wider
cells or looser slews did not take a level out. A tree of our own above the gates would need the
gated branches balanced by hand, which the builder does not do with a given list of nets, so it was
not tried here.

Sign-off's extraction of the routed tile gives these register clock arrivals from the pin:

======= ========== ========== ========== ========
corner  earliest   mean       latest     spread
======= ========== ========== ========== ========
SS      216.8 ps   224.9 ps   237.6 ps   20.8 ps
TT      158.6 ps   165.6 ps   176.3 ps   17.6 ps
FF      125.2 ps   131.7 ps   141.3 ps   16.1 ps
======= ========== ========== ========== ========

The skew is within its 35 ps, but the latest register is 58 ps past the tile's 180 ps at SS. That comes
out of the top's 380 ps and the 35 ps margin of the cluster's 595 ps, so the top's clock plan has to take
the tile's figure as it stands.

Clock gate enables and ``tile_id``
----------------------------------

After the tree the worst setup path ran from ``tile_id[0]`` to the enable of a Q store clock gate,
-27 ps at SS after repair. The gate's clock arrives about 90 ps before the registers', and ``tile_id``
had the full 0.70 ns outside budget. ``tile_id`` is tied at the top and never changes while the clock
runs, so the functional SDC now has a false path from it, with that reason beside it. Sign-off lists it
as a static crossing.

============================= ============= =============
at SS, after repair           before        after
============================= ============= =============
setup WNS                     -27.0 ps      0.0 ps
setup TNS                     -627 ps       0
hold buffers                  3,637 (5.7%)  2,877 (4.4%)
============================= ============= =============

Hold
----

Hold is repaired at SS and FF together, to 15 ps on estimated wires. Before repair it missed at 2,267
endpoints, by up to 87 ps at SS, on the stream and drain input flops (the -0.03 ns input minimum) and on
short paths between branches, where the 5% derates on about 230 ps of tree open 20 to 25 ps of skew.
A margin of 25 ps took the hold buffers from 4.2% to 8.7% of the cell area after the tree, over the 8%
target, and was dropped. ``scan_en`` has a buffer tree of 355 buffers with at most 32 loads a net.
