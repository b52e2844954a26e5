Floorplan and clocking
======================

The cluster is a west column and two rows of four tiles. The column holds every chip-facing port on
its west edge, the eight SRAMs and all of the top's own logic. East of it, row 0 (north) holds
``u_tile0`` to ``u_tile3`` from west to east, and row 1 (south) holds ``u_tile4`` to ``u_tile7`` from
east to west, mirrored about the vertical axis (MY). Each tile's outputs therefore face the next
tile's inputs, the chain folds in the east margin from ``u_tile3`` down to ``u_tile4``, and
``u_tile7`` drains into the column beside the collector.

.. code-block:: text

   +--------+-------+-------+-------+-------+--+
   | ports  | tile0 | tile1 | tile2 | tile3 |  |   row 0, R0, stream flows east
   | buf. A |   >   |   >   |   >   |   >   |  |
   | seq.   +-------+-------+-------+-------+ v|   fold in the east margin
   | logic  | tile7 | tile6 | tile5 | tile4 |  |
   | buf. B |   <   |   <   |   <   |   <   |  |   row 1, MY, stream flows west
   | coll.  +-------+-------+-------+-------+--+

Every size below is derived by the floorplan script from the LEF views of the tile and the SRAMs and
from the synthesized netlist, so a new tile outline moves the whole plan. The figures come from the
top's floorplan and placement runs (``make place-top``) on the first synthesized top netlist. The
tile's outline and pins in those runs were taken from its placement database, not from its released
views, and the SRAM views are typical only, so the die, channel and timing figures are estimates
until the tile's views are released.

Tile outline
------------

The tile is square and sized at 58% utilization from its first synthesized scan netlist. Its
floorplan stage (``make floorplan-tile``) reported 3,949.7 um2 of cells and 490.8 um2 more for the
scan flops, 4,440.5 um2 in all. The side is then sqrt(4,440.5 / 0.58) = 87.50 um, rounded to the
nearest step of 2.16 um, which every row (0.27 um), site (0.054 um) and M3 to M5 track pitch divides.
That gives 88.56 um (41 steps) and 56.6% utilization, against the plan's estimate of 90 um.

Stream and drain pins are on M4, inputs on the west edge and outputs on the east edge at identical
offsets. ``clk_core`` is at the middle of the west edge (44.268 um), the other control pins and the
scan pins are on the west edge around it, and the supply pins are the tile's M5 straps, one VDD and
VSS pair every 2.976 um.

Die
---

Macros are placed on a grid that keeps their pins on the top's tracks: 0.432 um in x (sites of
0.054 um and M5 tracks of 0.048 um) and 2.16 um in y (rows of 0.27 um and M4 tracks of 0.048 um).
Since 88.56 um is a multiple of 0.048 um, the mirrored tiles stay on track as well. The channels and
the east margin are the largest grid multiples that keep them at most 10 um.

================================ ============================================== ==========
quantity                         derivation                                     value (um)
================================ ============================================== ==========
tile pitch along a row           largest multiple of 0.432 up to 88.56 + 10     98.496
channel between tiles            98.496 - 88.56                                 9.936
row pitch                        largest multiple of 2.16 up to 88.56 + 10      97.200
channel between the rows         97.2 - 88.56                                   8.640
column width                     see below                                      63.072
east edge of tiles 3 and 4       63.072 + 3 x 98.496 + 88.56                    447.120
die width                        largest multiple of 0.054 up to 447.12 + 10    457.110
east margin                      457.11 - 447.12                                9.990
die height                       97.2 + 88.56                                   185.760
================================ ============================================== ==========

The die is 457.11 x 185.76 um (84,913 um2), against the plan's estimate of 477 x 191 um. The tiles
of row 1 sit on the south edge of the die and those of row 0 on its north edge. ``check_channels``
measures the placed DEF and fails above 10 um. On the run above it read 9.936 um for all six channels
in the rows, 8.640 um between the rows and 9.990 um for the east margin.

Column
------

From west to east the column holds a port strip, the west SRAM of each buffer pair mirrored so that
its pins face east, the logic channel of the pair, the east SRAM facing west, a stack of two
256x32 SRAMs mirrored to face east, and the sequencer and collector strip next to the tiles. Buffer A
is the north pair and buffer B the south pair. Q staging sits at the top of the north stack and the
scales of buffer A below it, so both feed the sequencer beside the stream pins of ``u_tile0``. The
results SRAM sits at the bottom of the south stack beside the drain pins of ``u_tile7``, with the
scales of buffer B above it. Every SRAM is upright, and a halo of 1.08 um (20 sites, 4 rows) keeps
cells away from every SRAM and tile.

=============================== ================ ======= ============ ============
instance                        macro            orient  x (um)       y (um)
=============================== ================ ======= ============ ============
``u_buffer_a.u_low.u_macro``    fakeram_256x128  MY      6.480        99.360
``u_buffer_a.u_high.u_macro``   fakeram_256x128  R0      29.808       99.360
``u_query.u_staging.u_macro``   fakeram7_256x32  MY      47.952       141.360
``u_buffer_a.u_scale.u_macro``  fakeram7_256x32  MY      47.952       99.360
``u_buffer_b.u_low.u_macro``    fakeram_256x128  MY      6.480        2.160
``u_buffer_b.u_high.u_macro``   fakeram_256x128  R0      29.808       2.160
``u_buffer_b.u_scale.u_macro``  fakeram7_256x32  MY      47.952       44.160
``u_result.u_results.u_macro``  fakeram7_256x32  MY      47.952       2.160
=============================== ================ ======= ============ ============

The three logic strips (port strip, pair channel, sequencer strip) share one width. The script takes
the least multiple of 0.432 um, starting from room for 3 um of rows between two halos, at which the
top's cells, counted with scan flops in place of plain ones, fill at most 40% of the free area of the
column. The first top netlist has 5,921 cells and 1,261.9 um2 with scan flops, which gives strips of
6.48 um and a column of 63.072 um (37.2% of an estimated 3,391.5 um2). After placement the column holds
1,293 um2 of cells in 2,893 um2 of rows (44.7%), because taps and the many short row ends take the
rest. The plan's estimate of 11,000 cells for the top, at the same area per cell, would widen the strips to
about 11 um.

Channels, fold and taps
-----------------------

Each link between neighbours in a row runs straight across its 9.936 um channel on M4, since the
pins face each other on the same tracks. The fold joins the east pins of ``u_tile3`` to the east pins
of ``u_tile4`` (its inputs, mirrored), so each of the 305 stream and drain links drops exactly one row
pitch, 97.2 um, plus two short M4 stubs in the east margin, about 107 um in all. The drops run side by
side and need one vertical track each. The 9.99 um margin gives 277 M3 tracks and 208 M5 tracks, less
the M5 power straps, so M3 and M5 together carry the fold.

No top-level cell sits on a net between two tiles. The placement script marks the 2,135 such nets
(7 links of 305 nets) as not to be touched, so repair leaves them as plain wires. Soft blockages over
the channels and the east margin keep the column's logic out during global placement. The cells that
are placed in the channels are the eight root clock gates, one beside each tile's clock pin, and the
14 tie cells that hold ``tile_id`` and the drain input of ``u_tile0``. Each tile gets its own tie high
and tie low where it needs them, beside the pins they hold. The later clock tree adds its buffers there.

The row pieces in the channels are 7.8 um long between the halos, and 4,576 of the 4,624 row pieces
of the die are under 14 um. The tap command also places a tap cell at each end of every row piece, so
every piece gets taps even where it places none in between. The floorplan script then checks every
row that can hold a cell and puts a tap in the middle of any row without one. In this run it found
none to add, and the die has 9,512 tap cells.

Pins
----

All ports are on M4 on the west edge, in groups near the logic that serves them. Within a group the
bits are in order and evenly spread.

================================================ ======= ==================
group                                            ports   y range (um)
================================================ ======= ==================
APB (``apb_*``, ``pclk``, ``presetn``)           90      142.09 to 176.27
test, scan and ``core_rst_n``                    73      114.06 to 141.71
load port (``s_load_*``)                         264     73.88 to 105.56
``clk_core``                                     1       92.844
result port (``m_result_*``)                     131     2.27 to 70.91
================================================ ======= ==================

The load port sits at the middle, equally far from both buffer pairs, split around ``clk_core``.
``clk_core`` enters level with the middle of the channel between the tile rows, where the clock
trunk starts. The result port is in the south beside the collector and the results SRAM.

Power grid
----------

Static IR drop is at most 2% per rail. Since the drops of the two levels add, the tile gets 0.5% and
the top 1.5%, which at the typical supply of 0.70 V is 3.5 mV and 10.5 mV.

========= ================================= ======== ===================================================
level     layer                             width    pitch and purpose
========= ================================= ======== ===================================================
tile      M1, M2                            0.018    rails under the rows
tile      M5                                0.120    a VDD and VSS pair every 2.976 um, the tile's pins
top       M1, M2                            0.018    rails under the rows of the column and channels
top       M5                                0.120    a pair every 2.16 um, so the shortest row piece
                                                     meets one
top       M5 over each SRAM                 0.120    a pair every 2.16 um across the SRAM's M4 stripes
top       M6                                0.288    a pair every 5.4 um across the whole die, joined by
                                                     V5 to the tiles' M5 straps
top       M7                                0.544    one strap of each net every 20 um (VSS at 5 um,
                                                     VDD at 15 um, then every 20 um), the supply pins
========= ================================= ======== ===================================================

The M6 to M7 vias are cut at a pitch of 0.078 um, because the default arrays stand 34 nm apart and
the rule deck asks for 45 nm. The chip grid above feeds the cluster at points on the M7 straps every
20 um (207 for each net), which the sign-off configuration lists from the power grid script's output.
For IR the SRAMs count 5 mW for each 256x128 and 2 mW for each 256x32, 28 mW in all. The grid was
checked as connected on both nets in the power grid run. Its drop has not been measured yet, since
that needs the routed layout and the workload's power.

Clock plan
----------

Insertion delay is at most 595 ps and skew at most 100 ps, from the ``clk_core`` port to every
register and SRAM clock pin of the cluster at every corner. The budget at SS is:

============================================== ============ ==========
part                                           insertion    skew
============================================== ============ ==========
tile tree, from the tile's ``clk_core`` pin    180 ps       35 ps
top, port through root gate to each tile pin   380 ps       20 ps
top registers and SRAMs against the tiles'                  25 ps
mean register arrival
margin                                         35 ps        20 ps
total                                          595 ps       100 ps
============================================== ============ ==========

The top's tree is a trunk on M6 and M7. It runs east from the port along the channel between the
rows, at y = 92.844 um, to a balanced tree whose taps drive the root gates. Each root gate sits
beside its tile's clock pin, so the gated net is a stub of about 1 um:

=========== ================= ================ ==================
tile        gate x (um)       gate y (um)      clock pin side
=========== ================= ================ ==================
``u_tile0`` 60.912            141.21           west
``u_tile1`` 159.408           141.21           west
``u_tile2`` 257.904           141.21           west
``u_tile3`` 356.400           141.21           west
``u_tile7`` 152.820           44.01            east (mirrored)
``u_tile6`` 251.316           44.01            east (mirrored)
``u_tile5`` 349.812           44.01            east (mirrored)
``u_tile4`` 448.308           44.01            east (mirrored)
=========== ================= ================ ==================

The gates of the mirrored row sit 92 um east of those of the row above, so the eight taps fall on
five columns about 98.5 um apart (61, 156, 255, 353 and 448 um). Every tap drops 48.4 um (north) or
48.8 um (south) from the trunk on M7. A trunk to the middle of the taps (x of about 255 um) with
equal branches on either side reaches the farthest gate over about 500 um of M6 and M7, which we
estimate at 250 to 300 ps buffered at SS, within the 380 ps of the top. The top's own registers and
SRAM clock pins sit near the port, so their branch is delayed to the tiles' mean register arrival.
Leaf clock gates come from synthesis, and the test enable of every clock gate is ``scan_en``.

Placement
---------

Placement on the first top netlist ran global placement, port buffers and electrical repair
(282 buffers in 100 nets, 21 cells resized, 448 port buffers), and detailed placement. With ideal
clocks at SS and the tile's slow timing view, the worst setup slack was +27 ps with no failing
endpoint, and the worst hold slack before the tree was -1.9 ps. The scan chains of the top are not
stitched yet, so the top's scan flops and the timing of its chains are still open.
