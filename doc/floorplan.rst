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
top's first routed run (run record ``top_first_route``), which read the tile's views from its routed
database. The SRAM views are typical only, so the timing figures that touch them are estimates.

Tile outline
------------

The tile is square and sized at 58% utilization from its synthesized scan netlist. Its floorplan
stage (``make floorplan-tile``) reported 4,062.9 um2 of cells and 504.6 um2 more for the scan flops,
4,567.5 um2 in all. The core side is then sqrt(4,567.5 / 0.58) = 88.74 um, taken in steps of 2.16 um,
which every row (0.27 um), site (0.054 um) and M3 to M5 track pitch divides. That gives an 88.56 um
core in a 90.72 um die, against the plan's estimate of 90 um.

Stream and drain pins are on M4, inputs on the west edge and outputs on the east edge at identical
offsets. ``clk_core`` is at the middle of the west edge (45.36 um), the other control pins and the
scan pins are on the west edge around it, and the supply pins are the tile's M5 straps, one VDD and
VSS pair every 2.976 um.

Die
---

Macros are placed on a grid that keeps their pins on the top's tracks: 0.432 um in x (sites of
0.054 um and M5 tracks of 0.048 um) and 2.16 um in y (rows of 0.27 um and M4 tracks of 0.048 um).
Since 90.72 um is a multiple of 0.048 um, the mirrored tiles stay on track as well. The channels and
the east margin are the largest grid multiples that keep them at most 10 um.

================================ ============================================== ==========
quantity                         derivation                                     value (um)
================================ ============================================== ==========
tile pitch along a row           largest multiple of 0.432 up to 90.72 + 10     100.656
channel between tiles            100.656 - 90.72                                9.936
row pitch                        largest multiple of 2.16 up to 90.72 + 10      99.360
channel between the rows         99.36 - 90.72                                  8.640
column width                     see below                                      60.480
east edge of tiles 3 and 4       60.48 + 3 x 100.656 + 90.72                    453.168
die width                        largest multiple of 0.054 up to 453.168 + 10   463.158
east margin                      463.158 - 453.168                              9.990
die height                       99.36 + 90.72                                  190.080
================================ ============================================== ==========

The die is 463.158 x 190.080 um (88,037 um2), against the plan's estimate of 477 x 191 um. The tiles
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
scales of buffer B above it. The two SRAMs of a stack stand one grid step (2.16 um) apart, because
the first route found no room for a wire to a pin at their facing ends while they touched. Every SRAM
is upright, and a halo of 1.08 um (20 sites, 4 rows) keeps cells away from every SRAM and tile.

=============================== ================ ======= ============ ============
instance                        macro            orient  x (um)       y (um)
=============================== ================ ======= ============ ============
``u_buffer_a.u_low.u_macro``    fakeram_256x128  MY      5.616        103.680
``u_buffer_a.u_high.u_macro``   fakeram_256x128  R0      28.080       103.680
``u_query.u_staging.u_macro``   fakeram7_256x32  MY      46.224       145.680
``u_buffer_a.u_scale.u_macro``  fakeram7_256x32  MY      46.224       101.520
``u_buffer_b.u_low.u_macro``    fakeram_256x128  MY      5.616        2.160
``u_buffer_b.u_high.u_macro``   fakeram_256x128  R0      28.080       2.160
``u_buffer_b.u_scale.u_macro``  fakeram7_256x32  MY      46.224       46.320
``u_result.u_results.u_macro``  fakeram7_256x32  MY      46.224       2.160
=============================== ================ ======= ============ ============

The three logic strips (port strip, pair channel, sequencer strip) share one width. The script takes
the least multiple of 0.432 um, starting from room for 3 um of rows between two halos, at which the
top's cells, counted with scan flops in place of plain ones, fill at most 40% of the free area of the
column. The top netlist has 5,992 cells and 1,241.9 um2 with scan flops, which gives strips of
5.616 um and a column of 60.480 um (39.2% of an estimated 3,166.6 um2). After placement the column holds
1,510 um2 of cells in 2,640 um2 of rows (57.2%), because taps and the many short row ends take the
rest, and port buffers and repair add cells. The plan's estimate of 11,000 cells for the top, at the
same area per cell, would widen the strips to about 11 um.

Channels, fold and taps
-----------------------

Each link between neighbours in a row runs straight across its 9.936 um channel on M4, since the
pins face each other on the same tracks. The fold joins the east pins of ``u_tile3`` to the east pins
of ``u_tile4`` (its inputs, mirrored), so each of the 305 stream and drain links drops exactly one row
pitch, 99.36 um, plus two short M4 stubs in the east margin, about 109 um in all. The drops run side by
side and need one vertical track each. The 9.99 um margin gives 277 M3 tracks and 208 M5 tracks, less
the M5 power straps, so M3 and M5 together carry the fold.

No top-level cell sits on a net between two tiles. The placement script marks the 2,135 such nets
(7 links of 305 nets) as not to be touched, so repair leaves them as plain wires. Soft blockages over
the channels and the east margin keep the column's logic out during global placement. The cells that
are placed in the channels are the eight root clock gates, one beside each tile's clock pin, and the
14 tie cells that hold ``tile_id`` and the drain input of ``u_tile0``. Each tile gets its own tie high
and tie low where it needs them, beside the pins they hold. The later clock tree adds its buffers there.

The row pieces in the channels are 7.8 um long between the halos, and 4,656 of the 4,720 row pieces
of the die are under 14 um. The tap command also places a tap cell at each end of every row piece, so
every piece gets taps even where it places none in between. The floorplan script then checks every
row that can hold a cell and puts a tap in the middle of any row without one. In this run it found
none to add, and the die has 9,713 tap cells.

Pins
----

All ports are on M4 on the west edge, in groups near the logic that serves them. Within a group the
bits are in order and evenly spread.

================================================ ======= ==================
group                                            ports   y range (um)
================================================ ======= ==================
APB (``apb_*``, ``pclk``, ``presetn``)           90      147.76 to 186.20
test, scan and ``core_rst_n``                    73      116.22 to 147.32
load port (``s_load_*``)                         264     76.04 to 107.72
``clk_core``                                     1       95.004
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
register and SRAM clock pin of the cluster at every corner. SS is the corner that binds. The first plan
gave the tile's own tree 180 ps and the trunk 380 ps. The trunk on M6 and M7 came out 65 ps shorter than
that, and the tile's tree about 30 ps longer at its latest register (198.2 ps on average against 180),
since the tree builder reaches the tile's 6,929 registers through seven levels under every option
tried (run record "Tile clock tree"). The split is therefore
derived again from the measured figures, and 50 ps moves from the trunk to the tile:

============================================== ============ ==========
part (SS)                                      insertion    skew
============================================== ============ ==========
top, port through root gate to each tile pin   330 ps       20 ps
tile tree, from the pin to its latest register 230 ps       35 ps
top registers and SRAMs against the tiles'                  25 ps
mean register arrival
margin                                         35 ps        20 ps
total                                          595 ps       100 ps
============================================== ============ ==========

The measured figures come from the flat clock check on both levels' final netlists and sign-off's
parasitics (``make check-flat-clock``, run record "Second sign-off"), with the tile pins timed on the
top's netlist alone without derating. The tile's tree is the tile pin arrival subtracted from its
registers' arrivals in the flat check. Tile 4 is the latest at every corner:

========================================== =========== =========== ===========
measured                                   SS (ps)     TT (ps)     FF (ps)
========================================== =========== =========== ===========
tile clock pins (trunk)                    310.8-314.8 228.7-232.0 181.5-184.2
tile tree, tile 4, earliest to latest      181.7-212.5 135.9-158.0 108.2-126.6
tile tree, tile 4, mean                    196.3       146.2       117.2
tile tree alone, mean (tile sign-off)      198.2       145.4       115.5
top registers and SRAMs                    486.2-524.4 357.6-384.8 280.7-305.2
cluster insertion (latest register)        527.3       390.0       310.8
cluster skew                               41.0        32.4        30.1
========================================== =========== =========== ===========

At SS the trunk uses 314.8 of its 330 ps and the tile's tree 212.5 of its 230 ps, so the cluster
keeps 67.7 ps against 595 ps, of which the 35 ps margin is the part that no share may take. TT and FF
scale down with the cells and keep more. The tile alone reads a mean of 198.2 ps at SS because its own
sign-off drives the pin from a port driver, where the cluster drives it from a root gate 1 um away.

Leaf gates come from synthesis, and the test enable of every clock gate is ``scan_en``. The clock tree
stage (``flow/cluster/cts.tcl``) builds ``clk_core`` in three parts.

Trunk and root gates
~~~~~~~~~~~~~~~~~~~~

Each root gate sits beside its tile's clock pin, so the gated net is a stub of about 1 um:

=========== ================= ================ ==================
tile        gate x (um)       gate y (um)      clock pin side
=========== ================= ================ ==================
``u_tile0`` 58.320            144.72           west
``u_tile1`` 158.976           144.72           west
``u_tile2`` 259.632           144.72           west
``u_tile3`` 360.288           144.72           west
``u_tile7`` 152.388           45.36            east (mirrored)
``u_tile6`` 253.044           45.36            east (mirrored)
``u_tile5`` 353.700           45.36            east (mirrored)
``u_tile4`` 454.356           45.36            east (mirrored)
=========== ================= ================ ==================

The gate of tile k in the north row and that of tile 7 - k in the south row lie about 94 um apart in x
and 50 um on either side of the channel between the rows. A tap buffer in the channel midway between
them is therefore equally far from both. The four taps (105.9, 206.5, 307.2 and 407.8 um, at
y = 95.0 um) are fed by a balanced tree of two branch buffers (156.2 and 357.5 um) and a root buffer at
256.8 um. The trunk runs from the port, on the west edge at y = 95.0 um, along the channel to the root,
with a buffer at the port and one every 86 um. All of these are BUFx16f (RVT), placed by the script
and held in place. Their nets run on M6 and M7 at twice the spacing. The kit's width table has no wider
wire that its vias can land on, so the width stays.

Register tree and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers sit near the port, so the tree builder's own tree to them (LVT buffers, sink
clusters of at most 16 registers within 25 um) is about 230 ps long at SS, against about 540 ps to a
tile's registers. A line of
LVT buffers between the port and that tree makes up the difference. Its length is set from the mean
arrival at the top's registers against the mean tile pin arrival plus the tile's own mean insertion,
which its Liberty view gives as the clock tree paths from ``clk_core`` to its earliest and latest
register. The gap is taken as the mean over SS and FF, and the size of the last buffer takes up what a
whole stage (about 25 ps at SS) cannot. The arrivals are measured on a global route, since placement
estimates put the trunk far off its extracted delay. Against extraction the global route still puts the
trunk about 20 ps later than the register side, so the line aims 20 ps early. In the run above the line
has 13 buffers. The mix of RVT in the trunk and LVT on the register side makes both follow each other from
corner to corner.

The SRAM clock pins are left off the tree builder's tree, which would give them a macro tree of their
own clocked far ahead of the flops beside them. Each SRAM instead gets a buffer of its own, fed from the
same net as the nearest leaf buffer of the ungated tree and sized to bring the SRAM nearest to the
registers' mean. ``pclk`` gets its own small tree from the tree builder.

Results
~~~~~~~

The flat check (``make check-flat-clock``), on both levels' final netlists and sign-off's parasitics,
times every one of the 57,899 register and SRAM clock pins of the cluster (run record "Second
sign-off"; midpoints of early and late arrival):

====== =========== ======== ===================================================== ==================
corner insertion   skew     means (top, and the range of the eight tiles)         top against tiles
====== =========== ======== ===================================================== ==================
SS     527.3 ps    41.0 ps  508.5 ps, 505.6 to 511.1 ps                           -20.9 to +17.3 ps
TT     390.0 ps    32.4 ps  373.3 ps, 374.1 to 378.2 ps                           -17.7 to +9.5 ps
FF     310.8 ps    30.1 ps  294.2 ps, 298.0 to 301.4 ps                           -18.6 to +5.9 ps
====== =========== ======== ===================================================== ==================

The last column is the top's earliest and latest register or SRAM against the mean of the eight tiles'
means. The eight tile pins lie within 4.3 ps of each other at SS. The flat timing on the same inputs
meets setup at SS by 30.5 ps and hold at FF by 10.1 ps.

Scan
----

Flops become scan flops after the floorplan: SDFHx1 for the rising edge and SDFLx1, the kit's scan
flop on the falling edge, for the falling-edge flops of the SRAM wrappers. The flops of the two reset
synchronizers stay plain. After a first global placement the flops are stitched in nearest-neighbour
order into two chains on ``clk_core``, one for the north half of the column (``scan_in[32]``) and one
for the south half (``scan_in[33]``), and one on ``pclk`` (``scan_in[34]``). A synchronizer's first
stage is always followed by its second, so no chain ends on it.

Falling-edge flops lead their chain. Shift gives ``scan_in`` half the period, so the first falling edge
would sample the port just as its data changes. A lockup latch (DLLx1, open while the clock is low)
therefore heads each ``clk_core`` chain: it takes the bit when it closes at the rising edge and holds it
for the falling edge. Each tile's four chains run from ``scan_in[4k+3:4k]`` to the tile and from its
``scan_out`` pins to ``scan_out[4k+3:4k]``, by wire.

============ ========== ========= ==========================================
chain        clock      flops     order
============ ========== ========= ==========================================
32           clk_core   1,227     latch, falling-edge flops, rising ones
33           clk_core   1,228     latch, falling-edge flops, rising ones
34           pclk       60        rising ones
0 to 31      clk_core             the tiles' own chains
============ ========== ========= ==========================================

The lengths are those of the 1.0 GHz grade. The 1.2 GHz grade's chains also hold its spare flops, and
revision 2 moves one spare flop from chain 32 to chain 34. The section "Scan and test" of "Integration
notes" gives every chain of each.

Placement and routing
---------------------

Placement runs global placement, port buffers and electrical repair (``scan_en`` gets its buffer tree
there), and detailed placement. Setup and hold are then repaired after the clock tree and again on the
global route, in both the functional and the shift mode, at SS and FF. Hold repair may use the kit's
HB delay cells: the load port's inputs count from the registers' mean arrival of about 540 ps at SS, and
the 5% derates alone cost each of them about a tenth of that. The top routes on M2 to M7.

========================================== ==========================================
figure                                     run above
========================================== ==========================================
setup WNS, SS                              +31.4 ps
hold WNS, FF                               +11.3 ps
global route overflow                      0
router markers                             0
cells, without taps and fill               11,251 (1,726 um2)
hold buffers                               6.8% of the top's cell area
========================================== ==========================================

.. image:: images/attn_cluster.png
   :width: 800

The picture shows the routed top without its supply grid. The tiles are the large blocks, and the
column with its SRAMs and logic is on the west edge.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade uses the same floorplan, pins, power grid pins and clock structure. Its layouts
differ where the period and the grade's SRAM power call for it, and the grade's own settings
(``flow/tile/grade_1200.tcl``, ``flow/cluster/grade_1200.tcl``) give the reason for each change.

Tile
~~~~

The tile keeps the released 88.56 um core, so its LEF and the cluster's floorplan are those of the
1.0 GHz grade. The grade's synthesis at 0.833 ns gives the same cell area as at 1.0 ns (4,059 against
4,063 um2), so the floorplan starts at 58.2% as before. The budget is 70% of the core at the end of the
flow, spare cells included:

============================================ ============ ============
stage                                        1.0 GHz      1.2 GHz
============================================ ============ ============
floorplan, synthesized cells and scan flops  58.2%        58.2%
spare cells                                  none         1.7% at placement
clock tree and repair                        64.6%        65.1%
final                                        64.9%        65.6%
============================================ ============ ============

Timing repair may swap cells on late paths to SLVT, which the 1.0 GHz grade never uses. SLVT cells get
fillers of their own. The tree, the hold margin and the routing layers are the 1.0 GHz grade's.

Link budget
~~~~~~~~~~~

At 0.833 ns a link between tiles has 803 ps after the uncertainty. The tile keeps 270 ps of the period
inside for each side, as in the 1.0 GHz grade, so the outside share of each port is 833 - 30 - 270 =
533 ps. The link then needs the sending tile's output path (at most 270 ps, about 90 ps measured), the
folded link (about 100 ps), the receiving tile's input path (at most 270 ps, about 60 ps measured) and
30 ps of skew between tile pins, 670 ps at most against 803 ps.

Power grid
~~~~~~~~~~

The M6 and M7 straps are the cluster's supply pins, so the grade keeps them. With the SRAMs at 6.0 and
2.4 mW the drop rises in the column, and the M5 straps below the pins are made stronger instead. Each
trial below is the routed top of the grade with the same tile, judged by the sign-off command's ``power``
and ``ir`` checks alone (run record "Layout of the 1.2 GHz grade"; the worse rail, VSS, at the Q staging
SRAM in every case):

========================================================== =============
M5 straps of the core and SRAM grids                       top's drop
========================================================== =============
0.120 um, a pair every 2.16 um (the 1.0 GHz grade's)       1.40%
0.216 um, every 2.16 um                                    1.31%
0.312 um, every 2.16 um                                    1.30%
0.504 um, every 2.16 um                                    1.25%
0.312 um, every 2.16 um, and every 1.08 um over the SRAMs  1.24%
0.312 um, every 2.16 um, and 0.408 um every 1.08 um over   1.21%
the SRAMs (each tile at its sign-off power of 5.89 mW)
========================================================== =============

The drop falls little once M5 is wider than 0.2 um, so the rest of it lies in the M6 and M7 straps
and their vias, which the supply pins fix. The grade takes the last row. Its denser SRAM grid gives
each SRAM's M4 stripes twice the vias, and the column keeps 0.312 um straps, because wider ones there
beside the denser SRAM grid left the router thousands of violations.

The tile's grid below its M5 pins is its own, and its drop is set by where the clock buffers sit. At
1.2 GHz a leaf buffer draws about 18 uA, and one halfway between two straps sends it 1.5 um along the
0.018 um M1 and M2 rails: the tile's worst drop, 0.106%, was at such a buffer. The grade's tree stage
therefore moves every buffer of the tree between the nearest VDD and VSS straps, where its rails meet
the strap vias, before timing repair. The tile's drop fell to 0.076%, and tile and top together to
1.282% (run record "Layout of the 1.2 GHz grade", section "Clock buffers under the tile's straps").

Clock split
~~~~~~~~~~~

The grade keeps the trunk, the root gates, the register tree and the delay line of the 1.0 GHz grade,
and the same 595 ps of insertion, so the split of the section "Clock plan" stands for insertion. The
skew limit falls to 83 ps, a tenth of the period, which takes the skew margin from 20 ps to 3 ps:

============================================== ============ ============ ==========================
part (SS)                                      insertion    skew         measured, 1.2 GHz grade
============================================== ============ ============ ==========================
top, port through root gate to each tile pin   330 ps       20 ps        309.3 to 313.6 ps
tile tree, from the pin to its latest register 230 ps       35 ps        233.6 ps, 200.6 ps mean
top registers and SRAMs against the tiles'                  25 ps        -26.6 to +9.2 ps
mean register arrival
margin                                         35 ps        3 ps
total                                          595 ps       83 ps        534.4 ps, 48.1 ps
============================================== ============ ============ ==========================

The tile pins and the top against the tiles come from the routed top's own clock report
(``5_2_route_clock.rpt``, without derating), the tile's tree from its routed stage (latest register,
with the tile's pin driven by a port driver) and its sign-off (mean), and the totals from the flat
clock check (run record "Sign-off of the 1.2 GHz grade"). Since the grade's tile moves its clock
buffers under the straps, its tree takes 233.6 ps, 3.6 ps over its share, and the earliest of the top's
registers stands 26.6 ps before the tiles' mean, 1.6 ps over that share; the margin takes both, and the
totals stay within 595 and 83 ps. The mean arrival at the top's registers, at which the chip balances
each cluster, is 521.8, 378.2 and 296.8 ps at SS, TT and FF (sign-off's ``clocks``), within 10 ps of the
1.0 GHz grade's 525.7, 379.8 and 296.7 ps, so both grades look alike to the chip's clock tree.

The 256x256 derivative
----------------------

The derivative ``attn_cluster_kv256`` keeps release 1.0's die, tile sites, channels, pins, feed points
and grid above M5, and lays out only the column again. Its settings are ``flow/cluster/kv256.tcl``, which
the floorplan, power grid, placement, tree, route and finish stages read; the floorplan takes its column
from that file's ``column_plan`` and ``column_place_kv`` in place of the released pair layout.

Column
~~~~~~

Release 1.0's column is 60.480 um wide, with its port strip 5.616 um wide (the west edge of its first
K/V SRAM) and the 256x32 stack at x = 46.224 um, all on the 0.432 um macro grid (the least common
multiple of the 0.054 um site and the 0.048 um M5 pitch). The derivative keeps these three edges, so the
die stays 463.158 x 190.080 um and the tiles, the 256x32 SRAMs and the sequencer strip stay where they
were. Between the port strip and the stack, the pair took two 16.72 um SRAMs, their 5.616 um logic
channel and a 1.08 um halo, with rounding to the grid 40.608 um. One 33.25 um SRAM frees 7.358 um of
that, which becomes the buffer strip along its pin edge:

================================== ============= ========= ============================================
part, west to east                 x (um)        width     holds
================================== ============= ========= ============================================
port strip                         0 to 5.616    5.616     load and result ports, APB, test (released)
fakeram7_256x256                   5.616 to      33.250    buffer A north, buffer B south, pins east
                                   38.866
buffer strip                       38.866 to     7.358     launch flops, high-half registers, read
                                   46.224                  data's way east; rows of 5.198 um between
                                                           the two 1.08 um halos
fakeram7_256x32 stack              46.224 to     8.360     as released
                                   54.584
sequencer and collector strip      54.584 to     5.896     as released
                                   60.480
================================== ============= ========= ============================================

================================ ================= ======= ============ ============
instance                         macro             orient  x (um)       y (um)
================================ ================= ======= ============ ============
``u_buffer_a.u_row.u_macro``     fakeram7_256x256  MY      5.616        103.680
``u_buffer_b.u_row.u_macro``     fakeram7_256x256  MY      5.616        2.160
================================ ================= ======= ============ ============

The four 256x32 SRAMs keep release 1.0's places and orientation (section "Column"). Each 256x256 stands
where the west SRAM of its released pair stood, at the same height (84 um), on the 0.432 x 2.16 um grid
that keeps its M4 pins on the top's tracks. Mirrored about its vertical axis, it turns the 523 signal
pins of its left edge to the east: from its south edge up, ``rd_out`` from 0.048 to 36.792 um,
``wd_in`` from 39.744 to 76.488 um, ``addr_in`` near 80 um and ``we_in``, ``ce_in`` and ``clk`` within
0.4 um of its north edge. Within the data blocks the pins stand 0.144 um apart, every third M4 track,
so every pin escapes east on its own M4 track with two free tracks between neighbours.

A trial turned buffer A by 180 degrees instead, to bring its write-data pins from 143 to 180 um down to
111 to 148 um, nearer the load port at the middle. Its global route ended with 3 overflowing gcell edges
against 1, and 2,222 gcells at or over their tracks against 1,752, since buffer A's read data then left
its SRAM at the north end, away from the sequencer's stream register beside ``u_tile0``'s pins. Both
SRAMs stay mirrored, as the plan has them.

The buffer strip
~~~~~~~~~~~~~~~~

Each buffer's launch flops (256 write data, 8 address, write and chip enable: 266 falling-edge scan
flops, about 97 um2) and its high-half register (128 rising-edge scan flops, about 47 um2) belong at the
pin edge. The strip's rows give each buffer 5.198 x 84 = 437 um2 beside its SRAM, so these cells take
about a third of them and leave room for the buffers, hold cells and taps that the flow adds.

Both paths through a launch flop have half the period: from the load port's register (rising edge) into
the flop, and from the flop into the SRAM's pin. A placement that left the flops free put one of buffer
A's 77 um south of its pin, in the gap between the SRAMs, and its path into the pin missed setup by
30.9 ps after the tree. Flops fixed beside their pins crowded the pin edge instead (3 and 8 gcell edges
overflowing after global routing). The floorplan therefore keeps each buffer's 266 launch flops in a
region of the strip over the span of the SRAM's driven pins and 2 um beyond (141.424 to 187.680 um for
buffer A, 39.904 to 86.160 um for buffer B), where the placer spreads them. In the final layout of the
run record "Sign-off of the 256x256 derivative" all 532 sit in the strip, and of the high-half
registers, which stay free, 89 of buffer A's and 46 of buffer B's; the rest sit in the gap and in the
sequencer strip, beside the sequencer's read mux.

Read data: the low half of a row leaves the SRAM's ``rd_out[127:0]`` pins and the high half leaves the
register, and the sequencer takes one of the four 128-bit words each cycle. Both stay east of the SRAMs and
cross only the 8.36 um of the 256x32 stack, which blocks M1 to M4, to reach the sequencer strip. At
placement no path from a buffer into the sequencer had less than 250 ps of setup slack (``make
report-units-top-kv256``).

Write data: the load port's two 262-bit skid entries sit in the port strip and in the 17.52 um gap
between the two SRAMs, around the load pins at the middle of the west edge. The plan had the write data
cross the SRAMs on M5 and M6 from the port strip; the router took the gap first, then ran north and
south in the buffer strip. Of the routed wire of the 425 nets into the launch flops' data inputs (after
repair buffers), 19.7 mm lie in the buffer strip (mostly M3, M5 and M7), 5.7 mm in the gap, 5.1 mm over
the SRAMs (0.9 mm of it M6 across them, the rest M5 and M7 along their east part) and 2.8 mm east of the
strip. The half-cycle paths into the SRAMs are the closest of the top's ``clk_core`` paths in sign-off.

Global route
~~~~~~~~~~~~

The congestion map of the global route (``make build/attn_cluster_kv256/pictures/5_1_grt_congestion.png
DERIVATIVE=kv256``, with ``--x-range 0 70`` for the column alone) against release 1.0's:

==================================================== ================== ==================
figure of the global route                           release 1.0        derivative
==================================================== ================== ==================
gcells at 80% of their tracks or more                4,616              4,951
gcells at 100% or more                               1,625              1,557
highest demand over tracks, and where                1.64, pair channel 2.02, buffer strip
overflow at the end of global routing                1 gcell edge       1 gcell edge
==================================================== ================== ==================

The demand gathers in the buffer strip, on the vertical layers, where the write bus runs from the middle
to both SRAMs' write pins, and the peak sits at buffer A's read data (128.8 um). The detailed route left
no violation, and the routed column is in ``doc/images/attn_cluster_kv256_column.png``.

.. image:: images/attn_cluster_kv256_column.png
   :width: 300
   :alt: the derivative's routed column: port strip, two 256x256 SRAMs, buffer strip, 256x32 stack

Power grid and clock
~~~~~~~~~~~~~~~~~~~~

The SRAM grid of release 1.0 (M5 pairs of 0.12 um every 2.16 um over each SRAM, joined to its M4
stripes and to the M6 straps) covers the new macro with its M4 supply stripes across its whole width:
15 pairs over each 256x256 where the pair had 7 or 8 over each 256x128, for the same 10 mW. The tree
hangs the six SRAM clock pins on the register tree after it is built, each through its own buffer
beside the nearest leaf, as released. The delay line keeps the mean arrival at the top's registers at
release 1.0's: it aims at the tiles' mean arrival less an allowance for what routing adds, which the
derivative sets to 9 ps in place of 20 (``flow/cluster/kv256.tcl``), since its first routed layout came
out 15.5 ps early at SS with the released allowance. The line has 13 buffers. Each of the six SRAM
clock buffers takes the size that brings its SRAM nearest the registers' mean (BUFx12f for both
256x256, 2.1 and 3.5 ps from it on the global routes). On the routed top (``5_2_route_clock.rpt``,
without derating) the six SRAM clock pins arrive at 506.5 to 513.7 ps at SS and 294.9 to 303.3 ps at
FF, the top's registers at a mean of 512.3 and 296.5 ps, and the tiles' registers at 505.8 and
293.1 ps.

The power-recovery revision
---------------------------

The revision ``attn_cluster_lp`` keeps release 1.0's die, column, macro places and orientations, tile
sites, pins, supply pins, feed points and grid. Its settings are ``flow/cluster/lp.tcl``, which every
stage of the top reads. They add the eight SRAM clock gates, the SRAM branches of the tree and spare
cells, and change nothing else.

Gate places
~~~~~~~~~~~

Each wrapper's gate drives its macro's ``clk`` and nothing else, so the floorplan finds it from the
macro: the driver of the net on the macro's clock pin must be an ICG, and it is fixed just outside the
SRAM's halo on the side where the pin is, level with the pin (the same query that places the tiles'
root gates beside their clock pins). The fakeram pins are all on one edge, so the gate lands in the
logic strip that the pins face: between the two SRAMs of a K/V pair, or in the sequencer strip east of
the 256x32 stack.

================================ ===================== ======================================
gate                              place (um)            macro clock pin (um)
================================ ===================== ======================================
``u_buffer_a.u_low``              (23.544, 187.110)     (22.324, 187.260), MY, faces east
``u_buffer_a.u_high``             (25.920, 187.110)     (28.092, 187.260), R0, faces west
``u_buffer_b.u_low``              (23.544, 85.590)      (22.324, 85.740)
``u_buffer_b.u_high``             (25.920, 85.590)      (28.092, 85.740)
``u_buffer_a.u_scale``            (55.782, 142.830)     (54.572, 142.956)
``u_buffer_b.u_scale``            (55.782, 87.750)      (54.572, 87.756)
``u_query.u_staging``             (55.782, 187.110)     (54.572, 187.116)
``u_result.u_results``            (55.782, 43.470)      (54.572, 43.596)
================================ ===================== ======================================

``make check-gated-column-lp`` compares the placed top with release 1.0's: die, the 561 ports, the
eight tiles and eight SRAMs at the same places and orientations, and each gate within 3 um of its
macro's clock pin on the pin's side (1.2 to 2.3 um in the run above).

Driving the macro clock pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released gate module names ICGx1. Driving the macro's 25 fF clock pin it would give, from the
kit's Liberty tables at 30 ps of input slew (45 ps at SS), 115 ps of delay and 220 ps of slew at TT and
184 ps and 357 ps at SS, against 60 ps of clock slew allowed at TT. Stronger gates were read from the
same tables:

============== =========== ===================== ===================== ===============
gate           area (um2)  TT delay / slew (ps)  SS delay / slew (ps)  SS setup (ps)
============== =========== ===================== ===================== ===============
ICGx1          0.262       115 / 220             184 / 357             57
ICGx4          0.306       50 / 59               77 / 95               60
ICGx5          0.321       48 / 50               73 / 80               61
ICGx8DC        0.700       32 / 31               49 / 50               108
============== =========== ===================== ===================== ===============

ICGx4 leaves no room for the wire at TT, the DC gates need twice the enable setup, and every gate but
ICGx1 would need a bench model, which the bench's model set does not have. The revision keeps
``attn_clock_gate`` and moves the per-SRAM buffer of the released tree behind it: the ICGx1 drives only
the buffer's input, and the buffer, beside the gate, drives the pin. The worst slew at a register or
macro clock pin in sign-off is 23.9 ps at TT.

SRAM branches of the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The balanced sink of each branch stays the macro's clock pin, and the gate and its buffer are delay on
that branch. The tree step takes each gate's clock pin off ``clk_core`` before the tree is built (the
released step takes the SRAM clock pin off, and stops on one that is not on ``clk_core`` directly
unless the level's settings set ``gated_srams``), and hangs it on the register tree afterwards. A
branch through gate and buffer is about 40 ps later than a single buffer, so the gate may tap the net
of its nearest leaf or one of the two nets above it. Every tap is tried with every buffer size (BUFx4 to
BUFx24) on global routes, and the pair that brings the macro pin nearest the mean of the top's
registers at SS and FF is kept. Every gate took the net one above its leaf:

================================ ===================== =========== =========================
SRAM                              gate's clock net      buffer      from the registers' mean
================================ ===================== =========== =========================
``u_buffer_a.u_low``              clknet_leaf_2         BUFx24      1.1 ps
``u_buffer_a.u_high``             clknet_leaf_2         BUFx24      1.4 ps
``u_buffer_b.u_low``              clknet_leaf_0         BUFx24      3.1 ps
``u_buffer_b.u_high``             clknet_leaf_0         BUFx4       5.7 ps
``u_buffer_a.u_scale``            clknet_leaf_2         BUFx12f     9.6 ps
``u_buffer_b.u_scale``            clknet_leaf_0         BUFx24      1.9 ps
``u_query.u_staging``             clknet_leaf_2         BUFx12f     5.3 ps
``u_result.u_results``            clknet_leaf_4         BUFx4       8.0 ps
================================ ===================== =========== =========================

On the routed top (``5_2_route_clock.rpt``, without derating) the eight SRAM clock pins arrive at 501.4
to 517.4 ps at SS and 282.6 to 295.4 ps at FF (means 508.7 and 289.7 ps), against release 1.0's 503.0
to 510.8 and 292.1 to 300.9 ps (means 507.3 and 296.6 ps). The delay line has 12 buffers, one fewer
than release 1.0's, since the spare groups load the register tree.

Enable and SRAM paths
~~~~~~~~~~~~~~~~~~~~~

The enable runs from the falling-edge chip-enable flop to the gate's ENA, and the gate's clock now
arrives earlier than the registers by the branch delay, about 110 ps at SS. Half the period less that
lead, the gate's 57 to 68 ps of setup, the 30 ps of uncertainty and the derates would leave about
180 ps for a flop clocked at the registers' mean with a short wire. In the layout the chip-enable flops
sit on late leaves of the register tree (up to 605 ps at SS against a mean of 525 ps), and repair put
three buffers between each flop's QN and the inverter that drives ``ce_in`` and ENA, because the same QN
also feeds the next flop of its scan chain. The enable paths are the top's worst setup paths: in
sign-off the five worst ``clk_core`` paths at SS are enables, from 42.6 ps (``u_buffer_a.u_low``) to
67.0 ps, where release 1.0's worst setup path in sign-off had 89.1 ps. The flop's own input path, which has the other half of
the cycle, keeps 98 to 183 ps, so moving the flop to an earlier clock would only shift the shortfall.
Hold at the gate has half a period and keeps over 600 ps at FF.

The read paths (macro clock to the sequencer or the result port's registers) and the half-cycle write
paths (launch flop to macro pin), on the routed top at SS (``make report-sram-paths-top``, worst over
the SRAMs of each kind, flow parasitics):

================================ =================== ===================
path (SS)                         release 1.0         revision
================================ =================== ===================
read, K/V                         367.2 ps            360.2 ps
read, scale, query and result     492.0 ps            487.5 ps
write, K/V                        87.4 ps             102.6 ps
write, scale, query and result    89.3 ps             94.7 ps
enable                            none                31.4 ps
================================ =================== ===================
