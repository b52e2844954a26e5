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

Second tree: the builder's own options and one stage less
----------------------------------------------------------

The first tree was built with a skew bound that only this router's tree builder takes. The tree is
now built with OpenROAD's options alone (buffer list, root buffer, a rule on the root net), and two
changes to the flow came with it (``make final-tile``):

- The builder's root buffer drives a single buffer, which drives three. That buffer only repeats the
  root, so the stage takes it out and hangs its loads on the root's net. Every register loses the
  same stage, so the balance of the tree stands.
- Setup repair after the tree and on the global routes keeps a margin of 10 ps, and hold repair keeps
  clear of it. Without it, the detailed route lost 3.5 ps of the +0.6 ps that repair had left, and
  sign-off read -1.9 ps on a drain input path that carried three hold buffers.

The shape of the tree, read from the database after the builder (levels counted from the root
buffer, each cell with its fanout):

===== ============================================ ==============
level cells                                        fanout
===== ============================================ ==============
0     1 buffer (the root)                          1
1     1 buffer (the repeat, now removed)           3
2     3 buffers                                    4 to 11
3     21 buffers                                   2 to 8
4     38 buffers, 66 clock gates                   1 to 17
5     126 buffers, 273 clock gates                 2 to 22
6     546 buffers behind gates and at free flops   2 to 16
===== ============================================ ==============

Trials on the placed tile, each the tree alone with the builder's latency report at SS on estimated
wires, without derates (``min`` is the earliest register, ``max`` the latest):

============================================================= ============= ======== ========
settings                                                      min, max (ps) spread   kept
============================================================= ============= ======== ========
builder alone, no skew bound                                  214.1, 249.3  35.3     base
root repeat removed                                           193.9, 234.9  40.9     yes
root repeat and the next level removed                        169.5, 280.6  111.0    no
root repeat removed, buffers behind gates removed, ICGx2      178.2, 252.8  74.6     no
root repeat removed, buffers behind gates removed, ICGx4      176.9, 230.1  53.2     no
root repeat removed, clusters of 16 within 25 um              193.0, 245.0  52.0     no
root repeat removed, clusters of 10 within 20 um              209.1, 248.3  39.2     no
root repeat removed, buffers at most 40 um apart              188.8, 230.9  42.1     no
============================================================= ============= ======== ========

Taking out more than the repeat leaves a few buffers driving the whole tile, or a gate driving its
registers alone, and the spread grows past the 35 ps budget. On the routed tile, sign-off
(``signoff run signoff/attn_tile.toml``, whole run) reads a mean register arrival of 198.2 ps at SS
against 224.9 ps before, with 30.8 ps of spread, so the tile is still 18 ps over the specification's
180 ps.
Meeting it would take a tree with about four stages from the pin (root, a level of about ten buffers,
leaf buffers, the gate), built by the flow's own script and balanced by hand against the free
registers, which this pass has not done.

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
